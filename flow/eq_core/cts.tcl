# ==========================================================================
# cts.tcl : eq_core clock tree and timing repair
# ==========================================================================

source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/layers.tcl
source flow/common/dont_use.tcl

read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_wire_rc -signal -layer Metal3
set_wire_rc -clock  -layer Metal5

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so leaves take eight
# sinks at most and the trunk is buffered every 100 um
repair_clock_inverters
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Far sinks of the tree. Sink clustering can leave a register on a trunk
# net far from every buffer: in R25 last_pilot[2] hung 1.1 mm from its
# driver and saw 230 ps of slew at the typical corner once routed, against
# 150. Each register or gate clock pin more than 250 um from its net's
# driver, or above 0.15 ns of estimated slew at the slow corner, gets a
# buffer beside it, shared by such pins of one net within 60 um of each
# other, as the chip's flow does.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set far_groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} continue
  lassign [$driver getLocation] dx dy
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(sdf|df|slgcp)} $master]} continue
    lassign [$inst getLocation] x y
    set reach [expr {double(abs($x - $dx) + abs($y - $dy)) / $dbu}]
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    if {$reach <= 250.0 && ($slew eq "" || $slew <= 0.15)} continue
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] gx gy members
      if {double(abs($gx - $x) + abs($gy - $y)) / $dbu <= 60.0 && [llength $members] < 8} {
        lappend members [list $iterm $reach $slew]
        lset groups $i [list $gx $gy $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list [list $iterm $reach $slew]]]
    }
  }
  foreach group $groups {
    lappend far_groups [list $net [lindex $group 2]]
  }
}
set far_index 0
foreach entry $far_groups {
  lassign $entry net members
  set pins {}
  set sx 0
  set sy 0
  foreach member $members {
    lassign $member iterm reach slew
    set inst [$iterm getInst]
    lappend pins [get_pins [$inst getName]/CLK]
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
    puts [format "far clock sink %-48s %7.1f um %.3f ns on %s" [$inst getName]/CLK $reach $slew [$net getName]]
  }
  set x [expr {double($sx) / [llength $members] / $dbu}]
  set y [expr {double($sy) / [llength $members] / $dbu}]
  set made [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pins \
    -location [list $x $y] -buffer_name far_clock_buffer_$far_index -net_name far_clock_$far_index]
  set buffer [$block findInst [get_full_name $made]]
  if {$buffer eq "NULL"} {
    error "insert_buffer made no far_clock_buffer_$far_index"
  }
  [[$buffer findITerm X] getNet] setSigType CLOCK
  incr far_index
}
puts "far clock sinks: $far_index buffers"
global_connect
detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Timing repair on the tree
# --------------------------------------------------------------------------

# The constraints are read again, now with propagated clocks. A hold
# margin of 0.1 ns covers the step from placement to extracted wires.
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement

check_legal
check_constrained
check_supplies

# Reports
set reports [file rootname $::env(STAGE_OUT)]
report_corners $reports.slack.txt
report_clock_skew > $reports.skew.txt
report_clock_latency > $reports.latency.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports.setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports.hold_fast.txt
report_design_area

write_db $::env(STAGE_OUT)
