# Released outline, 4,091.04 x 2,921.94 um

OUTLINE_BUILD = $(BUILD)
OUTLINE_CONFIG = config.mk
OUTLINE_SCRIPTS_channelizer =
OUTLINE_CTS_SCRIPTS_channelizer =
VIEW_SCRIPT = $(ROOT)/flow/scripts/write_views.tcl
# The top's ECO gives every partition as many clock balancing buffers as the
# one with the most, and a buffer of its own to each register clock pin over
# sign-off's clock slew limit, in two sessions after eco_hold.tcl
ECO_STEPS_channelizer = $(ROOT)/flow/scripts/eco_clock_slew.tcl $(ROOT)/flow/scripts/eco_clock_buffers.tcl
ECO_INPUTS_channelizer = $(ROOT)/flow/scripts/eco_reroute.tcl
TRANSITIONS_TABLE = $(ROOT)/flow/constraints/channel_group_transitions.tcl

# Monitor keep-out and a box 300 um south of it, x0 y0 x1 y1 in um
HANDOVER_KEEPOUT = 1356.86 1678.16 1506.86 1828.16
HANDOVER_KEEPOUT_TEST = 1356.86 1378.16 1506.86 1528.16
INTEGRATION_NOTES = $(ROOT)/doc/integration.rst
