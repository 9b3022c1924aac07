# ==========================================================================
# route.tcl : eq_core global route, repair, fill and detailed route
# ==========================================================================

source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/layers.tcl
source flow/common/dont_use.tcl

read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Signals stay below Metal5, so that the top can route its east-west buses
# over the block between its supply vias
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4

# --------------------------------------------------------------------------
# Global route and repair
# --------------------------------------------------------------------------

set reports [file rootname $::env(STAGE_OUT)]
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $reports.grt_slack.txt

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports.congestion_repair.rpt

# Antennas, with diodes from the kit
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Fill without decap, before detailed routing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_legal

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

detailed_route \
  -output_drc $reports.drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# Diodes where the routed wires still break the ratio, then route again
set rounds 0
while {[check_antennas -report_file $reports.antenna.rpt] && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports.drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}
check_antennas -report_file $reports.antenna.rpt

if {![grt::have_routes]} {
  error "global routes missing"
}
check_supplies
estimate_parasitics -global_routing
report_corners $reports.slack.txt
write_db $::env(STAGE_OUT)
