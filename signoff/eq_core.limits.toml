# eq_core partition: sign-off limits from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Twice the planned standard cells of this level
cells = 22000

[limits]
# Static drop budget of this level; the chip holds the other 2% of 3%
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"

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

# Clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 11.764
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.35]
