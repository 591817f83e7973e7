# Block period over an unfiltered sample of workload draws
#   make sample SAMPLE_RTL=<rtl folder> SAMPLE_NAME=<label> SAMPLE_SEEDS=1001-1100
#   make sample-heldout, the same at seeds 2001-2100 into its own folder

BUILD ?= build
VERILATOR ?= verilator
SAMPLE_PYTHON ?= python3
SAMPLE_RTL ?= rtl
SAMPLE_NAME ?= current
SAMPLE_SEEDS ?= 1001-1100
SAMPLE_HELDOUT_SEEDS := 2001-2100
SAMPLE_JOBS ?= 8
SAMPLE_TIMEOUT ?= 600
SAMPLE_BUILD = $(BUILD)/sample/$(SAMPLE_NAME)
SAMPLE_ENV = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1

sample_files = $(wildcard $(SAMPLE_RTL)/*_pkg.sv) \
  $(filter-out $(wildcard $(SAMPLE_RTL)/*_pkg.sv),$(sort $(wildcard $(SAMPLE_RTL)/*.sv))) \
  $(sort $(wildcard tb/models/*.sv)) tb/uaru_fec_tb.sv tb/uaru_fec_probe.sv tb/uaru_fec_sample_monitor.sv

sample_first = $(firstword $(subst -, ,$(SAMPLE_SEEDS)))
sample_last = $(lastword $(subst -, ,$(SAMPLE_SEEDS)))

# One seed, run from the sample folder, where the bench finds tests/cases.
# The status file holds the exit code (124 on a time-out) and the wall time in ms.
sample_one = start=$$(date +%s%N); \
  timeout $(SAMPLE_TIMEOUT) ./verilator/uaru_fec_tb +test=workload +case=sample_$$1 +period_ns=1.0 +verilator+seed+1 \
    > logs/sample_$$1.log 2>&1; \
  echo "$$? $$(( ($$(date +%s%N) - start) / 1000000 ))" > logs/sample_$$1.status

# The build redoes when the content or the list of its sources changes, not their dates
.PHONY: sample sample-heldout sample-always
sample-always:

$(SAMPLE_BUILD)/sample.key: sample-always
	@test -n "$(filter $(SAMPLE_RTL)/%,$(sample_files))" || { echo "sample: no RTL in $(SAMPLE_RTL)" >&2; exit 1; }
	@mkdir -p $(@D)
	@{ echo $(sample_files); cat $(sample_files) tests/sample.mk; $(VERILATOR) --version; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The sign-off bench check's options, where unknown values become fixed patterns
$(SAMPLE_BUILD)/verilator/uaru_fec_tb: $(SAMPLE_BUILD)/sample.key
	@mkdir -p $(SAMPLE_BUILD)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps -j 2 \
	  --x-initial unique --x-assign unique \
	  --Mdir $(SAMPLE_BUILD)/verilator --top-module uaru_fec_tb -o uaru_fec_tb $(sample_files) \
	  > $(SAMPLE_BUILD)/verilator.build.log 2>&1 || { tail -n 20 $(SAMPLE_BUILD)/verilator.build.log; exit 1; }

sample: $(SAMPLE_BUILD)/verilator/uaru_fec_tb
	rm -rf $(SAMPLE_BUILD)/tests $(SAMPLE_BUILD)/logs $(SAMPLE_BUILD)/table.csv
	mkdir -p $(SAMPLE_BUILD)/logs
	$(SAMPLE_ENV) $(SAMPLE_PYTHON) model/sample.py --out $(SAMPLE_BUILD) --seeds $(SAMPLE_SEEDS) --model --workers 4
	cd $(SAMPLE_BUILD) && seq $(sample_first) $(sample_last) | xargs -P $(SAMPLE_JOBS) -n 1 sh -c '$(sample_one)' sample
	$(SAMPLE_PYTHON) scripts/sample_table.py --folder $(SAMPLE_BUILD) --seeds $(SAMPLE_SEEDS)

sample-heldout:
	$(MAKE) sample SAMPLE_SEEDS=$(SAMPLE_HELDOUT_SEEDS) SAMPLE_NAME=$(SAMPLE_NAME)_heldout

# Draws of the sample that the sign-off bench runs: the three slowest under release 2.0 and the
# one whose capped run reached S57 on release 1.3. They are written into tests/cases by the
# sample's own generator, and the check holds the committed files to it.
SAMPLE_BENCH_SEEDS := 1020 1064 1073 1093

.PHONY: sample-bench-cases check-sample-bench-cases
sample-bench-cases:
	for seed in $(SAMPLE_BENCH_SEEDS); do $(SAMPLE_ENV) $(SAMPLE_PYTHON) model/sample.py --out . --seeds $$seed || exit 1; done

check-sample-bench-cases:
	@rm -rf $(BUILD)/sample/bench_cases && mkdir -p $(BUILD)/sample/bench_cases
	@for seed in $(SAMPLE_BENCH_SEEDS); do \
	  $(SAMPLE_ENV) $(SAMPLE_PYTHON) model/sample.py --out $(BUILD)/sample/bench_cases --seeds $$seed > /dev/null || exit 1; \
	  cmp tests/cases/sample_$$seed.err $(BUILD)/sample/bench_cases/tests/cases/sample_$$seed.err \
	    || { echo "FAIL tests/cases/sample_$$seed.err is not what model/sample.py gives"; exit 1; }; \
	done
	@echo "PASS the sample cases of the bench are what model/sample.py gives"
