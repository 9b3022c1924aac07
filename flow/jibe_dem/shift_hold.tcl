# ==========================================================================
# shift_hold.tcl : hold repair of the scan shift paths
# ==========================================================================

# The muxes put clk on every tree in test mode, so a chain that changes
# trees needs hold from the skew between them. This session reads the
# shift constraints alone.
source [file dirname [info script]]/load.tcl
source flow/common/checks.tcl
source flow/common/dont_use.tcl
source flow/common/layers.tcl

read_constraints $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_dont_touch [get_cells {u_ddr_out/u_clock_buffer u_ddr_out/u_clock_delay_*}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}

# Wires as the placement and tree stages estimate them. On the platform's
# default RC this session read the register clock pins 0.69 ns later than
# R16's routed extraction at the fast corner, scattered by 0.17 ns (one
# standard deviation), so it repaired skew that the tree does not have.
set_wire_rc -signal -layer Metal3
set_wire_rc -clock  -layer Metal5
estimate_parasitics -placement

set reports $::env(REPORTS)
report_corners $reports/4_2_shift_before.txt
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0

# The delay cells crowd the pointer arrays of the deinterleavers, where the
# default reach of 500 sites left two flops unplaced
detailed_placement -max_displacement {1500 300}
global_connect
check_placement -verbose
estimate_parasitics -placement
report_corners $reports/4_2_shift_slack.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/4_2_shift_hold.txt

write_db $::env(STAGE_OUT)
