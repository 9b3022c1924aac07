# ==========================================================================
# jibe_dem.toml : chip sign-off configuration
# ==========================================================================

include  = "signoff/jibe_dem.limits.toml"
design   = "design.json"
patience = 3

# The chip's build folder; another layout is judged with -D build=FOLDER
[vars]
build = "build/jibe_dem"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/jibe_dem_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/jibe_dem_shift.sdc"]

# Corners: the pad cells' Liberty beside the kit's cells
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Macros. The kit characterises its SRAMs' fast view at -55 C, which stands
# in for the cells' -40 C fast corner.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib  = { slow    = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
lib  = { slow    = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The hardened partition, from its placed views until it is routed
[[macro]]
name = "eq_core"
lef  = "build/eq_core/views/eq_core.lef"
gds  = "build/eq_core/6_final.gds"
lib  = { slow = "build/eq_core/views/eq_core_slow.lib", typical = "build/eq_core/views/eq_core_typ.lib", fast = "build/eq_core/views/eq_core_fast.lib" }

# Ports the specification gives no load or shift budget for
[[timing.port]]
name    = ["dout_clk", "lock", "irq", "spi_miso", "scan_out*"]
load_ff = 8000

[[timing.port]]
name       = ["scan_in*", "scan_en"]
modes      = ["func"]
input_pct  = [0.0, 40.0]

# In shift the tester switches scan_en and rst_n in the first tenth of a
# cycle, since the falling-edge flops at the chains' heads take them half a
# period after the rising edge
[[timing.port]]
name       = ["scan_en", "rst_n"]
modes      = ["shift"]
input_pct  = [0.0, 10.0]

[[timing.port]]
name       = ["scan_out*"]
output_pct = [0.0, 40.0]

# In shift the tester drives and samples every pin on clk. scan_in may
# change from the test clock's edge on; the functional inputs, which only
# capture cycles sample, change from 20% of the cycle on
[[timing.port]]
name       = ["scan_in*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [20.0, 40.0]
output_pct = [0.0, 40.0]
load_ff    = 8000

# lock and irq leave registers clocked from the net ahead of the tree, so
# that the pad's delay fits the 40% output budget (DR-9)
[[timing.offset]]
name   = ["u_regs/lock_out*", "u_regs/irq_out*"]
reason = "status registers on an early clock branch, for the status outputs' budget"

# The output bus leaves its registers beside the pads and is timed at the
# pins against the forwarded clock, which leaves the divider on the same
# branch; the tree balances the registers to the divider, not to the mean
[[timing.offset]]
name   = ["u_ddr_out/dout_data*", "u_ddr_out/dout_valid*", "u_ddr_out/dout_start*", "u_ddr_out/clock_reg*"]
reason = "output-bus registers balanced to the forwarded clock's divider beside their pads, timed at the pins against dout_clk"

# The output pads' Liberty limits (0.7 to 2.6 pF) lie below the board's
# 8 pF, though their tables reach 10 to 30 pF
[[timing.macro_pin]]
name   = ["u_pad_dout_*/pad", "u_pad_spi_miso*/pad", "u_pad_lock*/pad", "u_pad_irq*/pad", "u_pad_scan_out*/pad"]
reason = "board load of 8 pF beyond the pad's Liberty limit and within its tables"

# Crossings: the SPI side's registers on rst_n take it raw. Through the
# release the ignore flag keeps its reset value and blocks every request,
# so the others see inputs equal to their reset values, and the flag is
# read several spi_sck edges after the one that can clear it.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_spi_slave.ignore", "u_spi_slave.read_toggle", "u_spi_slave.read_address", "u_spi_slave.write_toggle", "u_spi_slave.write_address", "u_spi_slave.write_data", "u_spi_slave.u_read_done_sync.*"]
reason = "the ignore flag holds its reset value through the release and blocks every request, so the SPI registers on rst_n see their reset values as inputs"

# The raw reset reaches only the three reset synchronizers and the FIFO
# phase synchronizer, whose input is at its reset value at the release.
# The soft reset stays in the clk domain.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_clock_reset.u_clk_sync.*", "u_clock_reset.u_datapath_sync.*", "u_clock_reset.u_din_sync.*", "u_bin_fifo.g_phase_sync*.u_phase_to_wr.*"]
reason = "outside pin, asserted asynchronously and released through each domain's synchronizer"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n"]
reason = "in test mode every reset comes from rst_n through a reset mux, held by the tester while clocks run"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bin_fifo.wr_gray", "u_bin_fifo.drop_gray"]
reason = "Gray write pointer and drop count of the bin FIFO, into clk"

# A Gray code's top bit equals its binary count's, and synthesis keeps one
# register for both, so bit 3 of each pointer crosses from the binary one
[[crossing]]
scheme = "synchroniser"
from   = ["u_bin_fifo.drop_bin[3]", "u_bin_fifo.rd_bin[3]", "u_bin_fifo.wr_bin[3]"]
reason = "top bits of the bin FIFO's Gray pointers, held in the binary counts' registers, through the same two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bin_fifo.rd_gray"]
reason = "Gray read pointer of the bin FIFO, into din_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bin_fifo.rd_phase"]
reason = "phase that the bin FIFO's read side asks of the write side after a soft reset, into din_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bin_fifo.wr_phase"]
reason = "write side's phase, back into clk"

[[crossing]]
scheme = "qualified"
from   = ["u_bin_fifo.g_storage*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_spi_slave.read_toggle", "u_spi_slave.write_toggle"]
reason = "SPI request toggles, into clk"

[[crossing]]
scheme = "qualified"
from   = ["u_spi_slave.read_address", "u_spi_slave.write_address", "u_spi_slave.write_data"]
reason = "held while their request toggle crosses"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.read_done_toggle"]
reason = "register read acknowledge toggle, into spi_sck"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data"]
reason = "held while the acknowledge toggle crosses"

# Test mode with scan_en at 0, where clk clocks the din_clk and spi_sck
# domains through the test clock muxes
[[extra_bench]]
top      = "test_mode_tb"
files    = ["tests/unit/test_mode_tb.sv"]
plusargs = ["+seed=1"]

# Coverage: code that no input reaches
[[coverage.exclude]]
module = "bin_capture"
text   = ["next_mode <= (cfg_mode == 2'd0) ? 2'd1 : cfg_mode;"]
reason = "regs stores a MODE write of 0 as mode 1 and resets to mode 3, so cfg_mode is never 0"

[[coverage.exclude]]
module = "fir_coefficients"
text   = ["default: coefficient = '0;"]
reason = "freq_interp's phase counts 0 to 2 and restarts at 0, so select never carries phase 3"

# Scan flops and chains are added by the flow. The chains enter eq_core's
# scan_in pins, which the synthesized netlist ties low and which only the
# block's first scan flop reads while scan_en is 1, so they are held low
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_eq_core/scan_in[0]" = 0, "u_eq_core/scan_in[1]" = 0, "u_eq_core/scan_in[2]" = 0, "u_eq_core/scan_in[3]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement"

# Supplies are fed at the supply pads' pins
[power]
mode = "func"

# The kit's extra DRC rules took two hours of R11's 2.5-hour deck run and
# counted no marker; the release bar leaves them out for a design of over
# 10,000 cells, so every run here does as the release does. Their 533
# markers on R11 (minimum area, Metal2 to Metal4) lie on eq_core's wire
# ends inside the black box, which keeps the block's wires without their
# via pads, and the command counts none there. R17's merged GDS and
# eq_core's own run have none (runs/r18_extra_drc.rst).
[decks]
extra_rules = false
