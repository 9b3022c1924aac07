# ==========================================================================
# eq_core_shift.sdc : eq_core partition constraints, scan shift mode
# ==========================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Test clock
# --------------------------------------------------------------------------

set period 50.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# scan_en is left free, so that capture and shift are both timed on this
# clock. test_mode reaches no logic here, so nothing is held.

# --------------------------------------------------------------------------
# Drivers, loads and on-chip variation
# --------------------------------------------------------------------------

# The block's timing views are written without drivers, because
# write_timing_model counts a driving cell into every arc.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

set budget [expr {0.4 * $period}]
set outside [at_mean_arrival clk]

# Functional inputs, reset and scan
set inputs [get_ports {est_* pos_* car_* cfg_* rst_n scan_in* scan_en}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0     $inputs

# Functional and scan outputs
set outputs [get_ports {out_* scan_out*}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0     $outputs
