# Continuous integration

CI_OUT = $(OUTLINE_BUILD)/ci
CI_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/channel_group/base
CI_GATE = $(FLOW_MAKE) DESIGN_CONFIG=$(call level_config,channel_group) \
	RUN_SCRIPT=$(ROOT)/flow/scripts/ci_checks.tcl CHECK_STAGE=3_3_place_gp

# Check the placed partition against its constraints
# The log is read too, because a constraint that matches nothing only warns.
define placement_gate
	@mkdir -p $(CI_OUT)
	$(CI_GATE) RUN_LOG_NAME_STEM=ci_checks_$(1) CHECK_SDC=$(2) run > $(CI_OUT)/gate_$(1).log 2>&1; \
	status=$$?; \
	warnings=$$(sed -n '/^check: reading/,/^check: check_setup/p' $(CI_OUT)/gate_$(1).log | grep -c 'WARNING STA'); \
	grep -E '^check:|WARNING STA' $(CI_OUT)/gate_$(1).log; \
	if [ $$status -ne 0 ] || [ $$warnings -ne 0 ]; then echo "gate $(1): FAIL"; exit 1; fi; \
	echo "gate $(1): PASS"
endef

ci-gate: place-channel_group
	$(call placement_gate,committed,$(ROOT)/flow/constraints/channel_group.sdc)

# Show that the gate fails on faulty constraints
ci-gate-faults: place-channel_group
	@for fault in unmatched unconstrained; do \
	  if $(MAKE) --no-print-directory ci-gate-one CI_FAULT=$$fault > $(CI_OUT)/fault_$$fault.txt 2>&1; then \
	    echo "gate fault $$fault: not caught"; exit 1; \
	  else \
	    echo "gate fault $$fault: caught"; \
	  fi; \
	done

ci-gate-one:
	$(call placement_gate,$(CI_FAULT),$(ROOT)/tests/cases/ci_checks/$(CI_FAULT).sdc)

# Floorplan and scan targets on the placed partition
# The top is not placed in CI, so its outline and keep-out are checked by
# make check-floorplan-test on a full build only. The top routing layer is
# the one that the partition's flow configuration gives.
CI_FLOORPLAN = CHECK_LEVEL=channel_group CHECK_OUTLINE=$(DIE_OUTLINE) \
	CHECK_MAX_ROUTING_LAYER=$(call flow_setting,channel_group,MAX_ROUTING_LAYER) \
	openroad -exit -no_init -no_splash $(ROOT)/scripts/check_floorplan.tcl

ci-floorplan: place-channel_group
	@mkdir -p $(CI_OUT)
	CHECK_DB=$(CI_RESULTS)/3_place.odb $(CI_FLOORPLAN) > $(CI_OUT)/floorplan.log 2>&1 || { cat $(CI_OUT)/floorplan.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(CI_OUT)/floorplan.log
	SOURCE_DB=$(CI_RESULTS)/3_place.odb TARGET_DB=$(CI_OUT)/turn_bank.odb openroad -exit -no_init -no_splash $(ROOT)/tests/cases/check_floorplan/turn_bank.tcl > $(CI_OUT)/turn_bank.log 2>&1
	@if CHECK_DB=$(CI_OUT)/turn_bank.odb $(CI_FLOORPLAN) > $(CI_OUT)/floorplan_fault.log 2>&1; then \
	  echo "floorplan fault turn_bank: not caught"; exit 1; \
	fi; \
	grep -m1 '^FAIL bank orientation' $(CI_OUT)/floorplan_fault.log && echo "floorplan fault turn_bank: caught"
	@if $(MAKE) --no-print-directory ci-floorplan-one MAX_ROUTING_LAYER=TopMetal1 > $(CI_OUT)/floorplan_layer.log 2>&1; then \
	  echo "floorplan fault TopMetal1: not caught"; exit 1; \
	fi; \
	grep -m1 '^FAIL routing_layers' $(CI_OUT)/floorplan_layer.log && echo "floorplan fault TopMetal1: caught"

# Check the placed partition once, with the flow's settings as make is given them
ci-floorplan-one:
	CHECK_DB=$(CI_RESULTS)/3_place.odb $(CI_FLOORPLAN)

# The compact outline's partition is placed and held to its own targets too,
# in its own build folder
ci-floorplan-compact:
	$(MAKE) --no-print-directory DIE_OUTLINE=compact ci-floorplan

# Sign-off groups that need only the sources
ci-function:
	cd $(ROOT) && signoff run signoff/channel_group.toml -D outline=$(DIE_OUTLINE) --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out $(CI_OUT)/signoff_channel_group
	cd $(ROOT) && signoff run signoff/channelizer.toml -D outline=$(DIE_OUTLINE) --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out $(CI_OUT)/signoff_channelizer

# Early constraint checks on every level
ci-early: place-channel_group synth-channelizer
	cd $(ROOT) && signoff run signoff/channel_group.toml -D outline=$(DIE_OUTLINE) --early $(CI_RESULTS)/3_place.odb -j $(NUM_THREADS) --out $(CI_OUT)/early_channel_group
	cd $(ROOT) && signoff run signoff/channelizer.toml -D outline=$(DIE_OUTLINE) --early $(FLOW_WORK)/results/ihp-sg13g2/channelizer/base/1_2_yosys.v -j $(NUM_THREADS) --out $(CI_OUT)/early_channelizer

ci: model-test cases longlife longlife-test handover-note-test view-transitions-test ci-function reset-x-rtl reset-x-test drop-reset drop-reset-test port-tests port-tests-faults ci-gate ci-gate-faults ci-floorplan ci-floorplan-compact ci-early
	@echo "ci: every step passed"

HELP_TARGETS += ci ci-gate ci-gate-faults ci-floorplan ci-floorplan-compact ci-function ci-early
.PHONY: ci ci-gate ci-gate-faults ci-gate-one ci-floorplan ci-floorplan-one ci-floorplan-compact ci-function ci-early
