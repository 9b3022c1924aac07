# ==========================================================================
# eq_core.toml : eq_core partition sign-off configuration
# ==========================================================================

include = "signoff/eq_core.limits.toml"
design  = "designs/eq_core.json"

[files]
synth = "build/eq_core/1_synth.v"
odb   = "build/eq_core/6_final.odb"
gds   = "build/eq_core/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/eq_core_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/eq_core_shift.sdc"]

# Corners: the pad cells' Liberty, for the top's bench around this level
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The top's SRAMs, for its bench. The kit characterises their fast view at
# -55 C, which stands in for the cells' -40 C fast corner.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib  = { slow    = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
lib  = { slow    = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib", fast    = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Port budgets, from the top's view: every input leaves a register of the
# top and every output enters one, so each side gets 40% of the period.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "sg13g2_buf_4"
load_ff    = 20

# Inputs that only the block's assertions read: the position stream's
# last flag (the last position holds the last pilot, and the estimate FIFO
# is empty there). test_mode reaches no logic here, since the block holds
# no SRAM, clock mux or reset mux.
[[allow]]
what   = "unread_input"
names  = ["pos_last", "test_mode"]
reason = "read only by the block's assertions, or by no logic of this level"

# Scan flops and chains are added by the flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement"

# Supply pins on the TopMetal1 straps, joined from TopMetal2 by the top
[power]
mode = "func"
