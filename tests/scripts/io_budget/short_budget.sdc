# ==========================================================================
# short_budget.sdc : din_data given less than the specification's 5.3 ns
# ==========================================================================

set_input_delay -clock din_clk -max 4.0 [get_ports {din_data[*]}]
set_input_delay -clock din_clk -clock_fall -max 4.0 -add_delay [get_ports {din_data[*]}]
