# Channelizer top, compact outline

include $(dir $(DESIGN_CONFIG))config.mk

# Floorplan
# The outline script derives the die from the compact partition's abstract,
# which this outline's build folder holds.
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/scripts/compact/channelizer_macros.tcl
export IO_CONSTRAINTS = $(PROJECT)/flow/scripts/compact/channelizer_pins.tcl

# Placement
# The top's own cells and SRAMs fill about 32% of the 1,400 um column west of
# the partitions, twice the released density, so routability drives the
# placement too.
export GPL_ROUTABILITY_DRIVEN = 1
