# ==========================================================================
# jibe_dem_shift.sdc : chip constraints, scan shift mode
# ==========================================================================

# --------------------------------------------------------------------------
# Test clock
# --------------------------------------------------------------------------

set period 50.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# Test mode: the clock muxes put clk on the din_clk and spi_sck domains and
# every reset comes from rst_n. scan_en is left free, because in capture
# (scan_en = 0) one clk edge clocks all domains, and the functional paths
# between them, such as a Gray pointer into a synchronizer, must be timed
# and held here.
set_case_analysis 1 [get_ports test_mode]

# --------------------------------------------------------------------------
# Board edges, loads and on-chip variation
# --------------------------------------------------------------------------

set_input_transition 1.0 [all_inputs]
set_load 8.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Port budgets, 40% of the test clock period
# --------------------------------------------------------------------------

# Every functional and scan pin is driven and sampled by the tester on clk.
# The tester changes the functional inputs, which only capture cycles
# sample, between 20% and 40% of the cycle after the test clock's rising
# edge at the pin. In test mode the din_clk and spi_sck domains take clk
# behind their clock muxes, about 2.5 ns after the pin at the fast corner,
# and an input changing at the edge itself would need that much delay on
# the pin-timed functional inputs, which their functional budgets cannot
# spare. scan_in may change from the edge on.
set budget [expr {0.4 * $period}]
set settle [expr {0.2 * $period}]
set inputs [get_ports {din_data[*] din_valid din_start spi_csn spi_mosi}]
set_input_delay -clock clk -max $budget $inputs
set_input_delay -clock clk -min $settle $inputs
set_input_delay -clock clk -max $budget [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0     [get_ports {scan_in[*]}]

# The tester switches scan_en and rst_n in the first tenth of a cycle,
# because the falling-edge flops at the chains' heads take them half a
# period after the rising edge, across the whole die
set early [expr {0.1 * $period}]
set_input_delay -clock clk -max $early [get_ports {rst_n scan_en}]
set_input_delay -clock clk -min 0.0    [get_ports {rst_n scan_en}]

set outputs [get_ports {dout_data[*] dout_valid dout_start lock irq scan_out[*]}]
set_output_delay -clock clk -max $budget $outputs
set_output_delay -clock clk -min 0.0     $outputs

# dout_clk and spi_miso leave falling-edge registers, so the tester strobes
# them against the falling edge of the test clock
set falling [get_ports {dout_clk spi_miso}]
set_output_delay -clock clk -clock_fall -max $budget $falling
set_output_delay -clock clk -clock_fall -min 0.0     $falling

# spi_csn also enables the spi_miso pad directly. That path serves only
# the SPI host in functional mode, where it is timed; a tester in shift
# mode neither frames SPI nor reads spi_miso against spi_csn.
set_false_path -from [get_ports spi_csn] -to [get_ports spi_miso]
