# ==========================================================================
# last_round.tcl : ECO edit, sizing-only repair for the last round
# ==========================================================================
# Sourced by eco.tcl (ECO_EDIT) in the round of ECO_MODE last, which runs
# none of eco.tcl's own repairs but its hold repair.
#
# The last round makes no new net but hold cells. A net that repair makes
# is routed without parasitics in its own session, and in run R18 the
# sixth round's fanout buffers (sg13g2_buf_1 on 0.17 pF) left setup into
# eq_core 0.343 ns short at sign-off, where that round had read +0.486 ns.
unset_case_analysis [get_ports scan_en]
source [file dirname [info script]]/flow_paths.tcl

unset_case_analysis [get_ports test_mode]
source [file dirname [info script]]/electrical.tcl
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal
