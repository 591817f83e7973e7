# Flow stages and their dependencies
#
# Each stage has a key file holding a hash of its inputs' content: its scripts, the constraints,
# the key of the stage before it and the settings that change its result. A key file is rewritten
# only when the hash changes, so a stage reruns when its inputs change and not when their dates do.

SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_SETUP := flow/setup.tcl flow/rc.tcl

.PHONY: flow-always
flow-always:

# $(call stage_key,KEY,FILES,UPSTREAM_KEY,SETTINGS)
define stage_key
$(1): $(3) flow-always
	@mkdir -p $$(@D)
	@{ cat $(2) $(3) /dev/null; echo '$(4)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_key,$(SYNTH_BUILD)/synth.key,$(RTL_FILES) tools/synthesis.tcl $(SDC_FILES),,LOCATORS=$(LOCATORS) CLK_PERIOD_PS=$(CLK_PERIOD_PS)))
$(eval $(call stage_key,$(FLOW_BUILD)/1_floorplan.key,$(FLOW_SETUP) flow/floorplan.tcl $(OUTLINE_FILES) $(SDC_FILES) $(FLOW_FAULT),$(SYNTH_BUILD)/synth.key,THREADS=$(THREADS) SDC=$(FLOW_SDC)$(OUTLINE_SETTING)))
$(eval $(call stage_key,$(FLOW_BUILD)/2_grid.key,$(FLOW_SETUP) flow/power_grid.tcl flow/check_supply.tcl,$(FLOW_BUILD)/1_floorplan.key,THREADS=$(THREADS)))
$(eval $(call stage_key,$(FLOW_BUILD)/3_scan.key,$(FLOW_SETUP) flow/scan_swap.tcl,$(FLOW_BUILD)/2_grid.key,THREADS=$(THREADS)))
$(eval $(call stage_key,$(FLOW_BUILD)/3_spare.key,$(FLOW_SETUP) flow/spare_cells.tcl,$(FLOW_BUILD)/3_scan.key,THREADS=$(THREADS)))
$(eval $(call stage_key,$(FLOW_BUILD)/4_global.key,$(FLOW_SETUP) flow/global_place.tcl flow/check_supply.tcl $(SDC_FILES) $(FLOW_FAULT),$(FLOW_BUILD)/3_spare.key,THREADS=$(THREADS) SDC=$(FLOW_SDC)))
$(eval $(call stage_key,$(FLOW_BUILD)/5_stitch.key,$(FLOW_SETUP) flow/scan_stitch.tcl,$(FLOW_BUILD)/4_global.key,THREADS=$(THREADS)))
$(eval $(call stage_key,$(FLOW_BUILD)/6_place.key,$(FLOW_SETUP) flow/detail_place.tcl $(SDC_FILES),$(FLOW_BUILD)/5_stitch.key,THREADS=$(THREADS)))

# results
$(SYNTH_BUILD)/synth/uaru_fec.v: $(SYNTH_BUILD)/synth.key
$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.key | $(SYNTH_BUILD)/synth/uaru_fec.v
$(FLOW_BUILD)/2_grid.odb: $(FLOW_BUILD)/2_grid.key | $(FLOW_BUILD)/1_floorplan.odb
$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/3_scan.key | $(FLOW_BUILD)/2_grid.odb
$(FLOW_BUILD)/3_spare.odb: $(FLOW_BUILD)/3_spare.key | $(FLOW_BUILD)/3_scan.odb
$(FLOW_BUILD)/4_global.odb: $(FLOW_BUILD)/4_global.key | $(FLOW_BUILD)/3_spare.odb
$(FLOW_BUILD)/5_stitch.odb: $(FLOW_BUILD)/5_stitch.key | $(FLOW_BUILD)/4_global.odb
$(FLOW_BUILD)/6_place.odb: $(FLOW_BUILD)/6_place.key | $(FLOW_BUILD)/5_stitch.odb

.PHONY: synth floorplan grid scan spare global stitch place
synth: $(SYNTH_BUILD)/synth/uaru_fec.v
floorplan: $(FLOW_BUILD)/1_floorplan.odb
grid: $(FLOW_BUILD)/2_grid.odb
scan: $(FLOW_BUILD)/3_scan.odb
spare: $(FLOW_BUILD)/3_spare.odb
global: $(FLOW_BUILD)/4_global.odb
stitch: $(FLOW_BUILD)/5_stitch.odb
place: $(FLOW_BUILD)/6_place.odb

# floorplan and scan targets
.PHONY: check-floorplan
check-floorplan: $(FLOW_BUILD)/6_place.odb
	python3 scripts/check_floorplan.py --outline $(OUTLINE) --def $(FLOW_BUILD)/6_place.def \
	    --chains $(FLOW_BUILD)/scan_chains.json --flow flow

# equivalence, early sign-off and CI
# Only an exit of 0 from the checker passes; a time-out or an undecided proof fails.
EQUIV_BUDGET ?= 900
EQUIV_GROUPS_BUDGET ?= 300

.PHONY: equiv equiv-rtl-groups early ci-flow
equiv: $(FLOW_BUILD)/equiv/pass
equiv-rtl-groups: $(FLOW_BUILD)/equiv_rtl_groups/pass

# The early runs get folders of their own, so they never empty that of a whole sign-off run.
early: $(FLOW_BUILD)/6_place.odb
	signoff run signoff/uaru_fec$(OUTLINE_SUFFIX).toml --early $(FLOW_BUILD)/6_place.def --out $(FLOW_BUILD)/early -j $(THREADS)
	signoff run signoff/uaru_fec$(OUTLINE_SUFFIX)_1g1.toml --early $(FLOW_BUILD)/6_place.def --out $(FLOW_BUILD)/early_1g1 -j $(THREADS)

ci-flow: place check-flow-faults check-floorplan-faults

# Each case plants one fault that the flow must stop at, in a build of its own that starts
# from the synthesized netlist.
FAULT_CASES := unmatched unconstrained macro_overlap supply_cut split_synchronizer \
    split_synchronizer_renamed
FAULT_STAGE_unmatched := floorplan
FAULT_STAGE_unconstrained := global
FAULT_STAGE_macro_overlap := floorplan
FAULT_STAGE_supply_cut := global
FAULT_STAGE_split_synchronizer := stitch
FAULT_STAGE_split_synchronizer_renamed := stitch
FAULT_ARGS_unmatched := FLOW_SDC=tests/cases/flow/unmatched.sdc
FAULT_ARGS_unconstrained := FLOW_SDC=tests/cases/flow/unconstrained.sdc
FAULT_ARGS_macro_overlap := FLOW_FAULT=tests/cases/flow/macro_overlap.tcl
FAULT_ARGS_supply_cut := FLOW_FAULT=tests/cases/flow/supply_cut.tcl
FAULT_ARGS_split_synchronizer := FLOW_FAULT=tests/cases/flow/split_synchronizer.tcl
FAULT_ARGS_split_synchronizer_renamed := FLOW_FAULT=tests/cases/flow/split_synchronizer_renamed.tcl
FAULT_SAYS_unmatched := a constraint matches nothing
FAULT_SAYS_unconstrained := unconstrained endpoints
FAULT_SAYS_macro_overlap := overlaps
FAULT_SAYS_supply_cut := supply pins are not on their supply net
FAULT_SAYS_split_synchronizer := synchronizer stages
FAULT_SAYS_split_synchronizer_renamed := synchronizer stages

define fault_case
.PHONY: fault-$(1)
fault-$(1): $(FLOW_BUILD)/synth/uaru_fec.v
	@rm -rf $(FLOW_BUILD)/faults/$(1) && mkdir -p $(FLOW_BUILD)/faults/$(1)
	@cp -rp $(FLOW_BUILD)/synth $(FLOW_BUILD)/synth.key $(FLOW_BUILD)/faults/$(1)/
	@if $(MAKE) --no-print-directory FLOW_BUILD=$(FLOW_BUILD)/faults/$(1) $(FAULT_ARGS_$(1)) \
	    $(FAULT_STAGE_$(1)) > $(FLOW_BUILD)/faults/$(1)/make.log 2>&1; then \
	    echo "fault $(1): the flow went on"; exit 1; fi
	@grep -q "$(FAULT_SAYS_$(1))" $(FLOW_BUILD)/faults/$(1)/make.log \
	    || { echo "fault $(1): the flow stopped for another reason"; tail -5 $(FLOW_BUILD)/faults/$(1)/make.log; exit 1; }
	@echo "fault $(1): the flow stopped on it"
endef
$(foreach case,$(FAULT_CASES),$(eval $(call fault_case,$(case))))

.PHONY: check-flow-faults
check-flow-faults: $(addprefix fault-,$(FAULT_CASES))

# The floorplan check on a broken placement, chain file and layer setting must fail.
.PHONY: check-floorplan-faults
check-floorplan-faults:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan/broken_placement.def \
	    --chains tests/cases/floorplan/broken_chains.json --flow tests/cases/floorplan/high_layers \
	    > $(FLOW_BUILD)/floorplan_faults.log; then echo "floorplan check passed a broken placement"; exit 1; fi
	@for expected in 'FAIL outline' 'pins off their side' 'clock-control flops in the chains' \
	    'breaks in the chains' 'inside the macro keep-outs' 'layer settings above M7'; do \
	    grep -q "$$expected" $(FLOW_BUILD)/floorplan_faults.log || { echo "missed: $$expected"; exit 1; }; done
	@echo "floorplan check: every planted fault found"

# The portrait outline's floorplan check on bad copies of its own placed DEF: the landscape die,
# a macro off the west edge, two pair rows closer than 14 um, an upright north row, a scan pin
# beside a macro and test_clk on the south edge. Each must fail with its own message.
PORTRAIT_FAULTS := $(FLOW_BUILD)/portrait_faults
.PHONY: check-floorplan-portrait-faults
check-floorplan-portrait-faults: $(FLOW_BUILD)/6_place.odb
	@test "$(OUTLINE)" = portrait || { echo "check-floorplan-portrait-faults needs OUTLINE=portrait"; exit 1; }
	@rm -rf $(PORTRAIT_FAULTS)
	@python3 tests/cases/floorplan/portrait_faults.py --def $(FLOW_BUILD)/6_place.def --out $(PORTRAIT_FAULTS) \
	    > $(PORTRAIT_FAULTS).list
	@failed=0; while IFS="$$(printf '\t')" read -r name says; do \
	    if python3 scripts/check_floorplan.py --outline portrait --def $(PORTRAIT_FAULTS)/$$name.def \
	        --chains $(FLOW_BUILD)/scan_chains.json --flow flow > $(PORTRAIT_FAULTS)/$$name.log; then \
	        echo "FAIL the floorplan check passed $$name"; failed=1; \
	    elif ! grep -qF "$$says" $(PORTRAIT_FAULTS)/$$name.log; then \
	        echo "FAIL the floorplan check failed $$name for another reason"; grep '^FAIL' $(PORTRAIT_FAULTS)/$$name.log; failed=1; \
	    else echo "floorplan check: $$name fails it: $$(grep -m1 -F "$$says" $(PORTRAIT_FAULTS)/$$name.log | cut -c1-90)"; fi; \
	    done < $(PORTRAIT_FAULTS).list; exit $$failed

# Planted faults for the sign-off's fault check
# The sign-off plants each in a copy of the project and runs the check there. The flow's own
# stops are seen by flow-recheck, which runs the flow from the synthesized netlist through scan
# stitching in a build of its own; the floorplan check reads the planted placement, chains or
# layer setting. Each flow fault is the test case of the same name above, sourced where the flow
# sources a test case's script, at the floorplan and at global placement.
FLOW_RECHECK := $(FLOW_BUILD)/recheck
.PHONY: flow-recheck
flow-recheck: $(SYNTH_BUILD)/synth/uaru_fec.v
	@rm -rf $(FLOW_RECHECK) && mkdir -p $(FLOW_RECHECK)
	@cp -rp $(SYNTH_BUILD)/synth $(SYNTH_BUILD)/synth.key $(FLOW_RECHECK)/
	$(MAKE) --no-print-directory FLOW_BUILD=$(FLOW_RECHECK) stitch

FLOW_PLANTS := macro-overlap supply-cut split-synchronizer split-synchronizer-renamed
.PHONY: $(addprefix fault-plant-,$(FLOW_PLANTS)) fault-plant-unmatched fault-plant-unconstrained
$(addprefix fault-plant-,$(FLOW_PLANTS)): fault-plant-%:
	@for script in flow/floorplan.tcl flow/global_place.tcl; do \
	    sed -i 's|^if {\[info exists ::env(FLOW_FAULT)\]} {|source tests/cases/flow/$(subst -,_,$*).tcl\n&|' $$script; \
	    grep -q '^source tests/cases/flow/$(subst -,_,$*).tcl' $$script || { echo "not planted in $$script"; exit 1; }; done

# unmatched: the exception of tests/cases/flow/unmatched.sdc added to the func constraints.
# unconstrained: the func constraints cut to the clocks and modes of tests/cases/flow/unconstrained.sdc
# after synthesis, as the test case gives them to the flow alone: the synthesized netlist is kept
# and made current for the new synthesis key, since synthesis from these constraints maps a larger
# netlist that the floorplan stops on for its outline first.
fault-plant-unmatched:
	grep -v '^source constraints/func.sdc' tests/cases/flow/unmatched.sdc >> constraints/func.sdc
fault-plant-unconstrained:
	cp tests/cases/flow/unconstrained.sdc constraints/func.sdc
	$(MAKE) --no-print-directory $(FLOW_BUILD)/synth.key
	touch $(FLOW_BUILD)/synth/uaru_fec.v

# The portrait outline's own placed DEF with a west pin moved to the east edge, and with a scan
# flop moved into bank 0's keep-out
.PHONY: fault-plant-pin-east fault-plant-keep-out
fault-plant-pin-east:
	sed -i '/^    - scan_in\[0\] + NET /,/;$$/s/FIXED ( 42 /FIXED ( 154776 /' $(FLOW_BUILD)/6_place.def
	@grep -q 'FIXED ( 154776 ' $(FLOW_BUILD)/6_place.def || { echo "not planted in $(FLOW_BUILD)/6_place.def"; exit 1; }
fault-plant-keep-out:
	sed -i '0,/ SDFHx1_ASAP7_75t_L + PLACED ( [0-9]* [0-9]* )/s// SDFHx1_ASAP7_75t_L + PLACED ( 5000 40000 )/' $(FLOW_BUILD)/6_place.def
	@grep -q 'PLACED ( 5000 40000 )' $(FLOW_BUILD)/6_place.def || { echo "not planted in $(FLOW_BUILD)/6_place.def"; exit 1; }

.PHONY: fault-plant-broken-placement fault-plant-broken-chains fault-plant-high-layers
fault-plant-broken-placement:
	cp tests/cases/floorplan/broken_placement.def $(FLOW_BUILD)/6_place.def
fault-plant-broken-chains:
	cp tests/cases/floorplan/broken_chains.json $(FLOW_BUILD)/scan_chains.json
fault-plant-high-layers:
	sed -i 's/^set_routing_layers -signal M2-M7 -clock M5-M7$$/set_routing_layers -signal M2-M9 -clock M5-M8/' flow/rc.tcl
	@grep -q '^set_routing_layers -signal M2-M9' flow/rc.tcl || { echo "not planted in flow/rc.tcl"; exit 1; }

# CI part of the flow
# One line a step. Every step runs even when one before it has failed, so the summary is whole;
# a step whose input is missing fails by itself, and a target joined by + builds its input first.
# The logs stay in the ci folder.
# The portrait outline's steps place it from the same synthesized netlist and hold it to its die
# DEF, its floorplan and scan targets, its bump sources and the early sign-off.
CI_STEPS := synthesis:synth placement:place flow-faults:check-flow-faults \
    floorplan-check:check-floorplan floorplan-check-faults:check-floorplan-faults \
    scan-shift:place+scan-shift equivalence-rtl-groups:equiv-rtl-groups equivalence:equiv early-signoff:early \
    portrait-die:check-die-portrait+check-die-portrait-faults portrait-placement:place+OUTLINE=portrait \
    portrait-floorplan-check:check-floorplan+OUTLINE=portrait \
    portrait-floorplan-check-faults:check-floorplan-portrait-faults+OUTLINE=portrait \
    portrait-outline:check-outline+OUTLINE=portrait \
    portrait-early-signoff:early+OUTLINE=portrait
CI_EQUIV_BUDGET ?= 300

.PHONY: ci-flow-all
ci-flow-all:
	@rm -rf $(FLOW_BUILD)/ci && mkdir -p $(FLOW_BUILD)/ci
	@failed=0; begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	    name=$${step%%:*}; target=$${step#*:}; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$(echo $$target | tr + ' ') EQUIV_BUDGET=$(CI_EQUIV_BUDGET) \
	        SCAN_FLOW_BUILD=$(FLOW_BUILD) SCAN_SHIFT_DIR=$(FLOW_BUILD)/ci/scan_shift > $(FLOW_BUILD)/ci/$$name.log 2>&1; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	    printf '%-4s  %-24s %5d s\n' $$verdict $$name $$(( $$(date +%s) - start )); \
	done; \
	if [ $$failed = 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	printf '%-4s  %-24s %5d s\n' $$verdict ci-flow-all $$(( $$(date +%s) - begin )); \
	exit $$failed
