# Compact outline, 3,392.64 x 2,422.98 um

OUTLINE_BUILD = $(BUILD)/compact
OUTLINE_CONFIG = compact.mk
OUTLINE_SCRIPTS_channelizer = $(ROOT)/flow/scripts/compact/channelizer_macros.tcl $(ROOT)/flow/scripts/compact/channelizer_pins.tcl
OUTLINE_CTS_SCRIPTS_channelizer = $(ROOT)/flow/scripts/compact/channelizer_post_cts.tcl $(ROOT)/flow/scripts/clock_sides.tcl
VIEW_SCRIPT = $(ROOT)/flow/scripts/compact/write_views.tcl
# The top's ECO finds the load pins still over their slew limit after
# eco_hold.tcl and upsizes their drivers, in two sessions, and its trunk
# clearance blocks the track beside every trunk wire; its clock tree hook
# moves tree buffers across an SRAM to their connections' side first (see
# the physical design's compact section)
ECO_STEPS_channelizer = $(ROOT)/flow/scripts/eco_load_slew.tcl $(ROOT)/flow/scripts/eco_load_slew_fix.tcl
ECO_INPUTS_channelizer = $(ROOT)/flow/scripts/eco_reroute.tcl
TRUNK_CLEARANCE_SCRIPTS_channelizer = $(ROOT)/flow/scripts/compact/trunk_clearance.tcl $(ROOT)/flow/scripts/trunk_bands.tcl
TRANSITIONS_TABLE = $(ROOT)/flow/constraints/compact/channel_group_transitions.tcl

# Monitor keep-out and a box 300 um south of it, x0 y0 x1 y1 in um
HANDOVER_KEEPOUT = 1112.42 1378.79 1262.42 1528.79
HANDOVER_KEEPOUT_TEST = 1112.42 1078.79 1262.42 1228.79
INTEGRATION_NOTES = $(ROOT)/doc/integration_compact.rst
