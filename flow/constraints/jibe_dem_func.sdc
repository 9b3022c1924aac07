# ==========================================================================
# jibe_dem_func.sdc : chip constraints, functional mode
# ==========================================================================

# Every port passes a pad, so its budget is timed against the clock at its
# own pin, as the board sees it.

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

set core_period 11.764
create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name din_clk -period 23.529      [get_ports din_clk]
create_clock -name spi_sck -period 100.0       [get_ports spi_sck]

# clk's high time may be 45% to 55% of the period, so its falling edge is
# timed up to 5% of the period early and late. That gives the output bus
# its setup window at 45% and its hold window at 55% (I/O budget table).
set duty_shift [expr {0.05 * $core_period}]
set_clock_latency -source -fall -early [expr {-$duty_shift}] [get_clocks clk]
set_clock_latency -source -fall -late  $duty_shift          [get_clocks clk]

# The forwarded clock toggles in ddr_out on each falling edge of clk and
# leaves through its buffer and pad, so it is clk divided by two, with
# edges on the falling edges of clk.
create_generated_clock -name dout_clk -source [get_ports clk] -master_clock clk \
  -edges {2 4 6} [get_ports dout_clk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Functional mode: the test clock and reset muxes pass the functional
# sources, and scan shift is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# Board edges, loads and on-chip variation
# --------------------------------------------------------------------------

# The board drives the input pads with a 1 ns edge
set_input_transition 1.0 [all_inputs]
set_load 8.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Input bus, double data rate about each din_clk edge
# --------------------------------------------------------------------------

set din [get_ports {din_data[*] din_valid din_start}]
set_input_delay -clock din_clk -max 5.3 $din
set_input_delay -clock din_clk -min 1.0 $din
set_input_delay -clock din_clk -clock_fall -max 5.3 -add_delay $din
set_input_delay -clock din_clk -clock_fall -min 1.0 -add_delay $din

# --------------------------------------------------------------------------
# Output bus, double data rate about each dout_clk edge
# --------------------------------------------------------------------------

# The decoder needs 4.7 ns of setup and 1.5 ns of hold
set dout [get_ports {dout_data[*] dout_valid dout_start}]
set_output_delay -clock dout_clk -max  4.7 $dout
set_output_delay -clock dout_clk -min -1.5 $dout
set_output_delay -clock dout_clk -clock_fall -max  4.7 -add_delay $dout
set_output_delay -clock dout_clk -clock_fall -min -1.5 -add_delay $dout

# --------------------------------------------------------------------------
# SPI, mode 0, 40% of the spi_sck period
# --------------------------------------------------------------------------

# The host changes spi_mosi after the falling edge and samples spi_miso on
# the rising edge. spi_csn falls at least 50 ns before the first rising
# edge, so it is budgeted from the rising edge; it also enables the
# spi_miso pad directly.
set spi_budget 40.0
set_input_delay -clock spi_sck -clock_fall -max $spi_budget [get_ports spi_mosi]
set_input_delay -clock spi_sck -clock_fall -min 0.0         [get_ports spi_mosi]
set_input_delay -clock spi_sck -max $spi_budget [get_ports spi_csn]
set_input_delay -clock spi_sck -min 0.0         [get_ports spi_csn]
set_output_delay -clock spi_sck -max $spi_budget [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0         [get_ports spi_miso]

# --------------------------------------------------------------------------
# Reset, status and scan, 40% of the core period
# --------------------------------------------------------------------------

set core_budget [expr {0.4 * $core_period}]
set_input_delay -clock clk -max $core_budget [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay -clock clk -min 0.0          [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay -clock clk -max $core_budget [get_ports {lock irq scan_out[*]}]
set_output_delay -clock clk -min 0.0          [get_ports {lock irq scan_out[*]}]

# A scan output carries the last flop of its chain, which the tester reads
# only in shift mode, where it is timed against the test clock. Its hold
# check stays.
set_false_path -setup -to [get_ports {scan_out[*]}]

# --------------------------------------------------------------------------
# Asynchronous crossings
# --------------------------------------------------------------------------

# Bin FIFO pointers and phase bit, and the din_clk reset synchronizer: Gray
# pointers and single bits cross through two-flop synchronizers. The bound
# of one core period keeps a pointer's bits within one sampling edge of
# each other, and the hold check means nothing between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks din_clk] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks din_clk] -to [get_clocks clk]
# Bin FIFO read pointer, phase bit and reset release into the din_clk
# domain, as above
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks din_clk] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks din_clk]

# SPI register requests and read data cross through two-flop synchronizers
# and held words, bounded to one core period as above
set_max_delay -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
# Register read data and the reset into the SPI frame logic, as above
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# din_clk and spi_sck share no functional path. Only scan steps join them,
# into SCD pins that capture nothing while scan_en is 0, and they are
# bounded as above.
set_max_delay -ignore_clock_latency -from [get_clocks din_clk] -to [get_clocks spi_sck] $core_period
set_false_path -hold -from [get_clocks din_clk] -to [get_clocks spi_sck]
set_max_delay -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks din_clk] $core_period
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks din_clk]
