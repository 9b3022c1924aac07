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
# 150. A buffer beside it (R26) mended the slew, but took its arrival
# 0.306 ns past the mean of the port registers, against 0.3. Each register
# or gate clock pin more than 250 um from its net's driver, or above
# 0.15 ns of estimated slew at the slow corner, therefore moves to the
# nearest leaf net of its tree whose buffer lies within 100 um and drives
# fewer than eight sinks. A pin with no such leaf gets a buffer halfway
# along its wire, which halves the wire's own delay.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Leaf nets: a clock buffer that drives only register or gate clock pins.
# A pin moves only within its own tree, named by the tree builder after
# the root net.
proc tree_root {net} {
  if {[regexp {^clknet_[0-9]+_[0-9]+_(?:_leaf_|[0-9]+_)(.+)$} [$net getName] -> root]} {
    return $root
  }
  return [$net getName]
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  set sinks 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      set leaf 0
    }
    incr sinks
  }
  if {$leaf} {
    lassign [$driver getLocation] x y
    lappend leaves [list $net $x $y $sinks [tree_root $net]]
  }
}

set far_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  lassign [$driver getLocation] dx dy
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(sdf|df|slgcp)} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set reach [expr {double(abs($x - $dx) + abs($y - $dy)) / $dbu}]
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    if {$reach <= 250.0 && ($slew eq "" || $slew <= 0.15)} continue
    lappend far_pins [list $iterm $net $reach $slew]
  }
}

set moved 0
set buffered {}
foreach entry $far_pins {
  lassign $entry iterm net reach slew
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set best ""
  set best_reach 100.0
  for {set i 0} {$i < [llength $leaves]} {incr i} {
    lassign [lindex $leaves $i] leaf lx ly sinks root
    if {$leaf eq $net || $sinks >= 8 || $root ne [tree_root $net]} continue
    set leaf_reach [expr {double(abs($x - $lx) + abs($y - $ly)) / $dbu}]
    if {$leaf_reach < $best_reach} {
      set best $i
      set best_reach $leaf_reach
    }
  }
  if {$best ne ""} {
    lassign [lindex $leaves $best] leaf lx ly sinks root
    $iterm disconnect
    $iterm connect $leaf
    lset leaves $best 3 [expr {$sinks + 1}]
    incr moved
    puts [format "far clock sink %-48s %7.1f um %.3f ns on %s, moved to %s %.1f um away" \
      [$inst getName]/CLK $reach $slew [$net getName] [$leaf getName] $best_reach]
    continue
  }
  lappend buffered $entry
}

# The moves are made in the database, so the estimate is taken again
# before the buffers go in
estimate_parasitics -placement
set far_index 0
foreach entry $buffered {
  lassign $entry iterm net reach slew
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  lassign [[net_driver $net] getLocation] dx dy
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins [get_pins [$inst getName]/CLK] \
    -location [list [expr {double($x + $dx) / 2 / $dbu}] [expr {double($y + $dy) / 2 / $dbu}]] \
    -buffer_name far_clock_buffer_$far_index -net_name far_clock_$far_index
  set buffer [net_driver [$iterm getNet]]
  if {$buffer eq "" || [[$buffer getMaster] getName] ne "sg13g2_buf_8"} {
    error "insert_buffer made no far_clock_buffer_$far_index"
  }
  [[$buffer findITerm X] getNet] setSigType CLOCK
  puts [format "far clock sink %-48s %7.1f um %.3f ns on %s, buffered" [$inst getName]/CLK $reach $slew [$net getName]]
  incr far_index
}
puts "far clock sinks: $moved moved to a leaf net, $far_index buffered"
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
