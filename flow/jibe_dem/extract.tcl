# ==========================================================================
# extract.tcl : parasitics of the routed chip for the hold ECO
# ==========================================================================

# A session of its own: extraction ahead of the detailed router in one
# session stops the router (DRT-1010), so the ECO reads this SPEF instead.
source [file dirname [info script]]/load.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(STAGE_OUT)
