kind = "block"
kit = "ihp-sg13g2"
cells = 27000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.2
max_delay_ns = 8.5106

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.5106
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "slow_1p08V_125C_aged"
role = "slow"
rc = "max"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[corner]]
name = "fast_1p32V_m40C_aged"
role = "fast"
rc = "min"

# Outline at RTL freeze: the strip at 54% utilization, 1,600.00 x 684.18 um
[[goal]]
figure = "die_area_um2"
max = 1094700
