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
  tb/uaru_fec_final_monitor.sv tb/uaru_fec_retire_stall.sv tb/uaru_fec_carry_stall.sv

# Release 1.3 has no epoch rule 5, so its build leaves out the monitor's counts of the rule
REVIEW_RULE5 ?= $(if $(shell grep -lw target_phase_next $(REVIEW_RTL)/*.sv 2>/dev/null),1,0)
review_defines = $(if $(filter 1,$(REVIEW_RULE5)),+define+FINAL_MONITOR_RULE5)

# Finding and plusargs of each run, without spaces. Draw 1073 is left out of S60's runs
# because EPOCH_CAP's reset value cuts 2 of its sweeps with every fix in (S64), so its
# capped run fails for a reason of its own. The M26 runs stall retire over every
# carry-in, so that a carry-in starts and ends inside a phase that sweeps its source
# and the target's phase keeps the target by its own term alone, the term that
# mutant 26 of release 2.0's sign-off changes. Only the RTL assertion that the
# target's phase sweeps the target sees that mutant.
review_runs := \
  S58/+test=workload+case=sample_1002+stall_epochs_first=11+stall_epochs_last=11 \
  S59/+test=workload+case=sample_1001+stall_epochs_first=6+stall_epochs_last=18 \
  S60/+test=capped_workload+case=sample_1035 \
  S60/+test=capped_workload+case=sample_1049 \
  S60/+test=capped_workload+case=sample_1064 \
  S60/+test=capped_workload+case=sample_1097 \
  S57/+test=capped_workload+case=sample_1020 \
  M26/+test=workload+case=sample_1007+carry_stall_first=6+carry_stall_last=18 \
  M26/+test=workload+case=sample_1082+carry_stall_first=6+carry_stall_last=18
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

# Late flush of design review S61: flush_chain with its flush moved to each of
# LATE_FLUSH_DELAYS cycles after the last payload beat (tb/uaru_fec_late_flush.sv)
#   make review-late-flush LATE_FLUSH_RTL=<rtl folder> LATE_FLUSH_NAME=<label>

LATE_FLUSH_RTL ?= rtl
LATE_FLUSH_NAME ?= current
LATE_FLUSH_DELAYS ?= $(shell seq 1000 50 2950)
LATE_FLUSH_JOBS ?= 4
LATE_FLUSH_TIMEOUT ?= 300
LATE_FLUSH_BUILD = $(BUILD)/late_flush/$(LATE_FLUSH_NAME)

late_flush_files = $(wildcard $(LATE_FLUSH_RTL)/*_pkg.sv) \
  $(filter-out $(wildcard $(LATE_FLUSH_RTL)/*_pkg.sv),$(sort $(wildcard $(LATE_FLUSH_RTL)/*.sv))) \
  $(sort $(wildcard tb/models/*.sv)) tb/uaru_fec_tb.sv tb/uaru_fec_probe.sv tb/uaru_fec_final_monitor.sv \
  tb/uaru_fec_late_flush.sv tb/uaru_fec_late_flush_watch.sv
late_flush_defines = $(if $(shell grep -lw target_phase_next $(LATE_FLUSH_RTL)/*.sv 2>/dev/null),+define+FINAL_MONITOR_RULE5)

# One delay from the project's root, where the bench finds tests/cases. A failed
# RTL assertion does not stop the run, so that the final-sweep monitor and the
# bench still give their own verdicts; the assertion's line fails it all the same.
late_flush_one = log=$(LATE_FLUSH_BUILD)/logs/delay_$$1.log; \
  timeout $(LATE_FLUSH_TIMEOUT) $(LATE_FLUSH_BUILD)/verilator/uaru_fec_tb +test=flush_chain +late_flush_delay=$$1 \
    +period_ns=1.0 +verilator+seed+1 +verilator+error+limit+100 > $$log 2>&1; \
  echo $$? > $$log.status

# A delay passes as a review run does. It reaches S61's case when the flush
# comes while the next final boundary runs joined to a phase of the other parity.
late_flush_verdict = log=$(LATE_FLUSH_BUILD)/logs/delay_$$delay.log; \
  status=$$(cat $$log.status 2>/dev/null || echo none); \
  last=$$(grep -v '^- ' $$log 2>/dev/null | tail -n 1); \
  first=$$(grep -m 1 -E 'MISS|ERROR' $$log 2>/dev/null); \
  assertion=$$(grep -m 1 -E '%Error' $$log 2>/dev/null); \
  if grep -q '^NOTE late flush watch .*the next final one' $$log 2>/dev/null; then \
    reached=$$((reached + 1)); where="flush in the joined phase of the next final boundary"; \
  else where="flush outside it"; fi; \
  if [ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ] && [ -z "$$first$$assertion" ]; then \
    passed=$$((passed + 1)); echo "PASS delay $$delay, $$where"; \
  else \
    failed=$$((failed + 1)); \
    if [ "$$status" = 124 ]; then why="timed out after $(LATE_FLUSH_TIMEOUT) s"; \
    elif [ -n "$$first$$assertion" ]; then why=$$(echo "$$first $$assertion" | sed 's/^ //; s/ $$//'); \
    else why="exit $$status, last line: $$last"; fi; \
    echo "FAIL delay $$delay, $$where: $$why"; \
  fi

$(LATE_FLUSH_BUILD)/late_flush.key: review-always
	@test -n "$(filter $(LATE_FLUSH_RTL)/%,$(late_flush_files))" || { echo "review-late-flush: no RTL in $(LATE_FLUSH_RTL)" >&2; exit 1; }
	@mkdir -p $(@D)
	@{ echo $(late_flush_files) $(late_flush_defines); cat $(late_flush_files) tests/review.mk; $(VERILATOR) --version; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The sign-off bench check's options, where unknown values become fixed patterns
$(LATE_FLUSH_BUILD)/verilator/uaru_fec_tb: $(LATE_FLUSH_BUILD)/late_flush.key
	@mkdir -p $(LATE_FLUSH_BUILD)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps -j 2 \
	  --x-initial unique --x-assign unique $(late_flush_defines) \
	  --Mdir $(LATE_FLUSH_BUILD)/verilator --top-module uaru_fec_tb -o uaru_fec_tb $(late_flush_files) \
	  > $(LATE_FLUSH_BUILD)/verilator.build.log 2>&1 || { tail -n 20 $(LATE_FLUSH_BUILD)/verilator.build.log; exit 1; }

.PHONY: review-late-flush
review-late-flush: $(LATE_FLUSH_BUILD)/verilator/uaru_fec_tb
	@test -n "$(strip $(LATE_FLUSH_DELAYS))" || { echo "review-late-flush: no delay given" >&2; exit 1; }
	@rm -rf $(LATE_FLUSH_BUILD)/logs && mkdir -p $(LATE_FLUSH_BUILD)/logs
	@printf '%s\n' $(LATE_FLUSH_DELAYS) | xargs -P $(LATE_FLUSH_JOBS) -n 1 sh -c '$(late_flush_one)' late-flush
	@passed=0; failed=0; reached=0; \
	for delay in $(LATE_FLUSH_DELAYS); do $(late_flush_verdict); done; \
	echo "review-late-flush $(LATE_FLUSH_NAME) on $(LATE_FLUSH_RTL): $$passed passed, $$failed failed; the flush came in the joined phase of the next final boundary at $$reached delays"; \
	test $$failed -eq 0 || exit 1; \
	test $$reached -gt 0 || { echo "review-late-flush: no delay reached design review S61's case" >&2; exit 1; }
