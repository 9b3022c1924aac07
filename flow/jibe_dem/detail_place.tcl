# ==========================================================================
# detail_place.tcl : electrical repair, legal placement and timing reports
# ==========================================================================

source [file dirname [info script]]/load.tcl
source flow/common/checks.tcl
source flow/common/dont_use.tcl

# Registers keep their size. A bank port's register is FIRM in its rows,
# and an upsized one overlapped its neighbour in a placement trial of the
# 1.1 RTL.
set_dont_use [get_lib_cells {*/sg13g2_sdfrbpq_2 */sg13g2_sdfrbp_2}]
source flow/common/layers.tcl

read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
source [file dirname [info script]]/flow_paths.tcl

# Scan chains by location, before repair buffers scan_en
source [file dirname [info script]]/scan.tcl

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
# binds on the bank ports' capture nets. Repair skips a net held by case
# analysis, so test_mode is freed for this step: it selects every clock
# and reset mux and the SRAMs' test inputs.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement

# Setup repair at both corners; hold waits for the clock tree
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp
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

# Worst and total negative slack of each clock at each corner
proc report_clock_slack {file} {
  set out [open $file w]
  puts $out [format "%-10s %-5s %-5s %9s %10s %9s" clock corner check wns tns failing]
  foreach scene [sta::scenes] {
    foreach {check side} {setup max hold min} {
      array unset wns
      array unset tns
      array unset failing
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        set clock [get_property [get_property $path endpoint_clock] full_name]
        set wns($clock) [get_property $path slack]
        set tns($clock) 0.0
        set failing($clock) 0
      }
      foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set clock [get_property [get_property $path endpoint_clock] full_name]
        set tns($clock) [expr {$tns($clock) + [get_property $path slack]}]
        incr failing($clock)
      }
      foreach clock [lsort [array names wns]] {
        puts $out [format "%-10s %-5s %-5s %9.3f %10.3f %9d" $clock $scene $check $wns($clock) $tns($clock) $failing($clock)]
      }
    }
  }
  close $out
  puts [exec cat $file]
}
report_clock_slack $reports/3_2_detail_place_clocks.txt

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
write_verilog [file rootname $::env(STAGE_OUT)].v

# --------------------------------------------------------------------------
# Propagated clocks
# --------------------------------------------------------------------------

# Without a tree, ideal clocks leave out the forwarded clock's path through
# the divider, its buffer and the pad. These reports count it, on clock
# nets that are not buffered yet.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set propagated $reports/3_2_detail_place_propagated.txt
report_clock_slack $reports/3_2_detail_place_propagated_clocks.txt
report_clock_latency -include_internal_latency > $propagated
report_checks -path_delay max -scenes slow -group_path_count 3 -format end >> $propagated
report_checks -path_delay max -scenes slow -to [get_ports {dout_*}] -format full_clock_expanded -digits 3 >> $propagated
report_checks -path_delay min -scenes fast -to [get_ports {dout_*}] -format full_clock_expanded -digits 3 >> $propagated
