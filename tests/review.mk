# Runs of the tenth design review's findings with the final-sweep monitor and the retire stall
#   make review-runs REVIEW_RTL=<rtl folder> REVIEW_NAME=<label>

BUILD ?= build
VERILATOR ?= verilator
REVIEW_PYTHON ?= python3
REVIEW_RTL ?= rtl
REVIEW_NAME ?= current
REVIEW_JOBS ?= 3
REVIEW_TIMEOUT ?= 600
REVIEW_BUILD = $(BUILD)/review/$(REVIEW_NAME)
REVIEW_ENV = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1

review_files = $(wildcard $(REVIEW_RTL)/*_pkg.sv) \
  $(filter-out $(wildcard $(REVIEW_RTL)/*_pkg.sv),$(sort $(wildcard $(REVIEW_RTL)/*.sv))) \
  $(sort $(wildcard tb/models/*.sv)) tb/uaru_fec_tb.sv tb/uaru_fec_probe.sv \
  tb/uaru_fec_final_monitor.sv tb/uaru_fec_retire_stall.sv

# Release 1.3 has no epoch rule 5, so its build leaves out the monitor's counts of the rule
REVIEW_RULE5 ?= $(if $(shell grep -lw target_phase_next $(REVIEW_RTL)/*.sv 2>/dev/null),1,0)
review_defines = $(if $(filter 1,$(REVIEW_RULE5)),+define+FINAL_MONITOR_RULE5)

# Finding and plusargs of each run, without spaces. Draw 1073 is left out of S60's runs
# because EPOCH_CAP's reset value cuts 2 of its sweeps with every fix in (S64), so its
# capped run fails for a reason of its own.
review_runs := \
  S58/+test=workload+case=sample_1002+stall_epochs_first=11+stall_epochs_last=11 \
  S59/+test=workload+case=sample_1001+stall_epochs_first=6+stall_epochs_last=18 \
  S60/+test=capped_workload+case=sample_1035 \
  S60/+test=capped_workload+case=sample_1049 \
  S60/+test=capped_workload+case=sample_1064 \
  S60/+test=capped_workload+case=sample_1097 \
  S57/+test=capped_workload+case=sample_1020
REVIEW_FINDINGS ?= S57 S58 S59 S60
review_selected = $(filter $(addsuffix /%,$(REVIEW_FINDINGS)),$(review_runs))
review_seeds = $(sort $(patsubst sample_%,%,$(filter sample_%,$(subst +, ,$(subst =, ,$(review_selected))))))

# One run, from the review folder, where the bench finds tests/cases. The status
# file holds the exit code (124 on a time-out).
review_one = log=logs/$$(echo $$1 | sed "s/+//; s|[/+=]|_|g").log; \
  timeout $(REVIEW_TIMEOUT) ./verilator/uaru_fec_tb $$(echo $$1 | cut -d/ -f2- | sed "s/+/ +/g") +period_ns=1.0 \
    +verilator+seed+1 > $$log 2>&1; \
  echo $$? > $$log.status

# A run passes when it exits with 0, its last line is BENCH PASS and it printed no
# MISS, ERROR or %Error (Verilator's closing statistics lines start with "- ")
review_verdict = log=logs/$$(echo $$run | sed "s/+//; s|[/+=]|_|g").log; \
  finding=$$(echo $$run | cut -d/ -f1); \
  plusargs=$$(echo $$run | cut -d/ -f2- | sed "s/+/ +/g; s/^ //"); \
  status=$$(cat $$log.status 2>/dev/null || echo none); \
  last=$$(grep -v '^- ' $$log 2>/dev/null | tail -n 1); \
  first=$$(grep -m 1 -E 'MISS|ERROR|%Error' $$log 2>/dev/null); \
  if [ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ] && [ -z "$$first" ]; then \
    passed=$$((passed + 1)); echo "PASS $$finding $$plusargs"; \
  else \
    failed=$$((failed + 1)); \
    if [ "$$status" = 124 ]; then why="timed out after $(REVIEW_TIMEOUT) s"; \
    elif [ -n "$$first" ]; then why="$$first"; \
    else why="exit $$status, last line: $$last"; fi; \
    echo "FAIL $$finding $$plusargs: $$why"; \
  fi

# The build redoes when the content or the list of its sources changes, not their dates
.PHONY: review-runs review-always
review-always:

$(REVIEW_BUILD)/review.key: review-always
	@test -n "$(filter $(REVIEW_RTL)/%,$(review_files))" || { echo "review-runs: no RTL in $(REVIEW_RTL)" >&2; exit 1; }
	@mkdir -p $(@D)
	@{ echo $(review_files) $(review_defines); cat $(review_files) tests/review.mk; $(VERILATOR) --version; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The sign-off bench check's options, where unknown values become fixed patterns
$(REVIEW_BUILD)/verilator/uaru_fec_tb: $(REVIEW_BUILD)/review.key
	@mkdir -p $(REVIEW_BUILD)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps -j 2 \
	  --x-initial unique --x-assign unique $(review_defines) \
	  --Mdir $(REVIEW_BUILD)/verilator --top-module uaru_fec_tb -o uaru_fec_tb $(review_files) \
	  > $(REVIEW_BUILD)/verilator.build.log 2>&1 || { tail -n 20 $(REVIEW_BUILD)/verilator.build.log; exit 1; }

review-runs: $(REVIEW_BUILD)/verilator/uaru_fec_tb
	@test -n "$(review_selected)" || { echo "review-runs: no run for $(REVIEW_FINDINGS)" >&2; exit 1; }
	@rm -rf $(REVIEW_BUILD)/tests $(REVIEW_BUILD)/logs
	@mkdir -p $(REVIEW_BUILD)/logs
	@for seed in $(review_seeds); do \
	  $(REVIEW_ENV) $(REVIEW_PYTHON) model/sample.py --out $(REVIEW_BUILD) --seeds $$seed > /dev/null || exit 1; \
	done
	@cd $(REVIEW_BUILD) && printf '%s\n' $(review_selected) | xargs -P $(REVIEW_JOBS) -n 1 sh -c '$(review_one)' review
	@cd $(REVIEW_BUILD) && passed=0; failed=0; \
	for run in $(review_selected); do $(review_verdict); done; \
	echo "review-runs $(REVIEW_NAME) on $(REVIEW_RTL): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
