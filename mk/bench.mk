# Testbench

BENCH_WORK = $(BUILD)/bench
BENCH_JOBS ?= 2
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_RTL = $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(ROOT)/rtl/fft/*.sv)) \
	$(sort $(wildcard $(ROOT)/rtl/group/*.sv)) $(sort $(wildcard $(ROOT)/rtl/top/*.sv))
BENCH_MODELS = $(ROOT)/tb/models/sg13g2_slgcp_1.sv \
	$(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_PROGRAM = $(BENCH_WORK)/obj/bench

# Each run is one entry of the bench's plusargs in designs/channelizer.json.
BENCH_RUNS = test=random test=tone test=impulse test=overflow test=settings test=workload \
	test=drain test=registers test=reset_dig test=reset_core test=reset_axi test=reset_random,seed=3

# Build the bench as sign-off does, with Verilator's own random start values.
$(BENCH_PROGRAM): $(BENCH_RTL) $(ROOT)/tb/channelizer_tb.sv $(BENCH_MODELS) $(ROOT)/mk/bench.mk
	@mkdir -p $(BENCH_WORK)
	@echo "bench: building $(notdir $@)"
	cd $(ROOT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-UNOPTFLAT -Wno-INITIALDLY -Wno-ZERODLY -Wno-TIMESCALEMOD -DFUNCTIONAL \
		--x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups $(BENCH_JOBS) \
		-j $(BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		--top-module channelizer_tb --Mdir $(BENCH_WORK)/obj -o bench \
		$(BENCH_MODELS) $(BENCH_RTL) tb/channelizer_tb.sv > $(BENCH_WORK)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(BENCH_WORK)/build.log; exit 1; }

# Run every entry and print its verdict, the last line it printed.
bench: $(BENCH_PROGRAM)
	@cd $(ROOT) && failed=0; \
	for run in $(BENCH_RUNS); do \
		args=$$(echo "+$$run" | sed 's/,/ +/g'); \
		log=$(BENCH_WORK)/run.$$run.log; \
		start=$$(date +%s.%N); \
		$(BENCH_PROGRAM) +verilator+seed+1 $$args +period_ns=8.5106 > $$log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
		seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
		printf '%-28s %6.1f s  %s\n' "$$run" "$$seconds" "$${verdict:-no verdict}"; \
		grep -m 1 '^ERROR' $$log | sed 's/^/    /'; \
		grep '^FIGURE' $$log | sed 's/^/    /'; \
		[ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

signoff-bench:
	cd $(ROOT) && signoff run signoff/channel_group.toml --only lock,design,bench --out build/signoff-bench-channel_group
	cd $(ROOT) && signoff run signoff/channelizer.toml --only lock,design,bench --out build/signoff-bench-channelizer

.PHONY: bench signoff-bench
HELP_TARGETS += bench signoff-bench

# Tests on a copy of the locked bench
# The bench is locked, so the project's further tests are a patch on a copy
# of it, eco/channelizer_tb.patch, built as the bench is. The digitizer reset
# test forces bits inside dut, which the sign-off bench may not do; the port
# tests drive and read the ports alone. Neither is a run of sign-off's bench,
# which has its twelve runs already.
PATCHED_WORK = $(BENCH_WORK)/patched
PATCHED_BENCH = $(PATCHED_WORK)/channelizer_tb.sv
PATCHED_JOBS ?= 4
PORT_TESTS = axi_pending reset_pending imaginary_clip

$(PATCHED_BENCH): $(ROOT)/tb/channelizer_tb.sv $(ROOT)/eco/channelizer_tb.patch
	@mkdir -p $(PATCHED_WORK)
	cd $(ROOT) && patch -s -o $@.part tb/channelizer_tb.sv eco/channelizer_tb.patch && mv $@.part $@

# Build the patched bench on the RTL given, in the folder given
define patched_build
	@mkdir -p $(2)
	@echo "patched bench: building $(2)/obj/bench"
	cd $(ROOT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-UNOPTFLAT -Wno-INITIALDLY -Wno-ZERODLY -Wno-TIMESCALEMOD -DFUNCTIONAL \
		--x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups $(PATCHED_JOBS) \
		-j $(PATCHED_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		--top-module channelizer_tb --Mdir $(2)/obj -o bench \
		$(BENCH_MODELS) $(1) $(PATCHED_BENCH) > $(2)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(2)/build.log; exit 1; }
endef

# Run one test of the patched bench built in PATCHED_DIR and print its verdict,
# the last line it printed; fail unless it is BENCH PASS
patched-run:
	@cd $(ROOT) && log=$(PATCHED_DIR)/run.$(PATCHED_TEST).log; \
	$(PATCHED_DIR)/obj/bench +verilator+seed+1 +test=$(PATCHED_TEST) +period_ns=8.5106 > $$log 2>&1; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	grep -E '^ERROR$(if $(PATCHED_SHOW),|$(PATCHED_SHOW))' $$log | tail -5; \
	echo "$(PATCHED_TEST): $${verdict:-no verdict}"; \
	[ "$$verdict" = "BENCH PASS" ]

$(PATCHED_WORK)/rtl/obj/bench: $(PATCHED_BENCH) $(BENCH_RTL) $(BENCH_MODELS)
	$(call patched_build,$(BENCH_RTL),$(PATCHED_WORK)/rtl)

# Digitizer reset test
drop-reset: $(PATCHED_WORK)/rtl/obj/bench
	@$(MAKE) --no-print-directory patched-run PATCHED_DIR=$(PATCHED_WORK)/rtl PATCHED_TEST=drop_reset \
		PATCHED_SHOW='reads around dig_rst_n'

# Port tests: one access at a time, the answer to an access pending at
# rst_n, and the forward FFT's flag on a clip of a sum's imaginary part alone
port-tests: $(PATCHED_WORK)/rtl/obj/bench
	@failed=0; for test in $(PORT_TESTS); do \
	  $(MAKE) --no-print-directory patched-run PATCHED_DIR=$(PATCHED_WORK)/rtl PATCHED_TEST=$$test \
		PATCHED_SHOW='accesses|answered SLVERR, [0-9]+ OKAY|checked against flags' || failed=1; \
	done; exit $$failed

# Faults of the RTL for the patched bench's tests
# tests/cases/faults.txt names, a line each, a patch under tests/cases (which
# names the RTL file it changes), the test that must fail on the RTL so
# changed, and the text that the test's first ERROR line must hold. Each
# fault's bench is built in a folder named after its patch.
FAULT_TABLE = $(ROOT)/tests/cases/faults.txt
FAULT_PATCHES = $(shell awk '!/^\#/ && NF { print $$1 }' $(FAULT_TABLE))
fault_name = $(basename $(notdir $(1)))
fault_file = $(shell sed -n '/^--- a\//{s|^--- a/||p;q;}' $(ROOT)/tests/cases/$(1))
fault_rtl = $(filter-out $(ROOT)/$(call fault_file,$(1)),$(BENCH_RTL)) \
	$(PATCHED_WORK)/$(call fault_name,$(1))/$(notdir $(call fault_file,$(1)))

define fault_rules
$(PATCHED_WORK)/$(call fault_name,$(1))/$(notdir $(call fault_file,$(1))): $(ROOT)/$(call fault_file,$(1)) $(ROOT)/tests/cases/$(1)
	@mkdir -p $$(dir $$@)
	patch -s -o $$@.part $(ROOT)/$(call fault_file,$(1)) $(ROOT)/tests/cases/$(1) && mv $$@.part $$@

$(PATCHED_WORK)/$(call fault_name,$(1))/obj/bench: $(PATCHED_BENCH) $(call fault_rtl,$(1)) $(BENCH_MODELS)
	$$(call patched_build,$(call fault_rtl,$(1)),$(PATCHED_WORK)/$(call fault_name,$(1)))
endef
$(foreach patch,$(FAULT_PATCHES),$(eval $(call fault_rules,$(patch))))

# Run the table's rows whose test is in FAULT_TESTS; each test must fail, on
# an ERROR line with its row's text, and at least one row must be run
FAULT_SELECTED = $(shell awk -v tests=" $(FAULT_TESTS) " '!/^\#/ && NF && index(tests, " " $$2 " ") { print $$1 }' $(FAULT_TABLE))

fault-runs: $(foreach patch,$(FAULT_SELECTED),$(PATCHED_WORK)/$(call fault_name,$(patch))/obj/bench)
	@awk '!/^#/ && NF' $(FAULT_TABLE) | { runs=0; while read -r patch test expected; do \
	  case " $(FAULT_TESTS) " in *" $$test "*) ;; *) continue;; esac; \
	  if [ -z "$$expected" ]; then echo "$(FAULT_TARGET): unreadable line for $$patch"; exit 1; fi; \
	  fault=$$(basename $$patch .patch); runs=$$((runs + 1)); \
	  if $(MAKE) --no-print-directory patched-run PATCHED_DIR=$(PATCHED_WORK)/$$fault PATCHED_TEST=$$test < /dev/null; then \
	    echo "$(FAULT_TARGET): $$test passed on fault $$fault"; exit 1; \
	  fi; \
	  first=$$(grep -m 1 '^ERROR' $(PATCHED_WORK)/$$fault/run.$$test.log); \
	  case "$$first" in \
	    *"$$expected"*) echo "$(FAULT_TARGET): $$test fails on fault $$fault, as it must";; \
	    *) echo "$(FAULT_TARGET): $$test on fault $$fault failed without '$$expected'"; exit 1;; \
	  esac; \
	done; \
	[ $$runs -gt 0 ] || { echo "$(FAULT_TARGET): no row of $(FAULT_TABLE) for $(FAULT_TESTS)"; exit 1; }; }

# Show that the digitizer reset test fails on the FIFO without the count's guard
drop-reset-test:
	@$(MAKE) --no-print-directory fault-runs FAULT_TESTS=drop_reset FAULT_TARGET=$@

# Show that each port test fails on the one-line fault of the RTL that it is there for
port-tests-faults:
	@$(MAKE) --no-print-directory fault-runs FAULT_TESTS="$(PORT_TESTS)" FAULT_TARGET=$@

.PHONY: patched-run fault-runs drop-reset drop-reset-test port-tests port-tests-faults
HELP_TARGETS += drop-reset drop-reset-test port-tests port-tests-faults
