kind = "block"
kit = "ihp-sg13g2"
cells = 38000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 1.2
max_delay_ns = 8.5106

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.5106
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 17.0212
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["dig_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["core_clk", "axi_clk", "dig_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["dig_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["m_axis*"]
modes = ["func"]
output_ns = [0.0, 3.8]
load_ff = 15

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 15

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

[[goal]]
figure = "bench_block_cycles"
max = 256

[[goal]]
figure = "bench_lost_samples"
max = 0

# Outline at RTL freeze: four 54% partitions stacked with 35 um channels, 1.4:1, 4,091.04 x 2,921.94 um
[[goal]]
figure = "die_area_um2"
max = 11953800
