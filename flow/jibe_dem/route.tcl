# ==========================================================================
# route.tcl : detailed route and antenna rounds on the global route's guides
# ==========================================================================

source [file dirname [info script]]/load.tcl
source flow/common/checks.tcl
source flow/common/dont_use.tcl
source flow/common/layers.tcl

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
# Detailed route
# --------------------------------------------------------------------------

detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

set rounds 0
while {[check_antennas -report_file $reports/5_antenna.rpt] && $rounds < 2} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}
check_antennas -report_file $reports/5_antenna.rpt
check_supplies
write_db $::env(STAGE_OUT)
