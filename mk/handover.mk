# Hand-over to chip integration
# Collects both levels' GDS, abstract LEF, netlists, timing views, SPEF and
# SDC, the long-life set-up script, the integration notes and the one-page
# note of fresh and aged slack and grid current density into build/handover
# (build/compact/handover for the compact outline), with a SHA-256 manifest. It reads the flow's final results and both
# sign-off runs under SIGNOFF_OUT, and the project's own checks' flat timing
# table and current-density logs: run it after make signoff.
HANDOVER_OUT = $(OUTLINE_BUILD)/handover
HANDOVER_JOBS ?= 2
HANDOVER_TIMEOUT ?= 3600
HANDOVER_VIEWS = $(foreach corner,$(CHECKS_CORNERS),$(HANDOVER_OUT)/channelizer/lib/channelizer_$(corner).lib)
HANDOVER_SDCS = $(foreach level,$(FLOW_LEVELS),$(foreach mode,$(CHECKS_MODES),$(HANDOVER_OUT)/$(level)/sdc/$(level)_$(mode).sdc))

# Extraction corner of each sign-off corner, as corner:rc
corner_rc = $(shell python3 -c 'import sys, tomllib; print(" ".join(corner["name"] + ":" + corner["rc"] for corner in tomllib.load(open(sys.argv[1], "rb"))["corner"]))' $(ROOT)/signoff/$(1).limits.toml)
HANDOVER_RC_channel_group := $(call corner_rc,channel_group)
HANDOVER_RC_channelizer := $(call corner_rc,channelizer)
rc_of = $(word 2,$(subst :, ,$(filter $(2):%,$(HANDOVER_RC_$(1)))))

# One corner's view of the whole channelizer, from the flat design
$(HANDOVER_OUT)/channelizer/lib/channelizer_%.lib:
	@mkdir -p $(HANDOVER_OUT)/logs
	@echo "top_views: $* started"
	@cd $(ROOT) && FLAT_MODE=func FLAT_CORNER=$* FLAT_LIBERTY_DIR=$(BUILD)/longlife/lib \
	  FLAT_TOP_NETLIST=$(call signoff_dir,channelizer)/layout/final.v FLAT_TOP_SPEF=$(call signoff_dir,channelizer)/parasitics/$*.spef \
	  FLAT_GROUP_NETLIST=$(call signoff_dir,channel_group)/layout/final.v FLAT_GROUP_SPEF=$(call signoff_dir,channel_group)/parasitics/$*.spef \
	  VIEW_DIR=$(HANDOVER_OUT)/channelizer/lib timeout $(HANDOVER_TIMEOUT) sta -threads 1 -no_init -no_splash -exit \
	  $(ROOT)/scripts/top_views.tcl > $(HANDOVER_OUT)/logs/top_views_$*.log 2>&1 || \
	  { tail -5 $(HANDOVER_OUT)/logs/top_views_$*.log; echo "top_views: $* failed"; exit 1; }
	@grep -e 'inputs driven at' -e 'input_constraints' $(HANDOVER_OUT)/logs/top_views_$*.log
	@tail -1 $(HANDOVER_OUT)/logs/top_views_$*.log

# One level's constraints in one mode, with the port budgets resolved
define handover_sdc_rule
$(HANDOVER_OUT)/$(1)/sdc/$(1)_$(2).sdc:
	@mkdir -p $(HANDOVER_OUT)/logs $$(@D)
	@echo "handover_sdc: $(1) $(2) started"
	@cd $(ROOT) && SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_CORNERS='$(CHECKS_CORNERS)' SDC_DB=$(call signoff_dir,$(1))/layout/final.odb \
	  SDC_SPEF_DIR=$(call signoff_dir,$(1))/parasitics SDC_LIBERTY_DIR=$(BUILD)/longlife/lib SDC_VIEW_DIR=$(ABSTRACT) SDC_OUT=$$@ \
	  timeout $(HANDOVER_TIMEOUT) openroad -threads 1 -no_init -no_splash -exit $(ROOT)/scripts/handover_sdc.tcl \
	  > $(HANDOVER_OUT)/logs/handover_sdc_$(1)_$(2).log 2>&1 || \
	  { tail -5 $(HANDOVER_OUT)/logs/handover_sdc_$(1)_$(2).log; echo "handover_sdc: $(1) $(2) failed"; exit 1; }
	@tail -1 $(HANDOVER_OUT)/logs/handover_sdc_$(1)_$(2).log
endef
$(foreach level,$(FLOW_LEVELS),$(foreach mode,$(CHECKS_MODES),$(eval $(call handover_sdc_rule,$(level),$(mode)))))

# Copy one level's SPEF, one file per extraction corner
# Sign-off extracts each corner on its own, so every corner that shares an
# extraction corner must hold the same file as the one handed over.
define handover_spef
	@mkdir -p $(HANDOVER_OUT)/$(1)/spef
	@for rc in $(sort $(foreach pair,$(HANDOVER_RC_$(1)),$(word 2,$(subst :, ,$(pair))))); do \
	  first=""; \
	  for pair in $(HANDOVER_RC_$(1)); do \
	    corner=$${pair%%:*}; \
	    if [ "$${pair#*:}" != "$$rc" ]; then continue; fi; \
	    if [ -z "$$first" ]; then \
	      first=$$corner; cp $(call signoff_dir,$(1))/parasitics/$$corner.spef $(HANDOVER_OUT)/$(1)/spef/$(1)_rc_$$rc.spef || exit 1; \
	    elif ! cmp -s $(call signoff_dir,$(1))/parasitics/$$corner.spef $(HANDOVER_OUT)/$(1)/spef/$(1)_rc_$$rc.spef; then \
	      echo "handover: $(1) SPEF of $$corner differs from that of $$first, both rc $$rc"; exit 1; \
	    fi; \
	  done; \
	  echo "handover: $(1)_rc_$$rc.spef for $$(echo $(HANDOVER_RC_$(1)) | tr ' ' '\n' | grep ":$$rc$$" | cut -d: -f1 | tr '\n' ' ')"; \
	done
endef

handover-views: $(HANDOVER_VIEWS)

handover-sdc: $(HANDOVER_SDCS)

handover:
	@rm -rf $(HANDOVER_OUT)
	@mkdir -p $(HANDOVER_OUT)/logs $(HANDOVER_OUT)/channelizer/lib $(HANDOVER_OUT)/channel_group/lib $(HANDOVER_OUT)/longlife
	@if [ -z "$(HANDOVER_RC_channel_group)" ] || [ -z "$(HANDOVER_RC_channelizer)" ]; then \
	  echo "handover: no extraction corner (rc) in a level's limits"; exit 2; fi
	@$(MAKE) --no-print-directory -j $(HANDOVER_JOBS) handover-views handover-sdc
	@TOP_LEF_DB=$(CHECKS_RESULTS)/channelizer/eco/6_final.odb TOP_LEF_OUT=$(HANDOVER_OUT)/channelizer/channelizer.lef \
	  openroad -exit -no_init -no_splash -threads 1 $(ROOT)/scripts/top_lef.tcl > $(HANDOVER_OUT)/logs/top_lef.log 2>&1 || \
	  { tail -5 $(HANDOVER_OUT)/logs/top_lef.log; echo "handover: the top's LEF failed"; exit 1; }
	@tail -1 $(HANDOVER_OUT)/logs/top_lef.log
	@KEEPOUT_DB=$(CHECKS_RESULTS)/channelizer/eco/6_final.odb KEEPOUT_BOX='$(HANDOVER_KEEPOUT)' \
	  openroad -exit -no_init -no_splash -threads 1 $(ROOT)/scripts/keepout_contents.tcl > $(HANDOVER_OUT)/logs/keepout.log 2>&1 || \
	  { cat $(HANDOVER_OUT)/logs/keepout.log; echo "handover: the keep-out is not empty"; exit 1; }
	@tail -1 $(HANDOVER_OUT)/logs/keepout.log
	$(call handover_spef,channel_group)
	$(call handover_spef,channelizer)
	cp $(CHECKS_RESULTS)/channelizer/eco/6_final.gds $(HANDOVER_OUT)/channelizer/channelizer.gds
	cp $(call signoff_dir,channelizer)/layout/final.v $(HANDOVER_OUT)/channelizer/channelizer.v
	cp $(call signoff_dir,channelizer)/layout/final.pg.v $(HANDOVER_OUT)/channelizer/channelizer.pg.v
	cp $(CHECKS_RESULTS)/channel_group/eco/6_final.gds $(HANDOVER_OUT)/channel_group/channel_group.gds
	cp $(ABSTRACT)/channel_group.lef $(HANDOVER_OUT)/channel_group/channel_group.lef
	cp $(ABSTRACT_LIBS) $(HANDOVER_OUT)/channel_group/lib/
	cp $(call signoff_dir,channel_group)/layout/final.v $(HANDOVER_OUT)/channel_group/channel_group.v
	cp $(call signoff_dir,channel_group)/layout/final.pg.v $(HANDOVER_OUT)/channel_group/channel_group.pg.v
	cp $(ROOT)/scripts/longlife.py $(HANDOVER_OUT)/longlife/longlife.py
	cp $(INTEGRATION_NOTES) $(HANDOVER_OUT)/integration.rst
	@cd $(ROOT) && python3 scripts/handover_note.py $(call handover_note_inputs,$(call signoff_dir,channel_group)/report.json,$(call signoff_dir,channelizer)/report.json,$(CHECKS_OUT)/flat_timing.txt,$(DENSITY_OUT)/channel_group.log,$(DENSITY_OUT)/channelizer.log) \
	  --commit $$(git rev-parse --short=7 HEAD)$$(git diff --quiet HEAD -- || echo -dirty) --out $(HANDOVER_OUT)/NOTE.md
	@named=$$(grep -l -I -r -e '/opt/' -e '/work/' -e '/var/' --exclude-dir=logs $(HANDOVER_OUT)); \
	if [ -n "$$named" ]; then echo "handover: these files name a path outside the hand-over: $$named"; exit 1; fi
	@cd $(HANDOVER_OUT) && find . -type f ! -name MANIFEST.sha256 ! -path './logs/*' | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handover: $$(wc -l < $(HANDOVER_OUT)/MANIFEST.sha256) files in $(HANDOVER_OUT)"

handover_note_inputs = --report-partition $(1) --report-top $(2) --flat $(3) --density-partition $(4) --density-top $(5) \
	--corners '$(CHECKS_CORNERS)'

# Show that the note is refused on a missing figure, an unparsed line, a
# missing row and a missing ratio, and marked on a failed sign-off
HANDOVER_TEST_OUT = $(CHECKS_OUT)/handover_note_test

handover-note-test:
	@mkdir -p $(HANDOVER_TEST_OUT)
	@python3 $(ROOT)/tests/cases/handover_note/make_cases.py $(HANDOVER_TEST_OUT) || exit 2
	@failures=0; \
	for case in good:0:wrote missing_figure:2:hold_slack_func_fast_1p32V_m40C_aged_ns.is.missing \
	            unparsed_flat:2:line.does.not.parse missing_row:2:no.row.for.shift.fast_1p32V_m40C_aged \
	            no_ratio:2:no.layer.line,.worst.grid.ratio failed_signoff:1:a.verdict.is.not.PASS; do \
	  name=$${case%%:*}; want=$$(echo $$case | cut -d: -f2); dir=$(HANDOVER_TEST_OUT)/$$name; rm -f $$dir/NOTE.md; \
	  if [ $$want -eq 2 ]; then note="[ ! -e $$dir/NOTE.md ]"; else note="grep -q '^| slow_1p08V_125C_aged | +0.700 ' $$dir/NOTE.md"; fi; \
	  $(EXPECT_CASE) $$case $$dir/run.log \
	    "python3 $(ROOT)/scripts/handover_note.py $(call handover_note_inputs,$$dir/channel_group.json,$$dir/channelizer.json,$$dir/flat_timing.txt,$$dir/channel_group.density.log,$$dir/channelizer.density.log) --commit test --out $$dir/NOTE.md" \
	    "$$note" || failures=1; \
	done; \
	if [ $$failures -ne 0 ]; then echo "handover-note-test: FAIL"; exit 1; fi; \
	echo "handover-note-test: PASS"

# Replay of the hand-over
# A session per level, mode and corner reads only the handed netlist, SPEF
# and SDC, at the top the handed partition views, and the Liberty that the
# handed long-life script derives, and must give sign-off's worst setup and
# hold slack within 10 ps.
HANDOVER_REPLAY_OUT ?= $(CHECKS_OUT)/handover_replay
HANDOVER_REPLAY_CORNERS = slow_1p08V_125C_aged fast_1p32V_m40C
HANDOVER_REPLAY_TOLERANCE = 0.010
HANDOVER_REPLAY_LOGS = $(foreach level,$(FLOW_LEVELS),$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(HANDOVER_REPLAY_CORNERS),$(HANDOVER_REPLAY_OUT)/$(level)__$(mode)__$(corner).log)))

# One session: level, mode, corner, hand-over, log, and optionally another SPEF and SDC
replay_run = REPLAY_LEVEL=$(1) REPLAY_MODE=$(2) REPLAY_CORNER=$(3) REPLAY_LIBERTY_DIR=$(HANDOVER_REPLAY_OUT)/longlife/lib \
	REPLAY_VIEW_DIR=$(4)/channel_group/lib REPLAY_NETLIST=$(4)/$(1)/$(1).v \
	REPLAY_SPEF=$(or $(6),$(4)/$(1)/spef/$(1)_rc_$(call rc_of,$(1),$(3)).spef) REPLAY_SDC=$(or $(7),$(4)/$(1)/sdc/$(1)_$(2).sdc) \
	timeout $(HANDOVER_TIMEOUT) sta -threads 1 -no_init -no_splash -exit $(ROOT)/scripts/handover_replay.tcl > $(5) 2>&1
replay_judge = python3 $(ROOT)/scripts/handover_replay.py --signoff $(SIGNOFF_OUT) --suffix=-$(DIE_OUTLINE) --logs $(1) --levels '$(2)' \
	--modes '$(3)' --corners '$(4)' --tolerance $(HANDOVER_REPLAY_TOLERANCE) $(5)

# The handed long-life script derives the Liberty, from the kit alone
$(HANDOVER_REPLAY_OUT)/longlife/stamp.json:
	@mkdir -p $(HANDOVER_REPLAY_OUT)
	@cd $(HANDOVER_REPLAY_OUT) && python3 $(HANDOVER_OUT)/longlife/longlife.py --out $(HANDOVER_REPLAY_OUT)/longlife \
	  > $(HANDOVER_REPLAY_OUT)/longlife.log 2>&1 || { tail -3 $(HANDOVER_REPLAY_OUT)/longlife.log; exit 2; }
	@echo "handover_replay: $$(tail -1 $(HANDOVER_REPLAY_OUT)/longlife.log) (the handed longlife.py)"

$(HANDOVER_REPLAY_OUT)/%.log: $(HANDOVER_REPLAY_OUT)/longlife/stamp.json
	@$(call replay_run,$(word 1,$(subst __, ,$*)),$(word 2,$(subst __, ,$*)),$(word 3,$(subst __, ,$*)),$(HANDOVER_OUT),$@); \
	echo "handover_replay: $(subst __, ,$*) exit $$?, $$(grep -c '^replay: \(setup\|hold\) ' $@) figures"

handover-replay:
	@rm -rf $(HANDOVER_REPLAY_OUT)
	@$(MAKE) --no-print-directory -j $(HANDOVER_JOBS) $(HANDOVER_REPLAY_LOGS)
	@$(call replay_judge,$(HANDOVER_REPLAY_OUT),$(FLOW_LEVELS),$(CHECKS_MODES),$(HANDOVER_REPLAY_CORNERS),--views $(HANDOVER_OUT)/channel_group/lib) \
	  | tee $(HANDOVER_REPLAY_OUT)/replay.txt; exit $${PIPESTATUS[0]}

# Show that the replay fails on a dropped port budget, the wrong SPEF, an
# SDC that reads a file and a missing SDC
# The cases time the partition in mode func at the aged slow corner. The
# budget dropped is that of the port where the good case's worst setup path
# starts.
HANDOVER_REPLAY_TEST_OUT = $(CHECKS_OUT)/handover_replay_test
HANDOVER_REPLAY_TEST_CORNER = slow_1p08V_125C_aged

handover-replay-test: HANDOVER_REPLAY_OUT = $(HANDOVER_REPLAY_TEST_OUT)
handover-replay-test:
	@rm -rf $(HANDOVER_REPLAY_TEST_OUT)
	@$(MAKE) --no-print-directory HANDOVER_REPLAY_OUT=$(HANDOVER_REPLAY_TEST_OUT) $(HANDOVER_REPLAY_TEST_OUT)/longlife/stamp.json
	@out=$(HANDOVER_REPLAY_TEST_OUT); corner=$(HANDOVER_REPLAY_TEST_CORNER); failures=0; \
	mkdir -p $$out/good; \
	$(call replay_run,channel_group,func,$(HANDOVER_REPLAY_TEST_CORNER),$(HANDOVER_OUT),$$out/good/channel_group__func__$$corner.log); \
	python3 $(ROOT)/tests/cases/handover_replay/make_cases.py --good $$out/good/channel_group__func__$$corner.log \
	  --sdc $(HANDOVER_OUT)/channel_group/sdc/channel_group_func.sdc --out $$out || exit 2; \
	for case in good:0:handover-replay:.PASS dropped_budget:1:FAIL.channel_group.func wrong_spef:1:FAIL.channel_group.func \
	            sourced_sdc:1:names.a.file missing_sdc:2:cannot.run; do \
	  name=$${case%%:*}; dir=$$out/$$name; mkdir -p $$dir; \
	  spef=$(HANDOVER_OUT)/channel_group/spef/channel_group_rc_$(call rc_of,channel_group,$(HANDOVER_REPLAY_TEST_CORNER)).spef; \
	  sdc=$$dir/channel_group_func.sdc; \
	  if [ $$name = wrong_spef ]; then sdc=$(HANDOVER_OUT)/channel_group/sdc/channel_group_func.sdc; \
	    spef=$(HANDOVER_OUT)/channel_group/spef/channel_group_rc_min.spef; fi; \
	  command="$(call replay_run,channel_group,func,$(HANDOVER_REPLAY_TEST_CORNER),$(HANDOVER_OUT),$$dir/channel_group__func__$$corner.log,$$spef,$$sdc)"; \
	  if [ $$name = good ]; then command=true; fi; \
	  $(EXPECT_CASE) $$case $$dir/judge.log \
	    "$$command; $(call replay_judge,$$dir,channel_group,func,$$corner,)" || failures=1; \
	done; \
	if [ $$failures -ne 0 ]; then echo "handover-replay-test: FAIL"; exit 1; fi; \
	echo "handover-replay-test: PASS"

# Show that the keep-out check finds what lies inside a box over the logic
# The box is the keep-out moved 300 um south.
handover-keepout-test:
	@mkdir -p $(CHECKS_OUT)/handover_keepout_test
	@$(EXPECT_CASE) logic:1:FAIL.keepout_shapes $(CHECKS_OUT)/handover_keepout_test/logic.log \
	  "KEEPOUT_DB=$(CHECKS_RESULTS)/channelizer/eco/6_final.odb KEEPOUT_BOX='$(HANDOVER_KEEPOUT_TEST)' \
	  openroad -exit -no_init -no_splash -threads 1 $(ROOT)/scripts/keepout_contents.tcl" \
	  || { echo "handover-keepout-test: FAIL"; exit 1; }
	@echo "handover-keepout-test: PASS"

HELP_TARGETS += handover handover-views handover-sdc handover-note-test handover-replay handover-replay-test handover-keepout-test
.PHONY: handover handover-views handover-sdc handover-note-test handover-replay handover-replay-test handover-keepout-test
