# ==========================================================================
# eq_core_func.sdc : eq_core partition constraints, functional mode
# ==========================================================================

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# Core clock
# --------------------------------------------------------------------------

set period 11.764
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# Functional mode: scan shift is off. test_mode reaches no logic here.
set_case_analysis 0 [get_ports scan_en]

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

# Every input leaves a register of the top and every output enters one, so
# each side of the boundary gets 40% of the period.
set budget [expr {0.4 * $period}]
set outside [at_mean_arrival clk]

# Front end: estimates, position tokens, carriers and configuration
set front [get_ports {est_* pos_* car_* cfg_*}]
set_input_delay {*}$outside -max $budget $front
set_input_delay {*}$outside -min 0.0     $front

# Datapath reset, released by the top's synchronizer
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0     [get_ports rst_n]

# Scan inputs. scan_en is held at 0 above, and the flow frees it so that
# its net is buffered and the shift paths get hold repair.
set_input_delay {*}$outside -max $budget [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0.0     [get_ports {scan_in* scan_en}]

# Equalized carriers to the deinterleavers
set back [get_ports {out_* scan_out*}]
set_output_delay {*}$outside -max $budget $back
set_output_delay {*}$outside -min 0.0     $back
