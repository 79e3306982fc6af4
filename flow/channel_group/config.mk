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
export SDC_FILE = $(PROJECT)/flow/constraints/channel_group.sdc

# Synthesis
export SYNTH_HIERARCHICAL = 1

# Floorplan
# 179 rows of 1,588.8 um hold the scan netlist, its tie cells and the three SRAMs at 54%.
export DIE_AREA = 0 0 1600 684.18
export CORE_AREA = 4.8 3.78 1593.6 680.40
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/scripts/channel_group_macros.tcl
export IO_CONSTRAINTS = $(PROJECT)/flow/scripts/channel_group_pins.tcl
export PDN_TCL = $(PROJECT)/flow/scripts/channel_group_pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
