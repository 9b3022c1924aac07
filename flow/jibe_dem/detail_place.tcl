# ==========================================================================
# detail_place.tcl : electrical repair, legal placement and timing reports
# ==========================================================================

source [file dirname [info script]]/load.tcl
source flow/common/checks.tcl
source flow/common/dont_use.tcl
source flow/common/layers.tcl

read_constraints $::env(SDC)

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}

set_wire_rc -signal -layer Metal3
set_wire_rc -clock  -layer Metal5
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Repair and legalize
# --------------------------------------------------------------------------

# Slew, capacitance and fanout first; the SRAM outputs' 0.064 pF limit
# binds on the bank ports' capture nets.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
detailed_placement
global_connect
check_placement -verbose

# Repair buffers too have both supplies
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  error "$loose supply pins are on no net"
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(REPORTS)
report_corners $reports/3_2_detail_place_slack.txt

set paths   $reports/3_2_detail_place_paths.txt
set summary $reports/3_2_detail_place_summary.txt
report_checks -path_delay max -scenes slow -group_path_count 5 \
  -fields {slew capacitance fanout} -digits 3 > $paths
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $paths
report_checks -path_delay max -scenes slow -group_path_count 3 -format end > $summary
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators >> $summary
report_design_area >> $summary

# Cells and area by kind; fill and tie cells count as standard cells
set count(CORE) 0
set area(CORE) 0.0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr count(CORE)
  set area(CORE) [expr {$area(CORE) + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[regexp {^sg13g2_buf_} [$master getName]]} {
    incr buffers
  }
}
set report [open $reports/3_2_detail_place_area.txt w]
puts $report "standard cells      [format %8d $count(CORE)]"
puts $report "of which buffers    [format %8d $buffers]"
puts $report "standard-cell area  [format %12.0f $area(CORE)] um2"
close $report

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
