# Shared flow settings

export PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export LONGLIFE_LIB = $(PROJECT)/build/longlife/lib
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM = ihp-sg13g2

# Long-life corners
# Setup is repaired at the aged slow corner and hold at the fresh fast corner,
# which is the fastest of the four that sign-off judges for hold.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LONGLIFE_LIB)/sg13g2_stdcell_slow_1p08V_125C_aged.lib \
                        $(foreach macro,$(MACROS),$(LONGLIFE_LIB)/$(macro)_slow_1p08V_125C_aged.lib) \
                        $(BLOCK_SLOW_VIEWS)
export FAST_LIB_FILES = $(LONGLIFE_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(MACROS),$(LONGLIFE_LIB)/$(macro)_fast_1p32V_m40C.lib) \
                        $(BLOCK_FAST_VIEWS)
export TYP_LIB_FILES = $(LONGLIFE_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(MACROS),$(LONGLIFE_LIB)/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# SRAM layout views
export ADDITIONAL_LEFS += $(foreach macro,$(sort $(MACROS)),$(SRAM_VIEWS)/lef/$(macro).lef)
export ADDITIONAL_GDS += $(foreach macro,$(sort $(MACROS)),$(SRAM_VIEWS)/gds/$(macro).gds)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan and routing layers
export MAKE_TRACKS = $(PROJECT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT)/flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Scan flops before the grid
# OpenROAD's scan_replace crashes on IHP once the grid exists, so the swap
# runs right after the floorplan.
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scripts/scan_replace.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
