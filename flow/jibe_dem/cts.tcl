# ==========================================================================
# cts.tcl : chip clock trees and timing repair at both corners
# ==========================================================================

source [file dirname [info script]]/load.tcl
source flow/common/checks.tcl
source flow/common/dont_use.tcl
source flow/common/layers.tcl

# Registers keep their size from here on. A bank port's register is FIRM
# in its rows, and an upsized one overlapped its neighbour in a trial of
# the clock-ordered chains.
set_dont_use [get_lib_cells {*/sg13g2_sdfrbpq_2 */sg13g2_sdfrbp_2}]

read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
source [file dirname [info script]]/flow_paths.tcl
set_wire_rc -signal -layer Metal3
set_wire_rc -clock  -layer Metal5
set_dont_touch [get_cells {u_ddr_out/u_clock_buffer u_ddr_out/u_clock_delay_*}]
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

# Gated nets of eight registers or fewer
# The tree builder gives every gated net a root and two branch buffers,
# whatever its size: in R20, 282 gates of two to seven registers carried
# 846 buffers. Such a gate drives its registers directly, and the balance
# below counts the arrival that it then gives.
set collapsed_gates 0
set collapsed_cells 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
  set root [[$gate findITerm GCLK] getNet]
  set buffers {}
  set sinks {}
  set plain 1
  set todo [list $root]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend buffers $load
        set out [[$load findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
        if {$out ne "NULL"} {
          lappend todo $out
        }
      } elseif {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      } else {
        set plain 0
      }
    }
  }
  if {!$plain || [llength $sinks] > 8 || [llength $buffers] == 0} continue
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root
  }
  foreach buffer $buffers {
    set outputs {}
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $buffer
    foreach out $outputs {
      if {[llength [$out getITerms]] == 0} {
        odb::dbNet_destroy $out
      }
    }
  }
  incr collapsed_gates
  incr collapsed_cells [llength $buffers]
}
puts "gated nets driven directly: $collapsed_gates gates, $collapsed_cells tree cells removed"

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
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name sharp_clock_$sharp_index
  # The buffer is found as the new driver of the first load, since the tool
  # names it after the loads' hierarchy, and ignores -net for a lone load
  set first [lindex [lindex $members 0] 0]
  set buffer NULL
  foreach iterm [[$first getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne "sg13g2_buf_4"} {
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

# --------------------------------------------------------------------------
# Scan chains in clock order
# --------------------------------------------------------------------------

# Placement stitched each chain in a serpentine, blind to the tree, and in
# R20 hold repair put a delay cell on 786 scan paths where a flop fed one
# of a later branch. Within each run of 32 flops of one clock, the chain
# now goes from the latest clock arrival to the earliest, so only the
# step into the next run can need hold repair.
source flow/scan/stitch.tcl
set scan_window 32
set enable [[[$block findInst u_pad_scan_en/u_cell] findITerm p2c] getNet]

# The pin that a chain net feeds, through the buffers that repair put on it
proc scan_successor {net targets} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found $iterm
      } elseif {[lsearch -exact $targets $iterm] >= 0} {
        lappend found $iterm
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend todo [[$inst findITerm X] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan chain net [$net getName] feeds [llength $found] chain pins"
  }
  return [lindex $found 0]
}

proc scan_class {inst} {
  if {[clock_inverted $inst]} {
    return falling
  }
  return $::in_domain([string map {\\ {}} [$inst getName]])
}

proc clock_inverted {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_inv* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc arrival_order {flops} {
  set ordered {}
  set run {}
  set class ""
  foreach inst [concat $flops [list ""]] {
    set next [expr {$inst eq "" ? "" : [scan_class $inst]}]
    if {$next ne $class || [llength $run] == $::scan_window} {
      if {$class eq "falling"} {
        lappend ordered {*}$run
      } else {
        set keyed {}
        set index 0
        foreach member $run {
          lappend keyed [list [pin_arrival [get_pins [$member getName]/CLK]] $index $member]
          incr index
        }
        foreach item [lsort -real -decreasing -index 0 [lsort -integer -index 1 $keyed]] {
          lappend ordered [lindex $item 2]
        }
      }
      set run {}
      set class $next
    }
    if {$inst ne ""} {
      lappend run $inst
    }
  }
  return $ordered
}

foreach clock {spi_sck din_clk clk} {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {![info exists in_domain($name)]} {
      set in_domain($name) $clock
    }
  }
}

set eq_core [$block findInst u_eq_core]
set chains {}
for {set index 0} {$index < 4} {incr index} {
  set core_in  [$eq_core findITerm "scan_in\[$index\]"]
  set pad_out  [[$block findInst u_pad_scan_out$index/u_cell] findITerm c2p]
  set head     [[[$block findInst u_pad_scan_in$index/u_cell] findITerm p2c] getNet]
  set core_out [[$eq_core findITerm "scan_out\[$index\]"] getNet]

  # Walk the chain as placement stitched it
  set segments {}
  foreach {start stop} [list $head $core_in $core_out $pad_out] {
    set flops {}
    set net $start
    while 1 {
      set iterm [scan_successor $net [list $stop]]
      if {$iterm eq $stop} break
      lappend flops [$iterm getInst]
      set net [[[$iterm getInst] findITerm Q] getNet]
    }
    lappend segments $flops
  }
  lassign $segments before after
  set before [arrival_order $before]
  set after  [safe_end [arrival_order $after]]

  # SCD pins only: the scan_en tree stays as repair built it
  set net $head
  foreach inst $before {
    connect_pin $inst SCD $net
    set net [q_net $inst]
  }
  $core_in disconnect
  $core_in connect $net
  set net $core_out
  foreach inst $after {
    connect_pin $inst SCD $net
    set net [q_net $inst]
  }
  $pad_out disconnect
  $pad_out connect $net

  set names {}
  foreach inst $before { lappend names [$inst getName] }
  lappend names u_eq_core
  foreach inst $after { lappend names [$inst getName] }
  lappend chains [list chain$index "scan_in\[$index\]" "scan_out\[$index\]" $names]
  puts "chain$index: [llength $before] + eq_core + [llength $after] flops in clock order"
}

# Buffers left with nothing to drive go by the resizer, after a fresh
# estimate: deleted from the database directly, they crashed repair_design
estimate_parasitics -placement
set dead_buffers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  if {[string match clkload* [$inst getName]]} continue
  set out [[$inst findITerm X] getNet]
  if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
    lappend dead_buffers [$inst getName]
  }
}
puts "scan restitch: [llength $dead_buffers] buffers left without loads"
if {[llength $dead_buffers]} {
  remove_buffers {*}[get_cells $dead_buffers]
}
write_chain_file [file dirname $::env(STAGE_OUT)]/scan_chains.json $chains
detailed_placement -max_displacement {1500 300}
estimate_parasitics -placement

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
