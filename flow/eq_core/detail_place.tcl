# ==========================================================================
# detail_place.tcl : eq_core repair and detailed placement
# ==========================================================================

source flow/common/load.tcl
source flow/common/checks.tcl
source flow/common/layers.tcl
source flow/common/dont_use.tcl

read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Four chains by location, scan_in[i] to scan_out[i]; the top continues
# each one through its own flops
source flow/scan/stitch.tcl
set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set chains {}
set index 0
foreach piece [split_even [serpentine [scan_flops] 100.0 10.0] 4] {
  set head [[$block findBTerm "scan_in\[$index\]"] getNet]
  set tail [stitch_segment $head $piece $enable]
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie  [$port getNet]
  $port disconnect
  $port connect $tail
  remove_dead_tie $tie
  set names {}
  foreach inst $piece {
    lappend names [$inst getName]
  }
  lappend chains [list chain$index "scan_in\[$index\]" "scan_out\[$index\]" $names]
  puts "chain$index: [llength $piece] flops"
  incr index
}
write_chain_file [file dirname $::env(STAGE_OUT)]/scan_chains.json $chains

estimate_parasitics -placement

# Electrical repair
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# Setup repair at both corners; hold waits for the clock tree
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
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
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports.setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports.hold_fast.txt
report_design_area

write_db $::env(STAGE_OUT)
write_verilog [file rootname $::env(STAGE_OUT)].v
