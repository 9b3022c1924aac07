# ==========================================================================
# floorplan.tcl : eq_core scan flops, core size and pins
# ==========================================================================

source flow/common/load.tcl
source flow/common/checks.tcl

read_verilog $::env(STAGE_IN)
link_design eq_core
source $platform/setRC.tcl
source flow/common/dont_use.tcl

read_constraints $::env(SDC)

# The flow leaves scan_en free, so that shift paths are timed and get hold
# repair along with the functional ones.
unset_case_analysis [get_ports scan_en]

# --------------------------------------------------------------------------
# Netlist clean-up and scan flops
# --------------------------------------------------------------------------

# Every buffer here comes from ABC; repair after placement sizes the nets again
remove_buffers

# Scan flops go in before the power grid, which scan_replace cannot pass on this kit
scan_replace

# --------------------------------------------------------------------------
# Core size
# --------------------------------------------------------------------------

# The block is filled to 45%, below the top's 52%, since at a 390 um core
# and 55% its Metal3 overflowed (R23), and the top's band leaves it about
# 355 um of core height under the centre column, so it grows in width.
# At 470 um (release 1.0) and 440 um the band of the 1.1 RTL could not
# reach 51% utilization.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization 45
puts [format "cell area %.0f um2, %d instances, core at %d%%" $cell_area [llength [[ord::get_db_block] getInsts]] $utilization]

set core_area [expr {$cell_area * 100.0 / $utilization}]
set height    [expr {min(sqrt($core_area), 355.0)}]
set aspect    [expr {$height * $height / $core_area}]

initialize_floorplan \
  -utilization  $utilization \
  -aspect_ratio $aspect \
  -core_space   4.0 \
  -site         CoreSite

# Tracks on the cells' grid, 0.48 um across and 0.42 um up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
source flow/common/layers.tcl

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Estimates, tokens and carriers come from the front end to the north, clock,
# reset, configuration and scan from the east; results leave to the west,
# toward the deinterleavers.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}
set_io_pin_constraint -pin_names [port_names {est_* pos_* car_*}] -region top:*
set_io_pin_constraint -pin_names [port_names {clk rst_n cfg_* scan_in* scan_en test_mode}] -region right:*
set_io_pin_constraint -pin_names [port_names {out_* scan_out*}] -region left:*
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 10 -min_distance 2

# --------------------------------------------------------------------------
# Ties
# --------------------------------------------------------------------------

repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

check_constrained
write_db $::env(STAGE_OUT)
