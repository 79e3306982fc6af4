# Long-life views and physical flow

# Threads of each level's flow. The detailed router's result depends on its
# thread count; run channelizer_route_5 built the partition with eight and
# the top with eleven.
FLOW_CORES ?= 8
FLOW_CORES_channel_group ?= $(FLOW_CORES)
FLOW_CORES_channelizer ?= 11
# Sessions of the ECO's trunk clearance step at most: the released top
# cleared in its first, while the compact top left 78, 30, 15, 12, 3, 1 and 0
# shapes too close in its first seven and was clear in its eighth (run
# compact_route_2), before its clearance also blocked the track beside every
# trunk (trunk_bands.tcl).
TRUNK_CLEARANCE_SESSIONS ?= 8
# Each level's trunk clearance script first, then what else it reads, and
# the sessions that its ECO runs between eco_hold.tcl and the trunk
# clearance; an outline's file can set them (the compact top's do)
TRUNK_CLEARANCE_SCRIPTS_channel_group ?= $(ROOT)/flow/scripts/trunk_clearance.tcl
TRUNK_CLEARANCE_SCRIPTS_channelizer ?= $(ROOT)/flow/scripts/trunk_clearance.tcl
ECO_STEPS_channel_group ?=
ECO_STEPS_channelizer ?=
# Scripts that the ECO steps read, hashed with them
ECO_INPUTS_channel_group ?=
ECO_INPUTS_channelizer ?=
FLOW_WORK = $(OUTLINE_BUILD)/flow
FLOW_STAMPS = $(FLOW_WORK)/stamps
# The flow's own make runs one step at a time, also under make -j
FLOW_MAKE_BASE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(FLOW_WORK)
FLOW_MAKE = $(FLOW_MAKE_BASE) NUM_CORES=$(FLOW_CORES)
# A level's config for the outline, and the files that it reads in turn
level_config = $(ROOT)/flow/$(1)/$(OUTLINE_CONFIG)
level_configs = $(strip $(ROOT)/flow/$(1)/config.mk $(filter-out %/config.mk,$(call level_config,$(1))))
# A shell command that prints one of the flow's settings for a level, as the
# outline's config gives it; the level may be a shell variable ($$level)
flow_setting = $$($(FLOW_MAKE) DESIGN_CONFIG=$(ROOT)/flow/$(1)/$(OUTLINE_CONFIG) print-$(2) | sed -n 's/^$(2): //p')
# The flow's make for one level, with that level's threads and configuration
level_flow = $(FLOW_MAKE_BASE) NUM_CORES=$(FLOW_CORES_$(1)) DESIGN_CONFIG=$(call level_config,$(1))
LONGLIFE_STAMP = $(BUILD)/longlife/stamp.json
FLOW_LEVELS = channel_group channelizer
ABSTRACT = $(FLOW_WORK)/abstract/channel_group
# The top is built on the routed partition; ABSTRACT_STAGE=place gives early
# views from the placed one. Those views serve synthesis and placement only:
# the placed partition has no clock tree, so its views carry the unbuffered
# clock's latency (41.99 ns at slow_1p08V_125C_aged on the compact
# partition), and the top's tree balancing then fails (80 buffers ahead of
# axi_clk, still 29 ns short of core_clk, in a trial on the compact outline).
ABSTRACT_STAGE ?= eco
ABSTRACT_SOURCE = $(if $(filter place,$(ABSTRACT_STAGE)),3_place,6_final)
ABSTRACT_VARIANT = $(if $(filter eco,$(ABSTRACT_STAGE)),eco,base)
VIEW_CORNERS = slow_1p08V_125C_aged fast_1p32V_m40C typ_1p20V_25C slow_1p08V_125C fast_1p32V_m40C_aged
ABSTRACT_LIBS = $(foreach corner,$(VIEW_CORNERS),$(ABSTRACT)/channel_group_$(corner).lib)

# Long-life views
# The script itself skips the work while the hashes in its stamp still match.
longlife:
	cd $(ROOT) && python3 scripts/longlife.py --out $(BUILD)/longlife

$(LONGLIFE_STAMP): longlife

longlife-test:
	cd $(ROOT) && python3 tests/longlife_refusal.py

# Content stamps
# Each stamp is rewritten only when the hash of its inputs changes, so make's
# dates follow content. A level's config.mk is cut at its section headings so
# that a placement setting does not restart synthesis.
STAMP = $(ROOT)/flow/scripts/content_stamp.sh

CHANNEL_GROUP_RTL = $(wildcard $(ROOT)/rtl/common/*.sv $(ROOT)/rtl/fft/*.sv $(ROOT)/rtl/group/*.sv)
CHANNELIZER_RTL = $(CHANNEL_GROUP_RTL) $(wildcard $(ROOT)/rtl/top/*.sv)
# The floorplan step stores the global router's layer settings
# (fastroute.tcl) in the database, so they belong to the floorplan.
channelizer_CTS_SCRIPTS = $(ROOT)/flow/constraints/channelizer_cts.sdc $(ROOT)/flow/scripts/channelizer_pre_cts.tcl $(ROOT)/flow/scripts/channelizer_post_cts.tcl \
                          $(ROOT)/flow/scripts/channelizer_sram_clocks.tcl
ROUTE_SCRIPTS = $(ROOT)/flow/scripts/antenna_rounds.tcl $(ROOT)/flow/scripts/trunk_guard.tcl $(ROOT)/flow/scripts/antenna_margin.tcl
channelizer_ROUTE_SCRIPTS = $(ROOT)/flow/scripts/channelizer_boundary_diodes.tcl
channelizer_FLOOR_SCRIPTS = $(ROOT)/flow/scripts/channelizer_layer_rc.tcl
channelizer_FINISH_INPUTS = $(FLOW_WORK)/results/ihp-sg13g2/channel_group/eco/6_final.gds
# The partition's GDS exists only once its ECO stage has run
channelizer_FINISH_DEPS = $(FLOW_STAMPS)/channel_group.eco
FLOOR_SCRIPTS = $(ROOT)/flow/scripts/make_tracks.tcl $(ROOT)/flow/scripts/fastroute.tcl \
                $(ROOT)/flow/scripts/scan_replace.tcl $(ROOT)/flow/scripts/read_registers.tcl

define level_rules
$(FLOW_STAMPS)/$(1).synth.hash: FORCE $(LONGLIFE_STAMP) $(3)
	@$(STAMP) $$@ "$(call level_configs,$(1))" "" Floorplan \
	  $(2) $(ROOT)/flow/constraints/$(1).sdc $(ROOT)/flow/constraints/$(1)_flow.sdc $(ROOT)/flow/common.mk $(LONGLIFE_STAMP) \
	  $(if $(3),$(ABSTRACT)/channel_group.lef)

$(FLOW_STAMPS)/$(1).floorplan.hash: FORCE
	@$(STAMP) $$@ "$(call level_configs,$(1))" Floorplan Placement \
	  $(FLOOR_SCRIPTS) $($(1)_FLOOR_SCRIPTS) \
	  $(wildcard $(addprefix $(ROOT)/flow/scripts/$(1)_,macros.tcl pdn.tcl pins.tcl outline.tcl registers.tcl tapcell.tcl)) \
	  $(OUTLINE_SCRIPTS_$(1))

$(FLOW_STAMPS)/$(1).place.hash: FORCE $(3)
	@$(STAMP) $$@ "$(call level_configs,$(1))" Placement "Clock tree" $(ROOT)/flow/scripts/report_placed.tcl $(ROOT)/flow/scripts/scan_stitch.tcl \
	  $(ROOT)/flow/scripts/scan_port_buffers.tcl \
	  $(if $(3),$(ABSTRACT_LIBS))

$(FLOW_STAMPS)/$(1).synth: $(FLOW_STAMPS)/$(1).synth.hash
	$(call level_flow,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	$(call level_flow,$(1)) do-synth-report
	touch $$@

$(FLOW_STAMPS)/$(1).floorplan: $(FLOW_STAMPS)/$(1).synth $(FLOW_STAMPS)/$(1).floorplan.hash
	$(call level_flow,$(1)) do-floorplan
	touch $$@

$(FLOW_STAMPS)/$(1).place: $(FLOW_STAMPS)/$(1).floorplan $(FLOW_STAMPS)/$(1).place.hash
	$(call level_flow,$(1)) do-place
	$(call level_flow,$(1)) RUN_SCRIPT=$(ROOT)/flow/scripts/report_placed.tcl \
	  RUN_LOG_NAME_STEM=3_place_timing run
	touch $$@

$(FLOW_STAMPS)/$(1).cts.hash: FORCE
	@$(STAMP) $$@ "$(call level_configs,$(1))" "Clock tree" Routing \
	  $(ROOT)/flow/scripts/post_cts.tcl $(ROOT)/flow/constraints/$(1).sdc $(ROOT)/flow/constraints/$(1)_flow.sdc \
	  $($(1)_CTS_SCRIPTS) $(OUTLINE_CTS_SCRIPTS_$(1))

$(FLOW_STAMPS)/$(1).route.hash: FORCE
	@$(STAMP) $$@ "$(call level_configs,$(1))" Routing Finish $(ROUTE_SCRIPTS) $($(1)_ROUTE_SCRIPTS)

$(FLOW_STAMPS)/$(1).finish.hash: FORCE $($(1)_FINISH_DEPS)
	@$(STAMP) $$@ "$(call level_configs,$(1))" Finish ECO $(ROOT)/flow/scripts/final_reports.tcl $(ROOT)/flow/scripts/trunk_guard.tcl \
	  $(ROOT)/flow/scripts/grid_resistance.tcl $($(1)_FINISH_INPUTS)

$(FLOW_STAMPS)/$(1).eco.hash: FORCE
	@$(STAMP) $$@ "$(call level_configs,$(1))" ECO "" $(ROOT)/flow/scripts/eco_hold.tcl $(ROOT)/flow/scripts/trunk_guard.tcl \
	  $(ROOT)/flow/scripts/grid_resistance.tcl \
	  $(TRUNK_CLEARANCE_SCRIPTS_$(1)) \
	  $(ROOT)/flow/scripts/scan_port_buffers.tcl $(ROOT)/flow/scripts/antenna_margin.tcl \
	  $(ROOT)/flow/scripts/scaled_spef.tcl $(ECO_STEPS_$(1)) $(ECO_INPUTS_$(1))

$(FLOW_STAMPS)/$(1).cts: $(FLOW_STAMPS)/$(1).place $(FLOW_STAMPS)/$(1).cts.hash
	$(call level_flow,$(1)) do-cts
	touch $$@

$(FLOW_STAMPS)/$(1).grt: $(FLOW_STAMPS)/$(1).cts $(FLOW_STAMPS)/$(1).route.hash
	$(call level_flow,$(1)) do-5_1_grt
	touch $$@

$(FLOW_STAMPS)/$(1).route: $(FLOW_STAMPS)/$(1).grt
	$(call level_flow,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

$(FLOW_STAMPS)/$(1).finish: $(FLOW_STAMPS)/$(1).route $(FLOW_STAMPS)/$(1).finish.hash
	$(call level_flow,$(1)) do-finish
	$(call level_flow,$(1)) do-gds
	touch $$@

# The ECO works on a copy of the routed database in the eco variant, whose
# own final report and GDS are the level's results. The trunk clearance step
# runs in sessions until one finds nothing too close to a trunk, at most
# TRUNK_CLEARANCE_SESSIONS of them (set above).
$(FLOW_STAMPS)/$(1).eco: $(FLOW_STAMPS)/$(1).finish $(FLOW_STAMPS)/$(1).eco.hash
	mkdir -p $(FLOW_WORK)/results/ihp-sg13g2/$(1)/eco
	cp $(FLOW_WORK)/results/ihp-sg13g2/$(1)/base/6_final.{odb,sdc,spef} $(FLOW_WORK)/results/ihp-sg13g2/$(1)/eco/
	rm -f $(FLOW_WORK)/results/ihp-sg13g2/$(1)/eco/trunk_clearance_stretches.txt
	$(call level_flow,$(1)) FLOW_VARIANT=eco RUN_SCRIPT=$(ROOT)/flow/scripts/eco_hold.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_hold run
	for step in $(ECO_STEPS_$(1)); do \
	  $(call level_flow,$(1)) FLOW_VARIANT=eco RUN_SCRIPT=$$$$step RUN_LOG_NAME_STEM=6_0_$$$$(basename $$$$step .tcl) run || exit 1; \
	done
	for round in $$$$(seq 1 $(TRUNK_CLEARANCE_SESSIONS)); do \
	  $(call level_flow,$(1)) FLOW_VARIANT=eco RUN_SCRIPT=$(firstword $(TRUNK_CLEARANCE_SCRIPTS_$(1))) \
	    RUN_LOG_NAME_STEM=6_0_trunk_clearance_$$$$round run || exit 1; \
	  if grep -q '^trunk_clearance: clear' $(FLOW_WORK)/logs/ihp-sg13g2/$(1)/eco/6_0_trunk_clearance_$$$$round.log; then break; fi; \
	  if [ $$$$round -eq $(TRUNK_CLEARANCE_SESSIONS) ]; then echo "trunk_clearance: nets still too close to a trunk after $(TRUNK_CLEARANCE_SESSIONS) sessions"; exit 1; fi; \
	done
	$(call level_flow,$(1)) FLOW_VARIANT=eco do-6_report
	$(call level_flow,$(1)) FLOW_VARIANT=eco do-gds
	touch $$@

synth-$(1): $(LONGLIFE_STAMP) $(FLOW_STAMPS)/$(1).synth
floorplan-$(1): $(LONGLIFE_STAMP) $(FLOW_STAMPS)/$(1).floorplan
place-$(1): $(LONGLIFE_STAMP) $(FLOW_STAMPS)/$(1).place
cts-$(1): $(LONGLIFE_STAMP) $(FLOW_STAMPS)/$(1).cts
grt-$(1): $(LONGLIFE_STAMP) $(FLOW_STAMPS)/$(1).grt
route-$(1): $(LONGLIFE_STAMP) $(FLOW_STAMPS)/$(1).route
finish-$(1): $(LONGLIFE_STAMP) $(FLOW_STAMPS)/$(1).finish
eco-$(1): $(LONGLIFE_STAMP) $(FLOW_STAMPS)/$(1).eco

HELP_TARGETS += synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) finish-$(1) eco-$(1)
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) finish-$(1) eco-$(1)
endef

$(eval $(call level_rules,channel_group,$(CHANNEL_GROUP_RTL),))
$(eval $(call level_rules,channelizer,$(CHANNELIZER_RTL),$(ABSTRACT)/stamp))

# Partition views for the top
# Each corner's Liberty is written in a session of its own, because with
# several corners loaded every view gets the slow clock-to-output.
# Each corner reads the capacitance of sign-off's RC corner for it.
$(ABSTRACT)/stamp: $(FLOW_STAMPS)/channel_group.$(ABSTRACT_STAGE) $(VIEW_SCRIPT) $(ROOT)/flow/scripts/view_constraints.tcl \
                   $(ROOT)/flow/scripts/pin_antenna.tcl $(ROOT)/flow/scripts/scaled_spef.tcl $(ROOT)/signoff/channel_group.limits.toml \
                   $(ROOT)/flow/constraints/channel_group.sdc $(TRANSITIONS_TABLE)
	@mkdir -p $(ABSTRACT)
	for corner in $(VIEW_CORNERS); do \
	  rc=$$(python3 -c 'import sys, tomllib; print(next(corner["rc"] for corner in tomllib.load(open(sys.argv[1], "rb"))["corner"] if corner["name"] == sys.argv[2]))' \
	       $(ROOT)/signoff/channel_group.limits.toml $$corner) || exit 1; \
	  $(call level_flow,channel_group) RUN_SCRIPT=$(VIEW_SCRIPT) \
	    FLOW_VARIANT=$(ABSTRACT_VARIANT) RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner VIEW_RC=$$rc VIEW_SOURCE=$(ABSTRACT_SOURCE) \
	    VIEW_DIR=$(ABSTRACT) run || exit 1; \
	done
	touch $@

abstract-channel_group: $(ABSTRACT)/stamp

# Floorplan and scan check
# Each level's placed database is held to the targets with the top routing
# layer that its own config gives the flow.
check-floorplan: $(FLOW_STAMPS)/channel_group.place $(FLOW_STAMPS)/channelizer.place
	@status=0; \
	for level in $(FLOW_LEVELS); do \
	  layer=$(call flow_setting,$$level,MAX_ROUTING_LAYER); \
	  CHECK_LEVEL=$$level CHECK_OUTLINE=$(DIE_OUTLINE) CHECK_DB=$(FLOW_WORK)/results/ihp-sg13g2/$$level/base/3_place.odb \
	    CHECK_MAX_ROUTING_LAYER=$$layer openroad -exit -no_init -no_splash $(ROOT)/scripts/check_floorplan.tcl || status=1; \
	done; \
	exit $$status

check-floorplan-test:
	cd $(ROOT) && CHECK_OUTLINE=$(DIE_OUTLINE) CHECK_RESULTS=$(FLOW_WORK)/results/ihp-sg13g2 \
	  CHECK_WORK=$(OUTLINE_BUILD)/check_floorplan_test tests/check_floorplan_fails.sh

HELP_TARGETS += longlife longlife-test abstract-channel_group check-floorplan check-floorplan-test

FORCE:

.PHONY: longlife longlife-test abstract-channel_group check-floorplan check-floorplan-test FORCE
