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

# Status registers on an early branch: lock and irq leave through
# registers beside their pads, next to the clk pad, whose output budget
# leaves no room for the tree's insertion delay. Their clock pins move from
# their leaf to the net ahead of the tree's buffers.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc status_register {port} {
  set net [[[$::block findInst u_pad_$port/u_cell] findITerm c2p] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "no driver found for the $port pad"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return $inst
    }
    if {![string match sg13g2_buf* $master]} {
      error "$port pad is driven by $master ([$inst getName]), not a register"
    }
    set net [[$inst findITerm A] getNet]
  }
}
foreach port {lock irq} {
  set register [status_register $port]
  set clock_pin [$register findITerm CLK]
  set net [$clock_pin getNet]
  set driver [driver_of $net]
  while {$driver ne "" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  $clock_pin disconnect
  $clock_pin connect $net
  puts "[$register getName] clocked from [$net getName] ahead of the tree"
}
repair_clock_nets
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Macro clock pins
# --------------------------------------------------------------------------

# The tree builder hangs SRAMs and eq_core on their own tree with the clock
# gates, and does not know eq_core's own insertion delay. Each macro's clock
# pin moves to the trunk net whose arrival is nearest below its target:
# eq_core's pin by its view's insertion delay ahead of the mean register
# arrival, and each SRAM half a nanosecond ahead, which its input hold and
# its read path both favour.
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
set sum 0.0
set count 0
foreach cell [all_registers -clock [get_clocks clk] -edge_triggered -rise_clock [get_clocks clk]] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set sum [expr {$sum + [pin_arrival $pin]}]
      incr count
    }
  }
}
set register_arrival [expr {$sum / $count}]
puts [format "mean clk arrival at %d registers: %.3f ns" $count $register_arrival]

set view [open [lindex [glob $eq_core_views/*slow*.lib] 0]]
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} [read $view] -> eq_core_insertion
close $view
puts "eq_core insertion delay in its view: $eq_core_insertion ns"

proc trunk_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {[regexp {^clkbuf_[0-9_]+_clk_core(_regs)?$} [$inst getName]]} {
      set net [[$inst findITerm X] getNet]
      if {[llength [$net getITerms]] <= 8} {
        lappend nets [list $net [pin_arrival [get_pins [$inst getName]/X]] $inst]
      }
    }
  }
  return $nets
}

# A trunk net's arrival at a pin is its driver's arrival plus the wire out
# to the pin. SRAM clock pins hung by arrival alone, on trunk nets up to
# 2 mm away, arrived 1.4 ns after their trunk driver at the fast corner once
# globally routed, which made them late rather than early. Of the trunk
# nets whose arrival, with 0.2 ns a millimetre of wire, falls in the
# 0.6 ns before the target, the nearest is taken.
set wire_ns_per_um 0.0002
set rehang_window  0.6
proc rehang {iterm target {buffer ""}} {
  if {$buffer ne ""} {
    set box [$buffer getBBox]
  } else {
    set box [$iterm getBBox]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set early ""
  set earliest ""
  foreach candidate [trunk_nets] {
    lassign $candidate net arrival driver
    set location [$driver getLocation]
    set distance [to_um [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]]
    set estimate [expr {$arrival + $::wire_ns_per_um * $distance}]
    set entry [list $estimate $net $arrival $distance]
    if {$earliest eq "" || $estimate < [lindex $earliest 0]} {
      set earliest $entry
    }
    if {$estimate > $target} continue
    if {$early eq "" || $distance < [lindex $early 3]} {
      set early $entry
    }
    if {$estimate < $target - $::rehang_window} continue
    if {$best eq "" || $distance < [lindex $best 3]} {
      set best $entry
    }
  }
  foreach fallback [list $early $earliest] {
    if {$best eq ""} {
      set best $fallback
    }
  }
  lassign $best estimate net arrival distance
  set pin [expr {$buffer ne "" ? [$buffer findITerm A] : $iterm}]
  $pin disconnect
  $pin connect $net
  puts [format "%-24s on %-28s at %.3f ns, %4.0f um away, estimate %.3f ns, target %.3f ns" \
    [[$iterm getInst] getName] [$net getName] $arrival $distance $estimate $target]
}
rehang [[$block findInst $eq_core_instance] findITerm clk] [expr {$register_arrival - $eq_core_insertion}]

# Each SRAM's clock pin gets a buffer of its own beside it, so that the
# wire from the trunk ends at a buffer's input, and the pin, with its
# 0.38 ns transition limit, sees a short wire from a strong driver
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_8]
foreach inst [$block getInsts] {
  if {[lsearch -exact $srams [[$inst getMaster] getName]] < 0} continue
  set iterm [$inst findITerm A_CLK]
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set name "[$inst getName]_clock_buffer"
  regsub -all {/} $name {_} name
  set buffer [odb::dbInst_create $block $clock_buffer $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $old
  # Beside the pin, outside the macro on the pin's side
  if {[$pin_box yMin] + [$pin_box yMax] < [$macro_box yMin] + [$macro_box yMax]} {
    set y [expr {[$macro_box yMin] - [to_dbu 8.0]}]
  } else {
    set y [expr {[$macro_box yMax] + [to_dbu 4.0]}]
  }
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $y
  $buffer setPlacementStatus PLACED
  rehang $iterm [expr {$register_arrival - 0.5}] $buffer
}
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
report_corners $reports/4_cts_tree_slack.txt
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
