# Top-level testbench: bench, bench-verilator, bench-run RUN="+test=stream", bench-seeds

ifndef simulate
include tools/tools.mk
endif

BUILD ?= build
BENCH_BUILD := $(BUILD)/bench
VERILATOR ?= verilator

# The package comes first, then the rest of the RTL, the macro and cell models and the bench
bench_files := $(wildcard rtl/*_pkg.sv) $(filter-out $(wildcard rtl/*_pkg.sv),$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard tb/models/*.sv)) tb/uaru_fec_tb.sv

# The probe is bound into the design in these builds only. Sign-off's bench
# keeps to the ports, so design.json does not list it.
probe_files := tb/uaru_fec_probe.sv

# The runs as design.json lists them for sign-off, each without its spaces
bench_runs := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", "") for run in json.load(open("design.json"))["bench"]["plusargs"]))')

bench_period := +period_ns=1.0

# A run passes when its last line is BENCH PASS and nothing reported an error
# (Verilator's closing statistics lines start with "- " and are skipped)
bench_passed = test "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" && ! grep -Eq 'BENCH FAIL|%Error|ERROR' $(1)

# The builds redo when the content of a source changes, not its date
.PHONY: bench-always
bench-always:

$(BENCH_BUILD)/bench.key: bench-always
	@mkdir -p $(@D)
	@{ cat $(bench_files) $(probe_files) tb/bench.mk; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BENCH_BUILD)/uaru_fec_tb.f: $(BENCH_BUILD)/bench.key
	@printf '%s\n' --timescale 1ns/1ps $(bench_files) $(probe_files) > $@

# Built with the sign-off bench check's options, where unknown values become fixed patterns
$(BENCH_BUILD)/verilator/uaru_fec_tb: $(BENCH_BUILD)/bench.key
	@mkdir -p $(BENCH_BUILD)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps -j 2 \
	  --x-initial unique --x-assign unique \
	  --Mdir $(BENCH_BUILD)/verilator --top-module uaru_fec_tb -o uaru_fec_tb $(bench_files) $(probe_files) \
	  > $(BENCH_BUILD)/verilator.build.log 2>&1 || { tail -n 20 $(BENCH_BUILD)/verilator.build.log; exit 1; }

# $(call bench_loop,LOG_FOLDER,COMMAND_BEFORE_PLUSARGS,NAME)
define bench_loop
	@mkdir -p $(1)
	@passed=0; failed=0; \
	for run in $(bench_runs); do \
	  log=$(1)/$$(echo $$run | sed 's/+//g; s/=/_/g; s/,/-/g').log; \
	  start=$$(date +%s%N); \
	  $(2) $$(echo $$run | sed 's/+/ +/g') $(bench_period) > $$log 2>&1; \
	  seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); seconds=$$((seconds / 1000)).$$(printf %03d $$((seconds % 1000))); \
	  if $(call bench_passed,$$log); then passed=$$((passed + 1)); echo "pass $$run ($$seconds s)"; \
	  else failed=$$((failed + 1)); echo "FAIL $$run ($$seconds s), see $$log"; fi; \
	done; \
	echo "$(3): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# Generator seeds of the seed sweep, and how many runs share the processors
BENCH_SEEDS ?= 2-9
BENCH_JOBS ?= 4
BENCH_TIMEOUT ?= 120

.PHONY: bench bench-verilator bench-run bench-seeds
bench: $(BENCH_BUILD)/uaru_fec_tb.f
	$(call bench_loop,$(BENCH_BUILD)/sim,$(call simulate,$(BENCH_BUILD)/uaru_fec_tb.f,uaru_fec_tb,--threads 2),bench)

bench-verilator: $(BENCH_BUILD)/verilator/uaru_fec_tb
	$(call bench_loop,$(BENCH_BUILD)/verilator,$(BENCH_BUILD)/verilator/uaru_fec_tb +verilator+seed+1,bench-verilator)

bench-run: $(BENCH_BUILD)/uaru_fec_tb.f $(BENCH_BUILD)/verilator/uaru_fec_tb
	$(call simulate,$(BENCH_BUILD)/uaru_fec_tb.f,uaru_fec_tb,--threads 2 $(RUN) $(bench_period))
	$(BENCH_BUILD)/verilator/uaru_fec_tb $(RUN) $(bench_period)

# Every sign-off entry at each of BENCH_SEEDS, one thread a run
bench-seeds: $(BENCH_BUILD)/uaru_fec_tb.f
	python3 scripts/bench_seeds.py --folder $(BENCH_BUILD)/seeds --seeds $(BENCH_SEEDS) --jobs $(BENCH_JOBS) \
	  --timeout $(BENCH_TIMEOUT) --plusargs '$(bench_period)' -- $(call simulate,$(BENCH_BUILD)/uaru_fec_tb.f,uaru_fec_tb,--threads 1)
