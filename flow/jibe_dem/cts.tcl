# ==========================================================================
# cts.tcl : chip clock trees and timing repair at both corners
# ==========================================================================

source [file dirname [info script]]/load.tcl
source flow/common/checks.tcl
source flow/common/dont_use.tcl
source flow/common/layers.tcl

read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
source [file dirname [info script]]/flow_paths.tcl
set_wire_rc -signal -layer Metal3
set_wire_rc -clock  -layer Metal5
set_dont_touch [get_cells u_ddr_out/u_clock_buffer]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the trees too: eight sinks a leaf, and
# the trunks buffered every 100 um across the 3.4 mm die
repair_clock_inverters
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 \
  -balance_levels \
  -distance_between_buffers 100 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# Sinks that the tree builder leaves off balance: the status registers,
# clock gates, test-clock muxes, macros and falling-edge input registers
source [file dirname [info script]]/clock_sinks.tcl
repair_clock_nets

# Far sinks of the leaf nets. Sink clustering leaves a few registers far
# from their leaf buffer: in run R14 eight clock pins (u_di_bank_port3 and
# u_di_arbiter registers on clknet_5_26_0 and its neighbours) saw up to
# 359 ps of slew at the typical corner once routed, against 150, where the
# placement estimate read 0.62 ns. Each register or gate clock pin whose
# estimated slew at the slow corner exceeds 0.2 ns gets a buffer beside
# it, shared by such pins of one net within 60 um of each other, so that
# the long wire ends at a buffer's input. At 0.2 ns the output-bus
# registers (0.18 ns), whose balance against the divider is held, stay as
# they are.
estimate_parasitics -placement
set sharp_limit 0.2
set sharp_groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {!([is_register $master] || [string match sg13g2_slgcp* $master])} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    if {$slew eq "" || $slew <= $sharp_limit} continue
    lassign [$inst getLocation] x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] gx gy members
      if {[to_um [expr {abs($gx - $x) + abs($gy - $y)}]] <= 60 && [llength $members] < 8} {
        lappend members [list $iterm $slew]
        lset groups $i [list $gx $gy $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list [list $iterm $slew]]]
    }
  }
  foreach group $groups {
    lappend sharp_groups [list $net [lindex $group 2]]
  }
}
set sharp_index 0
foreach entry $sharp_groups {
  lassign $entry net members
  set pins {}
  set sx 0
  set sy 0
  foreach member $members {
    lassign $member iterm slew
    set inst [$iterm getInst]
    lappend pins [get_pins [$inst getName]/CLK]
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
    puts [format "far clock sink %-60s %.3f ns on %s" [$inst getName]/CLK $slew [$net getName]]
  }
  set x [to_um [expr {$sx / [llength $members]}]]
  set y [to_um [expr {$sy / [llength $members]}]]
  set name sharp_clock_buffer_$sharp_index
  # The tool prefixes the names with the loads' hierarchy and appends a
  # number; the buffer is found by the instance it returns
  set made [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name sharp_clock_$sharp_index]
  set buffer [$block findInst [get_full_name $made]]
  if {$buffer eq "NULL"} {
    error "insert_buffer made no $name"
  }
  [[$buffer findITerm X] getNet] setSigType CLOCK
  incr sharp_index
}
puts "far clock sinks: $sharp_index buffers for [llength [concat {*}[lmap e $sharp_groups {lindex $e 1}]]] clock pins over $sharp_limit ns"
global_connect
detailed_placement -max_displacement {1500 300}
estimate_parasitics -placement
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $srams $master] >= 0} {
    set pin [get_pins [$inst getName]/A_CLK]
  } elseif {[$inst getName] eq $eq_core_instance} {
    set pin [get_pins [$inst getName]/clk]
  } else {
    continue
  }
  puts [format "%-24s clock pin arrival %.3f ns (estimated wires)" [$inst getName] [pin_arrival $pin]]
}

set reports $::env(REPORTS)
report_register_arrivals $reports/4_cts_arrivals.txt
report_corners $reports/4_cts_tree_slack.txt
# A trial of the tree alone stops here
if {[info exists ::env(JD_CTS_TREE_ONLY)]} {
  write_db $::env(STAGE_OUT)
  exit
}
report_clock_latency -include_internal_latency > $reports/4_cts_latency.txt

# --------------------------------------------------------------------------
# Timing repair on the trees
# --------------------------------------------------------------------------

# Port budgets follow the tree, so the constraints are read again with
# propagated clocks. SRAM inputs need up to 1 ns of hold at the slow
# corner, so hold is repaired at both corners with 0.1 ns to spare.
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0
detailed_placement -max_displacement {1500 300}

optimize_mirroring
detailed_placement -max_displacement {1500 300}
global_connect
estimate_parasitics -placement

check_placement -verbose
check_supplies

report_corners $reports/4_cts_slack.txt
report_clock_latency -include_internal_latency > $reports/4_cts_latency_repaired.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/4_cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 >> $reports/4_cts_paths.txt
report_checks -path_delay max -scenes slow -to [get_ports {dout_* lock irq}] -format full_clock_expanded -digits 3 > $reports/4_cts_ports.txt
report_checks -path_delay min -scenes fast -to [get_ports {dout_* lock irq}] -format full_clock_expanded -digits 3 >> $reports/4_cts_ports.txt
report_design_area

write_db $::env(STAGE_OUT)
