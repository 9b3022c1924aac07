# ==========================================================================
# trial_tree.tcl : clock tree on a copy of the placed chip
# ==========================================================================

source flow/jibe_dem/load.tcl
source flow/common/checks.tcl
source flow/common/dont_use.tcl

read_constraints $::env(SDC)
set_wire_rc -signal -layer Metal3
set_wire_rc -clock  -layer Metal5
estimate_parasitics -placement

# Clusters of 8 sinks (the Liberty's fanout limit), buffers every 100 um
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 100 -repair_clock_nets
set_propagated_clock [all_clocks]

# Legal placement
detailed_placement
global_connect
check_placement

write_db $::env(STAGE_OUT)
