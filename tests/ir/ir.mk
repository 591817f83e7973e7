# Static IR drop in scan shift, from the activity of the chain-shift simulation

ifndef ir_analysis
include tools/ir.mk
endif

BUILD ?= build
IR_BUILD := $(BUILD)/ir
IR_BACKEND_BUILD ?= $(BUILD)/backend
IR_DB ?= $(IR_BACKEND_BUILD)/11_eco.odb
IR_SPEF ?= $(IR_BACKEND_BUILD)/11_eco.spef
IR_NETLIST ?= $(IR_BACKEND_BUILD)/11_eco.v
IR_CHAINS ?= $(or $(FLOW_BUILD),$(BUILD)/flow)/scan_chains.json
IR_CONFIG ?= $(OUTLINE_SIGNOFF)
SHIFT_VCD ?= $(IR_BUILD)/shift/shift.vcd

# shift settings
# The limit is the specification's 3% per rail. The macros hold ce low in shift, so they see
# no access. We still charge each one 0.7 mW on top of its Liberty power, which is 3.5 mW
# scaled to the 200 MHz of its shift clock, as if it were accessed on every shift pulse.
SHIFT_IR_LIMIT_PCT := 3.0
SHIFT_MACRO_MW ?= 0.7

# The dump starts at a pulse of group 0 and holds 40 shift periods. We read 39 whole periods
# from 0.25 ns after its start, where no clock edge falls, so every group pulses 39 times.
SHIFT_WINDOW_PS := 250 195000

ir_need = @$(foreach file,$(1),test -s $(file) || { echo "missing input $(file)"; exit 1; };) true

# $(call ir_shift_settings,DATABASE,CONFIG,OUT)
ir_shift_settings = IR_DB=$(1) IR_SPEF=$(IR_SPEF) IR_SDC=constraints/shift.sdc IR_VCD=$(SHIFT_VCD) \
  IR_SCOPE=scan_shift_tb/dut IR_WINDOW_PS="$(SHIFT_WINDOW_PS)" IR_MACRO_MW=$(SHIFT_MACRO_MW) \
  IR_CONFIG=$(2) IR_OUT=$(3) IR_PREFIX=shift_ir IR_LIMIT_PCT=$(SHIFT_IR_LIMIT_PCT)

ir_summary = grep -E '^(FIGURE|FAIL|IR |window|activity|power|VDD:|VSS:)' $(1)

# Shift activity
# The scan shift check of the final netlist dumps it. A chain that does not shift fails here.
$(SHIFT_VCD): $(IR_NETLIST) $(IR_CHAINS)
	@mkdir -p $(@D)
	@rm -f $@.new
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(IR_NETLIST) SCAN_CHAINS=$(IR_CHAINS) \
	  SCAN_ACTIVITY=$@.new SCAN_SHIFT_DIR=$(@D)/scan > $(@D)/scan_shift.log 2>&1 \
	  || { tail -5 $(@D)/scan_shift.log; exit 1; }
	@grep -E '^(simulation|SCAN SHIFT|ACTIVITY)' $(@D)/scan/sim.log $(@D)/scan_shift.log | sed 's/^[^:]*://'
	@mv $@.new $@

.PHONY: shift-ir
shift-ir: $(SHIFT_VCD)
	$(call ir_need,$(IR_DB) $(IR_SPEF) $(IR_CONFIG))
	@mkdir -p $(IR_BUILD)/shift
	@start=$$(date +%s); \
	  $(call ir_analysis,$(call ir_shift_settings,$(IR_DB),$(IR_CONFIG),$(IR_BUILD)/shift),$(IR_BUILD)/shift/ir.log); \
	  status=$$?; $(call ir_summary,$(IR_BUILD)/shift/ir.log); \
	  echo "shift-ir: $$(( $$(date +%s) - start )) s, log in $(IR_BUILD)/shift/ir.log"; exit $$status

# Bad inputs
# cut-vias: VDD's M7 to M8 vias kept only in the west 50 um, so VDD must fail and VSS stay.
# unparsed-config: a power table with a supply setting that the check does not follow.
.PHONY: shift-ir-test shift-ir-cut-vias shift-ir-unparsed-config
shift-ir-cut-vias: $(SHIFT_VCD)
	$(call ir_need,$(IR_DB) $(IR_SPEF) $(IR_CONFIG))
	@mkdir -p $(IR_BUILD)/bad/cut_vias
	@rm -f $(IR_BUILD)/bad/cut_vias/result
	@$(call ir_cut_vias,$(IR_DB),$(IR_BUILD)/bad/cut_vias/grid.odb,$(IR_BUILD)/bad/cut_vias/make.log) \
	  || { tail -5 $(IR_BUILD)/bad/cut_vias/make.log; exit 1; }
	@grep '^removed' $(IR_BUILD)/bad/cut_vias/make.log
	@log=$(IR_BUILD)/bad/cut_vias/ir.log; \
	if $(call ir_analysis,$(call ir_shift_settings,$(IR_BUILD)/bad/cut_vias/grid.odb,$(IR_CONFIG),$(IR_BUILD)/bad/cut_vias),$$log); then \
	  echo "FAIL shift-ir passed on cut-vias, see $$log"; echo fail > $(IR_BUILD)/bad/cut_vias/result; \
	elif grep -q '^FAIL VDD drops' $$log && ! grep -q '^FAIL VSS' $$log; then \
	  echo "pass shift-ir fails on cut-vias: $$(grep '^FAIL VDD' $$log)"; echo pass > $(IR_BUILD)/bad/cut_vias/result; \
	else \
	  echo "FAIL shift-ir failed on cut-vias for another reason, see $$log"; echo fail > $(IR_BUILD)/bad/cut_vias/result; fi

shift-ir-unparsed-config: $(SHIFT_VCD)
	$(call ir_need,$(IR_DB) $(IR_SPEF) $(IR_CONFIG))
	@mkdir -p $(IR_BUILD)/bad/unparsed_config
	@rm -f $(IR_BUILD)/bad/unparsed_config/result
	@sed '/^\[power\]/a volts.VDD = 0.6' $(IR_CONFIG) > $(IR_BUILD)/bad/unparsed_config/config.toml
	@log=$(IR_BUILD)/bad/unparsed_config/ir.log; \
	if $(call ir_analysis,$(call ir_shift_settings,$(IR_DB),$(IR_BUILD)/bad/unparsed_config/config.toml,$(IR_BUILD)/bad/unparsed_config),$$log); then \
	  echo "FAIL shift-ir passed on unparsed-config, see $$log"; echo fail > $(IR_BUILD)/bad/unparsed_config/result; \
	elif grep -q '^FAIL unparsed line of the power table' $$log; then \
	  echo "pass shift-ir fails on unparsed-config: $$(grep '^FAIL' $$log)"; echo pass > $(IR_BUILD)/bad/unparsed_config/result; \
	else \
	  echo "FAIL shift-ir failed on unparsed-config for another reason, see $$log"; \
	  echo fail > $(IR_BUILD)/bad/unparsed_config/result; fi

shift-ir-test: shift-ir-cut-vias shift-ir-unparsed-config
	@passed=$$(cat $(IR_BUILD)/bad/*/result | grep -c pass); failed=$$(cat $(IR_BUILD)/bad/*/result | grep -vc pass); \
	  echo "shift-ir-test: $$passed passed, $$failed failed"; test $$failed -eq 0

# Planted faults for the sign-off's fault check, in the copy of the project that it makes:
# cut-vias writes the bad grid over the final database, unparsed-config adds the supply setting
# to the configuration that the check reads.
.PHONY: fault-plant-cut-vias fault-plant-unparsed-config
fault-plant-cut-vias:
	$(call ir_need,$(IR_DB))
	@mkdir -p $(IR_BUILD)/bad
	@$(call ir_cut_vias,$(IR_DB),$(IR_BUILD)/bad/planted.odb,$(IR_BUILD)/bad/plant_cut_vias.log) \
	  || { tail -5 $(IR_BUILD)/bad/plant_cut_vias.log; exit 1; }
	@grep '^removed' $(IR_BUILD)/bad/plant_cut_vias.log
	mv $(IR_BUILD)/bad/planted.odb $(IR_DB)

fault-plant-unparsed-config:
	sed -i '/^\[power\]/a volts.VDD = 0.6' $(IR_CONFIG)
	@grep -q '^volts.VDD = 0.6' $(IR_CONFIG) || { echo "not planted in $(IR_CONFIG)"; exit 1; }

# IR with the chip's bump grid off the slice's origin
# The sign-off's sources hold for a slice whose origin lies on the chip's bump grid, at (0, 0)
# modulo 100 um. Slices side by side at another pitch see the grid moved along x. For each
# offset in IR_OFFSETS (um, the slice origin's x modulo 100 on the chip grid) ir-offsets writes
# the outline's sign-off settings with the bump grid moved, runs sign-off's power and IR checks
# of the 1.1 GHz grade with them, and the shift IR check. Every run must pass.
IR_OFFSETS ?= 0 32 64.454 86
IR_OFFSET_BUILD := $(IR_BUILD)/offsets
.PHONY: ir-offsets
ir-offsets: $(SHIFT_VCD)
	@failed=0; for offset in $(IR_OFFSETS); do \
	    folder=$(IR_OFFSET_BUILD)/$$offset; rm -rf $$folder; mkdir -p $$folder/shift; \
	    bump_x=$$(python3 -c "print(round((25 - $$offset) % 100, 3))"); \
	    cp $(OUTLINE_SIGNOFF) $$folder/outline.toml; \
	    python3 scripts/size_outline.py --outline $(OUTLINE) write --netlist $(SYNTH_BUILD)/synth/uaru_fec.v \
	        --bump-x $$bump_x --config $$folder/outline.toml > $$folder/sources.log || { cat $$folder/sources.log; exit 1; }; \
	    sed -e "s|signoff/uaru_fec_outline_$(OUTLINE).toml|$$folder/outline.toml|" \
	        -e "1a name = \"uaru_fec$(OUTLINE_SUFFIX)_bump_$$offset\"" signoff/uaru_fec$(OUTLINE_SUFFIX)_1g1.toml \
	        | sed 's/\(_bump_[0-9]*\)\.\([0-9]*\)"/\1_\2"/' > $$folder/config.toml; \
	    signoff run $$folder/config.toml --only power,ir --out $$folder/signoff -j $(THREADS) > $$folder/signoff.log 2>&1; \
	    $(call ir_analysis,$(call ir_shift_settings,$(IR_DB),$$folder/outline.toml,$$folder/shift),$$folder/shift.log); \
	    shift=$$?; \
	    figures=$$(python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	        print(" ".join(i["name"] + " " + i["text"].split(" (")[0] for i in r["checks"]["ir"]["items"]))' \
	        $$folder/signoff/report.json 2>/dev/null); \
	    verdict=$$(tail -1 $$folder/signoff.log | cut -d" " -f1-3); \
	    echo "offset $$offset um (first bump column at x = $$bump_x um): $$verdict $$figures; shift: $$(grep -E '^FIGURE shift_ir_v' $$folder/shift.log | tr '\n' ' ')"; \
	    grep -q 'SIGNOFF PARTIAL' $$folder/signoff.log && grep -q '^PASS  ir' $$folder/signoff.log && [ $$shift = 0 ] || failed=1; \
	    done; exit $$failed

# Functional IR at the peak load
# The workload run of the testbench drives the final netlist with the peak case, input at a rate
# just above the decoding threshold, and dumps the nets. No window of that run has every update
# queue busy, so the peak is bounded instead: every net takes the toggle count of its own busiest
# window of 1,500 cycles, from cycle 100 on. The drop at that activity is judged at 1.25 times its
# power against the specification's 3%. Each grade runs at its own period, and a macro accessed
# every cycle draws the specification's 3.5 mW at 1 GHz, scaled with the clock.
PEAK_CASE := peak
PEAK_WINDOW_CYCLES := 1500
PEAK_STEP_CYCLES := 50
PEAK_FROM_CYCLES := 100
PEAK_SCALE := 1.25
PEAK_IR_LIMIT_PCT := 3.0
PEAK_PERIODS_PS ?= 1000 909
PEAK_BUILD := $(IR_BUILD)/peak
PEAK_TOOL := $(IR_BUILD)/tools/peak_activity
PEAK_BENCH := tb/uaru_fec_tb.sv tb/uaru_fec_activity_dump.sv

peak_ns = $(shell python3 -c "print($(1) / 1000)")
peak_run_cycles = sed -n 's/^RESULT test=workload misses=[0-9]* cycles=\([0-9]*\)$$/\1/p' $(1)
# $(call peak_count,DUMP,PEAK_DUMP,PERIOD_PS,RUN_CYCLES)
peak_count = $(PEAK_TOOL) --vcd $(1) --out $(2) --clock uaru_fec_tb.dut.clk --period-ps $(3) \
  --window $(PEAK_WINDOW_CYCLES) --step $(PEAK_STEP_CYCLES) --from-cycles $(PEAK_FROM_CYCLES) --run-cycles $(4)
peak_macro_mw = $(shell python3 -c "print(round(3.5 * 1000 / $(1), 3))")

$(PEAK_TOOL): scripts/peak_activity.cpp
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -Wall -o $@ $<

# $(call peak_ir_settings,DATABASE,PERIOD_PS,DUMP,OUT)
peak_ir_settings = CLK_PERIOD_PS=$(2) IR_DB=$(1) IR_SPEF=$(IR_SPEF) IR_SDC=constraints/func.sdc IR_VCD=$(3) \
  IR_SCOPE=uaru_fec_tb/dut IR_MACRO_MW=$(call peak_macro_mw,$(2)) IR_CONFIG=$(IR_CONFIG) IR_OUT=$(4) \
  IR_PREFIX=peak_ir IR_LIMIT_PCT=$(PEAK_IR_LIMIT_PCT) IR_POWER_SCALE=$(PEAK_SCALE)

# Netlist run and peak dump of one grade, named by its period in ps
$(PEAK_BUILD)/%/peak.vcd: $(PEAK_TOOL) $(SCAN_CELLS) $(IR_NETLIST) tests/cases/$(PEAK_CASE).err $(PEAK_BENCH)
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/workload.vcd
	@python3 scripts/scan_shift/sim_files.py --netlist $(IR_NETLIST) --liberty $(SCAN_PINS) --models $(SCAN_MODELS) \
	  --bench $(IR_NETLIST) $(PEAK_BENCH) --out $(@D) --name workload > $(@D)/files.log || { cat $(@D)/files.log; exit 1; }
	@start=$$(date +%s); \
	  $(call simulate_bench_netlist,$(@D)/workload.f,uaru_fec_tb,+test=workload +case=$(PEAK_CASE) \
	    +period_ns=$(call peak_ns,$*) +activity=$(@D)/workload.vcd) > $(@D)/sim.log 2>&1; \
	  echo "netlist run at $(call peak_ns,$*) ns: $$(( $$(date +%s) - start )) s, $$(grep -c '^FIGURE' $(@D)/sim.log) figures"
	@$(call bench_passed,$(@D)/sim.log) || { echo "FAIL the workload run on the netlist did not pass, see $(@D)/sim.log"; exit 1; }
	@grep -E '^FIGURE (block_cycles|busy_start_ns|busy_end_ns) ' $(@D)/sim.log
	@cycles=$$($(call peak_run_cycles,$(@D)/sim.log)); test -n "$$cycles" || { echo "FAIL no cycle count in $(@D)/sim.log"; exit 1; }; \
	  $(call peak_count,$(@D)/workload.vcd,$@.new,$*,$$cycles) > $(@D)/peak.log 2>&1; \
	  status=$$?; cat $(@D)/peak.log; test $$status -eq 0
	@mv $@.new $@

# The dumps stay for the check's bad inputs and for a later look
.SECONDARY: $(foreach period,$(PEAK_PERIODS_PS),$(PEAK_BUILD)/$(period)/peak.vcd)

.PHONY: peak-ir
peak-ir: $(foreach period,$(PEAK_PERIODS_PS),peak-ir-$(period))

peak-ir-%: $(PEAK_BUILD)/%/peak.vcd
	$(call ir_need,$(IR_DB) $(IR_SPEF) $(IR_CONFIG))
	@start=$$(date +%s); \
	  $(call ir_analysis,$(call peak_ir_settings,$(IR_DB),$*,$<,$(PEAK_BUILD)/$*),$(PEAK_BUILD)/$*/ir.log); \
	  status=$$?; $(call ir_summary,$(PEAK_BUILD)/$*/ir.log); \
	  echo "peak-ir at $* ps: $$(( $$(date +%s) - start )) s, log in $(PEAK_BUILD)/$*/ir.log"; exit $$status

# Bad inputs
# bad-case: a peak case with a word out of range, so the workload run on the netlist must fail.
# short-dump: the first tenth of the 1 GHz run's dump, as from a run that stopped early.
# cut-vias: the peak dump on the grid with VDD's M7 to M8 vias cut, so VDD must fail and VSS stay.
PEAK_BAD_CASE := ir/bad_peak
PEAK_TEST_PERIOD := 1000

.PHONY: peak-ir-test peak-ir-bad-case peak-ir-short-dump peak-ir-cut-vias
peak-ir-bad-case: $(PEAK_TOOL) $(SCAN_CELLS)
	@rm -rf $(PEAK_BUILD)/bad/case; mkdir -p $(PEAK_BUILD)/bad/case
	@if $(MAKE) --no-print-directory $(PEAK_BUILD)/bad/case/$(PEAK_TEST_PERIOD)/peak.vcd PEAK_CASE=$(PEAK_BAD_CASE) \
	    PEAK_BUILD=$(PEAK_BUILD)/bad/case > $(PEAK_BUILD)/bad/case/check.log 2>&1; then \
	  echo "FAIL peak-ir passed on bad-case, see $(PEAK_BUILD)/bad/case/check.log"; echo fail > $(PEAK_BUILD)/bad/case/result; \
	elif grep -q '^FAIL the workload run on the netlist did not pass' $(PEAK_BUILD)/bad/case/check.log \
	    && grep -q 'could not be read\|word [0-9]* is' $(PEAK_BUILD)/bad/case/$(PEAK_TEST_PERIOD)/sim.log; then \
	  echo "pass peak-ir fails on bad-case: $$(grep -m1 '^MISS' $(PEAK_BUILD)/bad/case/$(PEAK_TEST_PERIOD)/sim.log)"; \
	  echo pass > $(PEAK_BUILD)/bad/case/result; \
	else \
	  echo "FAIL peak-ir failed on bad-case for another reason, see $(PEAK_BUILD)/bad/case/check.log"; \
	  echo fail > $(PEAK_BUILD)/bad/case/result; fi

peak-ir-short-dump: $(PEAK_BUILD)/$(PEAK_TEST_PERIOD)/peak.vcd
	@mkdir -p $(PEAK_BUILD)/bad/short_dump
	@lines=$$(wc -l < $(PEAK_BUILD)/$(PEAK_TEST_PERIOD)/workload.vcd); \
	  head -n $$(( lines / 10 )) $(PEAK_BUILD)/$(PEAK_TEST_PERIOD)/workload.vcd > $(PEAK_BUILD)/bad/short_dump/workload.vcd
	@log=$(PEAK_BUILD)/bad/short_dump/peak.log; \
	cycles=$$($(call peak_run_cycles,$(PEAK_BUILD)/$(PEAK_TEST_PERIOD)/sim.log)); \
	if $(call peak_count,$(PEAK_BUILD)/bad/short_dump/workload.vcd,$(PEAK_BUILD)/bad/short_dump/peak.vcd,$(PEAK_TEST_PERIOD),$$cycles) \
	    > $$log 2>&1; then \
	  echo "FAIL peak-ir passed on short-dump, see $$log"; echo fail > $(PEAK_BUILD)/bad/short_dump/result; \
	elif grep -q '^FAIL the dump ends after .* before the run' $$log; then \
	  echo "pass peak-ir fails on short-dump: $$(grep '^FAIL' $$log)"; echo pass > $(PEAK_BUILD)/bad/short_dump/result; \
	else \
	  echo "FAIL peak-ir failed on short-dump for another reason, see $$log"; echo fail > $(PEAK_BUILD)/bad/short_dump/result; fi

peak-ir-cut-vias: $(PEAK_BUILD)/$(PEAK_TEST_PERIOD)/peak.vcd
	$(call ir_need,$(IR_DB) $(IR_SPEF) $(IR_CONFIG))
	@mkdir -p $(PEAK_BUILD)/bad/cut_vias
	@$(call ir_cut_vias,$(IR_DB),$(PEAK_BUILD)/bad/cut_vias/grid.odb,$(PEAK_BUILD)/bad/cut_vias/make.log) \
	  || { tail -5 $(PEAK_BUILD)/bad/cut_vias/make.log; exit 1; }
	@log=$(PEAK_BUILD)/bad/cut_vias/ir.log; \
	if $(call ir_analysis,$(call peak_ir_settings,$(PEAK_BUILD)/bad/cut_vias/grid.odb,$(PEAK_TEST_PERIOD),$<,$(PEAK_BUILD)/bad/cut_vias),$$log); then \
	  echo "FAIL peak-ir passed on cut-vias, see $$log"; echo fail > $(PEAK_BUILD)/bad/cut_vias/result; \
	elif grep -q '^FAIL VDD drops' $$log && ! grep -q '^FAIL VSS' $$log; then \
	  echo "pass peak-ir fails on cut-vias: $$(grep '^FAIL VDD' $$log)"; echo pass > $(PEAK_BUILD)/bad/cut_vias/result; \
	else \
	  echo "FAIL peak-ir failed on cut-vias for another reason, see $$log"; echo fail > $(PEAK_BUILD)/bad/cut_vias/result; fi

peak-ir-test: peak-ir-bad-case peak-ir-short-dump peak-ir-cut-vias
	@passed=$$(cat $(PEAK_BUILD)/bad/*/result | grep -c pass); failed=$$(cat $(PEAK_BUILD)/bad/*/result | grep -vc pass); \
	  echo "peak-ir-test: $$passed passed, $$failed failed"; test $$failed -eq 0

# Activity of the units and update queues in the peak case, from the RTL
# It shows where each unit and queue is busiest, and whether any window has every queue busy.
PEAK_RTL_BUILD := $(IR_BUILD)/peak_rtl

$(PEAK_RTL_BUILD)/uaru_fec_tb: $(bench_files) tb/uaru_fec_activity.sv
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps -j 2 \
	  --x-initial unique --x-assign unique --Mdir $(@D)/obj --top-module uaru_fec_tb -o ../uaru_fec_tb \
	  $(bench_files) tb/uaru_fec_activity.sv > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

.PHONY: peak-activity-report
peak-activity-report: $(PEAK_RTL_BUILD)/uaru_fec_tb
	@$< +test=workload +case=$(PEAK_CASE) +period_ns=1.0 > $(PEAK_RTL_BUILD)/run.log 2>&1; \
	  $(call bench_passed,$(PEAK_RTL_BUILD)/run.log) || { echo "FAIL the peak case did not pass, see $(PEAK_RTL_BUILD)/run.log"; exit 1; }
	@grep -q '^ACTIVITY' $(PEAK_RTL_BUILD)/run.log || { echo "FAIL no activity figures in $(PEAK_RTL_BUILD)/run.log"; exit 1; }
	@grep '^ACTIVITY' $(PEAK_RTL_BUILD)/run.log

# Draws at the peak rate, ranked by the sum of each unit's and queue's busiest window in the RTL.
# The peak case is the busiest of them.
PEAK_SCREEN_SEEDS := 1001-1100
PEAK_SCREEN := $(PEAK_RTL_BUILD)/screen
PEAK_SCREEN_JOBS ?= 8

.PHONY: peak-screen
peak-screen: $(PEAK_RTL_BUILD)/uaru_fec_tb
	@rm -rf $(PEAK_SCREEN) && mkdir -p $(PEAK_SCREEN)/logs
	@OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1 python3 model/sample.py --peak \
	  --out $(PEAK_SCREEN) --seeds $(PEAK_SCREEN_SEEDS) > $(PEAK_SCREEN)/cases.log
	@cd $(PEAK_SCREEN) && seq $(subst -, ,$(PEAK_SCREEN_SEEDS)) | xargs -P $(PEAK_SCREEN_JOBS) -n 1 \
	  sh -c '../uaru_fec_tb +test=workload +case=peak_$$1 +period_ns=1.0 > logs/peak_$$1.log 2>&1' screen
	@python3 scripts/peak_screen.py --folder $(PEAK_SCREEN) --first $(word 1,$(subst -, ,$(PEAK_SCREEN_SEEDS))) \
	  --last $(word 2,$(subst -, ,$(PEAK_SCREEN_SEEDS)))
