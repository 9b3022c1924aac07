# ==========================================================================
# final.tcl : chip final database, netlist, DEF and parasitics
# ==========================================================================

source [file dirname [info script]]/load.tcl
source flow/common/checks.tcl

read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set final [file rootname $::env(STAGE_OUT)]
check_placement -verbose
check_supplies
if {[check_antennas -report_file $final.antenna.rpt]} {
  puts "antenna violations remain, see $final.antenna.rpt"
}

# Database and DEF go out before extraction
write_db $::env(STAGE_OUT)
write_def $final.def
# Antenna diodes stay in the netlist: the extracted parasitics name their
# pins, and flat timing left the 89 nets with diodes unannotated without them
write_verilog -remove_cells {sg13g2_fill_* sg13g2_Filler* bondpad_70x70 sg13g2_Corner} $final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $final.pg.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
report_corners $final.slack.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $final.setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $final.hold_fast.txt
report_checks -path_delay max -scenes slow -to [get_ports {dout_* lock irq}] -format full_clock_expanded -digits 3 > $final.ports.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final.electrical.txt
report_design_area
