# ==========================================================================
# grt.tcl : edge diodes, global route, repair, antennas and fill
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
set_propagated_clock [all_clocks]
set_dont_touch [get_cells {u_ddr_out/u_clock_buffer u_ddr_out/u_clock_delay_*}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}
set reports $::env(REPORTS)

# --------------------------------------------------------------------------
# Diodes at eq_core's edge
# --------------------------------------------------------------------------

# The partition's abstract has no antenna areas, so the router cannot see
# the gates behind its inputs, nor that its outputs' drivers join the top's
# wires only through upper metal. A diode goes beside each of its inputs
# and beside each gate that it drives.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set eq_core [$block findInst $eq_core_instance]
set core_box [$eq_core getBBox]
set count 0
proc add_diode {net x y} {
  global block diode count
  set inst [odb::dbInst_create $block $diode "edge_diode_$count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}
foreach iterm [$eq_core getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$iterm isInputSignal]} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # Just outside the block, beyond its halo
    if {$y >= [$core_box yMax] - [to_dbu 1.0]} {
      set y [expr {[$core_box yMax] + [to_dbu 12.0]}]
    } elseif {$y <= [$core_box yMin] + [to_dbu 1.0]} {
      set y [expr {[$core_box yMin] - [to_dbu 16.0]}]
    } elseif {$x <= [$core_box xMin] + [to_dbu 1.0]} {
      set x [expr {[$core_box xMin] - [to_dbu 14.0]}]
    } else {
      set x [expr {[$core_box xMax] + [to_dbu 12.0]}]
    }
    add_diode $net $x $y
  } elseif {[$iterm isOutputSignal]} {
    foreach load [$net getITerms] {
      if {[$load getInst] eq $eq_core || ![$load isInputSignal]} continue
      set loc [[$load getInst] getLocation]
      add_diode $net [lindex $loc 0] [lindex $loc 1]
    }
  }
}
puts "edge diodes: $count"
global_connect

# Hold buffers crowd the deinterleavers' pointer arrays, where the default
# reach of 500 sites left cells unplaced, so every legalization reaches further
detailed_placement -max_displacement {1500 300}
check_placement -verbose

# --------------------------------------------------------------------------
# Global route and repair
# --------------------------------------------------------------------------

# The SRAMs block Metal1 to Metal4, so every bus to an upper bank climbs the
# 108 um channels between the columns on Metal2 and Metal4. A trial global
# route with the blocks' reductions overflowed there by 4,193 (Metal2 931),
# so the top keeps more of Metal2 and Metal3.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30

# Hold repair at the SRAM pins adds delay cells in the bank-port rows, and
# its legalizer failed when whole ports were held there, so only the
# ports' registers stay FIRM
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"
      && ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}

pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $reports/5_grt_slack.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} \
  -digits 3 > $reports/5_grt_paths.txt

unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp
# No hold repair here. At the fast corner this estimate reads the register
# clock pins 1.13 ns later than the tree's Metal5 estimate on average,
# scattered by 0.38 ns (one standard deviation, run R18), while the tree's
# estimate lies within 0.07 ns of the routed extraction (R16). Hold is
# repaired after the tree, in shift after it, and on the extraction in the
# ECO rounds.
detailed_placement -max_displacement {1500 300}
# The repair's cells moved their neighbours, and an incremental route that
# kept local overflow left pins outside their nets' guides (GRT-0304). The
# whole design is routed again instead, which takes under a minute; any
# overflow it keeps stands in its report for the detailed router to resolve.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/5_congestion_repair.rpt -verbose
estimate_parasitics -global_routing
report_corners $reports/5_grt_repaired_slack.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} \
  -digits 3 > $reports/5_grt_repaired_paths.txt

# Antenna diodes. The repair legalizes its diodes and routes their nets
# again itself; a whole new route after it brought back 233 of the nets'
# violations, so none follows.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $reports/5_grt_antenna.rpt

# Fill without decap, before detailed routing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# The guides stay in the database for the detailed route
write_db $::env(STAGE_OUT)
