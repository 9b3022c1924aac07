# Jibe-DEM chip: sign-off limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Twice the planned standard cells of this level alone (eq_core excluded)
cells = 40000

[limits]
# Static drop budget of this level; eq_core holds the other 1% of 3%
ir_drop_pct = 2.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# Clocks, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 11.764
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = "din_clk"
modes          = ["func"]
period_ns      = 23.529
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = "dout_clk"
modes          = ["func"]
period_ns      = 23.529
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = "spi_sck"
modes          = ["func"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.35]

# Clocks, scan shift
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.35]

# Input bus, DDR about each din_clk edge
[[timing.port]]
name       = "din_data*"
modes      = ["func"]
input_ns   = [1.0, 5.3]
both_edges = true
against    = "pin"

[[timing.port]]
name       = "din_valid"
modes      = ["func"]
input_ns   = [1.0, 5.3]
both_edges = true
against    = "pin"

[[timing.port]]
name       = "din_start"
modes      = ["func"]
input_ns   = [1.0, 5.3]
both_edges = true
against    = "pin"

# Output bus, DDR about each dout_clk edge, decoder setup 4.7 ns and hold 1.5 ns
[[timing.port]]
name       = "dout_data*"
modes      = ["func"]
output_ns  = [-1.5, 4.7]
both_edges = true
against    = "pin"
load_ff    = 8000

[[timing.port]]
name       = "dout_valid"
modes      = ["func"]
output_ns  = [-1.5, 4.7]
both_edges = true
against    = "pin"
load_ff    = 8000

[[timing.port]]
name       = "dout_start"
modes      = ["func"]
output_ns  = [-1.5, 4.7]
both_edges = true
against    = "pin"
load_ff    = 8000

# SPI, 40% of the spi_sck period
[[timing.port]]
name      = "spi_mosi"
modes     = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name      = "spi_csn"
modes     = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name       = "spi_miso"
modes      = ["func"]
output_pct = [0.0, 40.0]

# Status and reset, 40% of the core period
[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name       = "lock"
modes      = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = "irq"
modes      = ["func"]
output_pct = [0.0, 40.0]

# Throughput, from the workload run's FIGURE cycles_per_bin
[[goal]]
figure = "bench_cycles_per_bin"
max    = 2.0

# Outline from RTL freeze: the 3,360 um bus edge and the depth at which the
# signed-off cell area of both levels (1.056 mm2) is 51% of the core less
# SRAMs and halos; 52% gives about 11.75 mm2
[[goal]]
figure = "die_area_um2"
max    = 11800000
