# Cycle account of the epochs: make account ACCOUNT_RTL=<rtl folder> ACCOUNT_CASES="<case files or sample seeds>"

BUILD ?= build
VERILATOR ?= verilator

ACCOUNT_BUILD := $(BUILD)/account
ACCOUNT_RTL ?= rtl
ACCOUNT_CASES ?= tests/cases/workload.err
ACCOUNT_SAMPLE ?= $(BUILD)/sample/before_1g3
ACCOUNT_JOBS ?= 3

# One model per RTL folder, named after it
account_tag := $(notdir $(patsubst %/,%,$(ACCOUNT_RTL)))
account_model := $(ACCOUNT_BUILD)/model_$(account_tag)/uaru_fec_tb
account_files := $(wildcard $(ACCOUNT_RTL)/*_pkg.sv) \
  $(filter-out $(wildcard $(ACCOUNT_RTL)/*_pkg.sv),$(sort $(wildcard $(ACCOUNT_RTL)/*.sv))) \
  $(sort $(wildcard tb/models/*.sv)) tb/uaru_fec_tb.sv tb/uaru_fec_probe.sv tb/uaru_fec_account.sv

# The model is built again when the content or the list of its sources changes, not their dates
.PHONY: account-always
account-always:

$(ACCOUNT_BUILD)/model_$(account_tag)/account.key: account-always
	@test -n "$(wildcard $(ACCOUNT_RTL)/*.sv)" || { echo "account: no RTL in $(ACCOUNT_RTL)"; exit 1; }
	@mkdir -p $(@D)
	@{ echo $(account_files); cat $(account_files) tests/account.mk; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(account_model): $(ACCOUNT_BUILD)/model_$(account_tag)/account.key
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps -j $(ACCOUNT_JOBS) \
	  --x-initial unique --x-assign unique \
	  --Mdir $(@D) --top-module uaru_fec_tb -o uaru_fec_tb $(account_files) \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

# A case runs in a folder of its own, since the bench reads tests/cases/<name>.err.
# A number stands for the sample draw of that seed.
define account_run
item=$$1; \
case "$$item" in \
  *[!0-9]*) file=$$item ;; \
  *) file=$(ACCOUNT_SAMPLE)/tests/cases/sample_$$item.err ;; \
esac; \
name=$$(basename $$file .err); \
log=$(ACCOUNT_BUILD)/$$name.log; \
if [ ! -f "$$file" ]; then echo "ERROR account: case $$file not found" > $$log; echo "missing $$file"; exit 0; fi; \
folder=$(ACCOUNT_BUILD)/run/$$name; \
mkdir -p $$folder/tests/cases && cp $$file $$folder/tests/cases/$$name.err; \
model=$$(realpath $(account_model)); \
( cd $$folder && timeout 600 $$model +verilator+seed+1 +test=workload +case=$$name +period_ns=1.0 ) > $$log 2>&1; \
echo "ran $$name ($$log)"
endef

.PHONY: account
account: $(account_model)
	@mkdir -p $(ACCOUNT_BUILD)
	@printf '%s\n' $(ACCOUNT_CASES) | xargs -P $(ACCOUNT_JOBS) -I{} sh -c '$(account_run)' account {}
	@table=$(ACCOUNT_BUILD)/table_$(account_tag).txt; \
	printf '%-14s %7s %8s %8s %8s %8s %8s %8s %8s %8s %s\n' case epochs period ingest source carry_in tail target \
	  after other status > $$table; \
	failed=0; \
	for item in $(ACCOUNT_CASES); do \
	  case "$$item" in *[!0-9]*) name=$$(basename $$item .err) ;; *) name=sample_$$item ;; esac; \
	  log=$(ACCOUNT_BUILD)/$$name.log; \
	  status=pass; \
	  if ! grep -q '^ACCOUNT 0 errors' $$log || grep -Eq '^ERROR|%Error|BENCH FAIL' $$log \
	     || ! grep -q '^BENCH PASS' $$log; then status=FAIL; failed=$$((failed + 1)); fi; \
	  awk -v name=$$name -v status=$$status ' \
	    /^ACCOUNT mean over/ { epochs = $$4 } \
	    /^ACCOUNT mean / { value[$$3] = $$4 } \
	    END { other = value["chain_admission_phase"] + value["chain_carry_wait"] + value["chain_between"] \
	            + value["chain_admission_wait"]; \
	          printf "%-14s %7s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %s\n", name, epochs, value["epoch"], \
	            value["chain_ingest"], value["chain_source_sweep"], value["chain_carry_in"], value["chain_phase_tail"], \
	            value["chain_target_sweep"], value["chain_source_after"], other, status }' $$log >> $$table; \
	done; \
	cat $$table; \
	test $$failed -eq 0
