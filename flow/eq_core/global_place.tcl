# ==========================================================================
# global_place.tcl : eq_core global placement
# ==========================================================================

source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/layers.tcl
source flow/common/dont_use.tcl

read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# Timing-driven placement adds buffers, which join the supplies here
global_connect

check_constrained
check_supplies unplaced
write_db $::env(STAGE_OUT)
