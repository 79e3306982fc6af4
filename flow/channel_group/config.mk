# Channel group partition

export DESIGN_NAME = channel_group
export DESIGN_NICKNAME = channel_group
MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

include $(dir $(DESIGN_CONFIG))../common.mk

# Sources
export VERILOG_FILES = $(PROJECT)/rtl/fft/fft_twiddles.sv \
                       $(sort $(wildcard $(PROJECT)/rtl/common/*.sv)) \
                       $(filter-out %/fft_twiddles.sv %/forward_fft.sv,$(sort $(wildcard $(PROJECT)/rtl/fft/*.sv))) \
                       $(sort $(wildcard $(PROJECT)/rtl/group/*.sv))
export SDC_FILE = $(PROJECT)/flow/constraints/channel_group_flow.sdc

# Synthesis
export SYNTH_HIERARCHICAL = 1

# Floorplan
# 179 rows of 1,588.8 um hold the scan netlist, its tie cells and the three SRAMs at 54%.
export DIE_AREA = 0 0 1600 684.18
export CORE_AREA = 4.8 3.78 1593.6 680.40
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/scripts/channel_group_macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT)/flow/scripts/read_registers.tcl
export IO_CONSTRAINTS = $(PROJECT)/flow/scripts/channel_group_pins.tcl
export PDN_TCL = $(PROJECT)/flow/scripts/channel_group_pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
# Slew is repaired 10% inside each limit: the SRAM data pins' long-life limit
# of 0.595 ns was missed by 7 ps on the extracted wires with no margin.
export SLEW_MARGIN = 10

# Scan chains
# The 3,404 flops of core_clk form 16 chains of about 213, in horizontal bands
# that start and end at the scan pins on the west edge.
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/scripts/scan_stitch.tcl
export SCAN_PLAN = clk:0:16:y
export SCAN_MAX_LENGTH = 250

# Clock tree
# The long-life views keep the kit's fanout limit of 8, which binds the tree's
# leaves as well.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/scripts/post_cts.tcl
export LEVEL_SDC = $(PROJECT)/flow/constraints/channel_group_flow.sdc
# Hold is repaired 0.20 ns inside the limit, since extraction took 0.13 ns
# from the global-route estimate at the fast corner.
export HOLD_SLACK_MARGIN = 0.20
export SETUP_SLACK_MARGIN = 0.05

# Routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# The antenna rounds after detailed routing run in antenna_rounds.tcl, which
# keeps the clock trunks at their full width (trunk_guard.tcl).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(PROJECT)/flow/scripts/antenna_rounds.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finish
# The IR estimate takes the kit's sheet and cut resistance from its LEF, since
# the platform's layer RC, a fit for signal wires, puts Metal1 at ten times it.
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/scripts/grid_resistance.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_FINAL_REPORT_TCL = $(PROJECT)/flow/scripts/final_reports.tcl

# ECO
export ECO_HOLD_MARGIN = 0.10
# Slew is repaired 20% inside each limit on the routed wires: sign-off's
# maximum-RC corner reads 1.12 times the capacitance that the flow extracts,
# and 10% left one SRAM mask pin of the partition and three pins of the top
# over their limits.
export ECO_SLEW_MARGIN = 20
# The slew repair's new nets are timed without wire, so its smallest buffers
# are left out: sg13g2_buf_1 wire buffers that it put in front of the
# partition's SRAM data pins drove routes 43% over their limit. So are the
# delay cells, which it then took as fanout buffers: two sg13g2_dlygate4sd3_1
# (0.86 and 0.88 ns) on the top's u_group0/cfg_ack path missed setup by
# 0.030 ns at the aged slow corner in flat timing (run channelizer_route_4).
# Hold repair, after it, still uses ECO_DELAY_CELL.
export ECO_REPAIR_DONT_USE = sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export ECO_DELAY_CELL = sg13g2_dlygate4sd1_1
export SCAN_PORT_BUFFER = sg13g2_buf_2
