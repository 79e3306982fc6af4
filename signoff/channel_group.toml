include = ["signoff/channel_group.limits.toml", "signoff/outline/channel_group-$outline.toml"]
name = "channel_group-$outline"
design = "designs/channel_group.json"

# Outline
# -D outline=compact signs off the compact outline under its own name, from
# its own build folder, which its outline file names.
[vars]
outline = "release"

[files]
synth = "$flow_work/results/ihp-sg13g2/channel_group/base/1_2_yosys.v"
odb = "$flow_work/results/ihp-sg13g2/channel_group/eco/6_final.odb"
gds = "$flow_work/results/ihp-sg13g2/channel_group/eco/6_final.gds"

# Scan chains
# The RTL has the scan ports, with scan_out tied low; the flow stitches the
# chains after global placement.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

# Corners and macro views come from the long-life set-up in build/longlife.
[[corner]]
name = "typ_1p20V_25C"
lib = "build/longlife/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "slow_1p08V_125C"
lib = "build/longlife/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "slow_1p08V_125C_aged"
lib = "build/longlife/lib/sg13g2_stdcell_slow_1p08V_125C_aged.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/longlife/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[corner]]
name = "fast_1p32V_m40C_aged"
lib = "build/longlife/lib/sg13g2_stdcell_fast_1p32V_m40C_aged.lib"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
[macro.lib]
typ_1p20V_25C = "build/longlife/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib"
slow_1p08V_125C = "build/longlife/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
slow_1p08V_125C_aged = "build/longlife/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C_aged.lib"
fast_1p32V_m40C = "build/longlife/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m40C.lib"
fast_1p32V_m40C_aged = "build/longlife/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m40C_aged.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
[macro.lib]
typ_1p20V_25C = "build/longlife/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib"
slow_1p08V_125C = "build/longlife/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib"
slow_1p08V_125C_aged = "build/longlife/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C_aged.lib"
fast_1p32V_m40C = "build/longlife/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m40C.lib"
fast_1p32V_m40C_aged = "build/longlife/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m40C_aged.lib"

# Register bus bits without a function
# No partition register has bits 31:17, and no writable field lies above
# bit 15, as the interface specification's register map gives.
[[allow]]
what = "constant_output"
names = ["cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]",
         "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]",
         "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "partition registers read 0 in bits 31:17"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]",
         "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]",
         "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]",
         "cfg_wdata[31]"]
reason = "no partition register has a writable bit above 15"

# The partition's reset comes through the top's reset register, which the
# top bypasses in scan mode, so the partition itself does not read scan_mode.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the reset bypass for scan sits at the top"

# The top's overlap buffer is in the bench only, so it needs its model alone.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# The workload ends with blocks sent at 100 MHz to measure the FFT's block
# time, so its activity is taken only up to that point.
[power]
workload = "test=workload"
to_ns = "burst_start_ns"

[[mode]]
name = "func"
sdc = ["flow/constraints/channel_group.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/channel_group_shift.sdc"]

# Partition port budgets
# The top spends the rest of each cycle between its hub, request and reset
# registers and these pins, and between the stream pins and its own east edge.
[[timing.port]]
name = ["bin_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_hold", "group_id*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 15

[[timing.port]]
name = ["m_axis*"]
modes = ["func"]
output_ns = [0.0, 4.2]
load_ff = 15

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "sg13g2_buf_4"
