# Hand-over to chip integration
# Collects both levels' GDS, abstract LEF, netlists and timing views, the
# long-life set-up script, the integration notes and the one-page note of
# fresh and aged slack and grid current density into build/handover, with a
# SHA-256 manifest. It
# reads the flow's final results and both sign-off runs under SIGNOFF_OUT,
# and the project's own checks' flat timing table and current-density logs:
# run it after make signoff.
HANDOVER_OUT = $(BUILD)/handover
HANDOVER_JOBS ?= 2
HANDOVER_TIMEOUT ?= 3600
HANDOVER_VIEWS = $(foreach corner,$(CHECKS_CORNERS),$(HANDOVER_OUT)/channelizer/lib/channelizer_$(corner).lib)

# One corner's view of the whole channelizer, from the flat design
$(HANDOVER_OUT)/channelizer/lib/channelizer_%.lib:
	@mkdir -p $(HANDOVER_OUT)/logs
	@echo "top_views: $* started"
	@cd $(ROOT) && FLAT_MODE=func FLAT_CORNER=$* FLAT_LIBERTY_DIR=$(BUILD)/longlife/lib \
	  FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/channelizer/layout/final.v FLAT_TOP_SPEF=$(SIGNOFF_OUT)/channelizer/parasitics/$*.spef \
	  FLAT_GROUP_NETLIST=$(SIGNOFF_OUT)/channel_group/layout/final.v FLAT_GROUP_SPEF=$(SIGNOFF_OUT)/channel_group/parasitics/$*.spef \
	  VIEW_DIR=$(HANDOVER_OUT)/channelizer/lib timeout $(HANDOVER_TIMEOUT) sta -threads 1 -no_init -no_splash -exit \
	  $(ROOT)/scripts/top_views.tcl > $(HANDOVER_OUT)/logs/top_views_$*.log 2>&1 || \
	  { tail -5 $(HANDOVER_OUT)/logs/top_views_$*.log; echo "top_views: $* failed"; exit 1; }
	@tail -1 $(HANDOVER_OUT)/logs/top_views_$*.log

handover-views: $(HANDOVER_VIEWS)

handover:
	@rm -rf $(HANDOVER_OUT)
	@mkdir -p $(HANDOVER_OUT)/logs $(HANDOVER_OUT)/channelizer/lib $(HANDOVER_OUT)/channel_group/lib $(HANDOVER_OUT)/longlife
	@$(MAKE) --no-print-directory -j $(HANDOVER_JOBS) handover-views
	@TOP_LEF_DB=$(CHECKS_RESULTS)/channelizer/eco/6_final.odb TOP_LEF_OUT=$(HANDOVER_OUT)/channelizer/channelizer.lef \
	  openroad -exit -no_init -no_splash -threads 1 $(ROOT)/scripts/top_lef.tcl > $(HANDOVER_OUT)/logs/top_lef.log 2>&1 || \
	  { tail -5 $(HANDOVER_OUT)/logs/top_lef.log; echo "handover: the top's LEF failed"; exit 1; }
	@tail -1 $(HANDOVER_OUT)/logs/top_lef.log
	cp $(CHECKS_RESULTS)/channelizer/eco/6_final.gds $(HANDOVER_OUT)/channelizer/channelizer.gds
	cp $(SIGNOFF_OUT)/channelizer/layout/final.v $(HANDOVER_OUT)/channelizer/channelizer.v
	cp $(SIGNOFF_OUT)/channelizer/layout/final.pg.v $(HANDOVER_OUT)/channelizer/channelizer.pg.v
	cp $(CHECKS_RESULTS)/channel_group/eco/6_final.gds $(HANDOVER_OUT)/channel_group/channel_group.gds
	cp $(ABSTRACT)/channel_group.lef $(HANDOVER_OUT)/channel_group/channel_group.lef
	cp $(ABSTRACT_LIBS) $(HANDOVER_OUT)/channel_group/lib/
	cp $(SIGNOFF_OUT)/channel_group/layout/final.v $(HANDOVER_OUT)/channel_group/channel_group.v
	cp $(SIGNOFF_OUT)/channel_group/layout/final.pg.v $(HANDOVER_OUT)/channel_group/channel_group.pg.v
	cp $(ROOT)/scripts/longlife.py $(HANDOVER_OUT)/longlife/longlife.py
	cp $(ROOT)/doc/integration.rst $(HANDOVER_OUT)/integration.rst
	@cd $(ROOT) && python3 scripts/handover_note.py $(call handover_note_inputs,$(SIGNOFF_OUT)/channel_group/report.json,$(SIGNOFF_OUT)/channelizer/report.json,$(CHECKS_OUT)/flat_timing.txt,$(DENSITY_OUT)/channel_group.log,$(DENSITY_OUT)/channelizer.log) \
	  --commit $$(git describe --always --dirty --abbrev=7) --out $(HANDOVER_OUT)/NOTE.md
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

HELP_TARGETS += handover handover-views handover-note-test
.PHONY: handover handover-views handover-note-test
