include = ["signoff/channelizer.limits.toml", "signoff/outline/channelizer-$outline.toml"]
name = "channelizer-$outline"
design = "designs/channelizer.json"
patience = 3

# axi_clk is clk divided by two at the chip, so the two are timed together.
related_clocks = [["core_clk", "axi_clk"]]

# Outline
# -D outline=compact signs off the compact outline under its own name, from
# its own build folder, which its outline file names.
[vars]
outline = "release"

[files]
synth = "$flow_work/results/ihp-sg13g2/channelizer/base/1_2_yosys.v"
odb = "$flow_work/results/ihp-sg13g2/channelizer/eco/6_final.odb"
gds = "$flow_work/results/ihp-sg13g2/channelizer/eco/6_final.gds"

# Scan chains
# The RTL has the scan ports, with the top's own scan_out tied low and the
# partitions' chains passed through; the flow stitches the top's own chains
# after global placement.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched after global placement"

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
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
[macro.lib]
typ_1p20V_25C = "build/longlife/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
slow_1p08V_125C = "build/longlife/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
slow_1p08V_125C_aged = "build/longlife/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C_aged.lib"
fast_1p32V_m40C = "build/longlife/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m40C.lib"
fast_1p32V_m40C_aged = "build/longlife/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m40C_aged.lib"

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

# Core reset port
# The chip drives rst_n from a register on clk; half a period is left to it,
# and the two-flop synchronizer behind the pin takes it either way.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 4.2553]
driver = "sg13g2_buf_4"

# Hardened partition
# Its abstract and timing views are written from the routed partition, one
# corner a session. Its report is the partition's run on the same outline.
[[macro]]
name = "channel_group"
lef = "$flow_work/abstract/channel_group/channel_group.lef"
gds = "$flow_work/results/ihp-sg13g2/channel_group/eco/6_final.gds"
report = "build/signoff/channel_group-$outline/report.json"
[macro.lib]
typ_1p20V_25C = "$flow_work/abstract/channel_group/channel_group_typ_1p20V_25C.lib"
slow_1p08V_125C = "$flow_work/abstract/channel_group/channel_group_slow_1p08V_125C.lib"
slow_1p08V_125C_aged = "$flow_work/abstract/channel_group/channel_group_slow_1p08V_125C_aged.lib"
fast_1p32V_m40C = "$flow_work/abstract/channel_group/channel_group_fast_1p32V_m40C.lib"
fast_1p32V_m40C_aged = "$flow_work/abstract/channel_group/channel_group_fast_1p32V_m40C_aged.lib"

# The kit's extra DRC rules are left out, as a release run leaves them out
# for a design of over 10,000 cells: on the routed top, two of their decks had
# run for 3.6 hours each without ending. The main rules run in full.
[decks]
extra_rules = false

# The workload ends with blocks sent at 100 MHz to measure the FFT's block
# time, so its activity is taken only up to that point.
[power]
workload = "test=workload"
to_ns = "burst_start_ns"

[[mode]]
name = "func"
sdc = ["flow/constraints/channelizer.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/channelizer_shift.sdc"]

# Digitizer crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.drop_gray", "u_sample_fifo.read_gray", "u_sample_fifo.write_count[4]", "u_sample_fifo.write_gray"]
reason = "the FIFO's Gray pointers and the Gray drop count cross through bit synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.core_alive", "u_sample_fifo.dig_alive"]
reason = "each side's alive flag crosses through a two-flop synchronizer, whose output clears the pointers synchronously"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.storage"]
to = ["u_sample_fifo.out_data"]
reason = "a FIFO word is read only after the synchronized write pointer has passed it"

# The partitions' read data bits 31:17 are constant 0 in the layout, so their
# views give them no clock.
[[crossing]]
scheme = "static"
from = ["u_group*.cfg_rdata[17]", "u_group*.cfg_rdata[18]",
        "u_group*.cfg_rdata[19]", "u_group*.cfg_rdata[20]",
        "u_group*.cfg_rdata[21]", "u_group*.cfg_rdata[22]",
        "u_group*.cfg_rdata[23]", "u_group*.cfg_rdata[24]",
        "u_group*.cfg_rdata[25]", "u_group*.cfg_rdata[26]",
        "u_group*.cfg_rdata[27]", "u_group*.cfg_rdata[28]",
        "u_group*.cfg_rdata[29]", "u_group*.cfg_rdata[30]",
        "u_group*.cfg_rdata[31]"]
to = ["u_axi_slave.s_axi_rdata"]
reason = "partition read data bits 31:17 are tied to 0"

# Byte offsets
# Every register is a whole 32-bit word at a word address, so the AXI4-Lite
# address bits 1:0 are not read, as the interface specification's map gives.
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are whole words at word addresses"
