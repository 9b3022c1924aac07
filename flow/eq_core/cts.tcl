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
