# Hand-off views of the block and their checks
#
# The views are made from the back end's final database, or from the folders that HANDOFF_BACKEND
# and HANDOFF_FLOW name, which must hold the same files as build/backend and build/flow. For a
# metal-only fix, HANDOFF_BACKEND names the fix's database as metal-eco-database links it, and
# HANDOFF_SPARE_ECO its edit list. A fix moves no cell, so the scan chains of build/flow still
# hold. Keys as in flow/flow.mk: a view is made again when its scripts, the constraints, the
# database's own stage key or the record of its run change.

HANDOFF_BUILD ?= $(BUILD)/handoff
HANDOFF_BACKEND ?= $(BACKEND_BUILD)
HANDOFF_FLOW ?= $(FLOW_BUILD)
HANDOFF_RAW := $(HANDOFF_BUILD)/raw
HANDOFF_CHECK := $(HANDOFF_BUILD)/check
HANDOFF_RECORD := handoff/source$(OUTLINE_SUFFIX).txt
# The views of each outline are named for it, so that both can stand in handoff/.
HANDOFF_NAME := uaru_fec$(OUTLINE_SUFFIX)
HANDOFF_SETUP := flow/handoff_setup.tcl flow/rc.tcl scripts/handoff/views.py

HANDOFF_MODES := func shift capture

# Speed grades and their clk periods in ps. Every grade gets its own constraints; the timing
# models, the chain views and the checks on them use the grade that the flow closes at.
HANDOFF_GRADES := 1g0 1g1
HANDOFF_PERIOD_1g0 := 1000
HANDOFF_PERIOD_1g1 := 909
HANDOFF_GRADE := 1g1
HANDOFF_SDC_OF = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BUILD)/$(HANDOFF_NAME)_$(mode)_$(1).sdc)
HANDOFF_SDC := $(foreach grade,$(HANDOFF_GRADES),$(call HANDOFF_SDC_OF,$(grade)))
HANDOFF_TAG_slow := ss
HANDOFF_TAG_fast := ff
HANDOFF_MODELS := $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF_BUILD)/$(HANDOFF_NAME)_$(mode)_$(HANDOFF_TAG_$(corner)).lib))
HANDOFF_SPEF := $(foreach corner,SS TT FF,$(HANDOFF_BUILD)/$(HANDOFF_NAME)_$(corner).spef)
HANDOFF_SCAN := $(HANDOFF_BUILD)/$(HANDOFF_NAME)_chains.txt $(HANDOFF_BUILD)/$(HANDOFF_NAME)_groups.txt
HANDOFF_COPIES := $(HANDOFF_BUILD)/$(HANDOFF_NAME).gds $(HANDOFF_BUILD)/$(HANDOFF_NAME).v $(HANDOFF_SPEF)
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF_BUILD)/$(HANDOFF_NAME).lef $(HANDOFF_BUILD)/$(HANDOFF_NAME)_pins.txt \
    $(HANDOFF_MODELS) $(HANDOFF_SDC) $(HANDOFF_SCAN) $(HANDOFF_BUILD)/spare_cells$(OUTLINE_SUFFIX).rpt
HANDOFF_CHECKS := $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_CHECK)/sdc_$(grade).pass) $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF_CHECK)/arcs_$(mode)_$(corner).pass)) \
    $(HANDOFF_CHECK)/arcs_faults.pass

# Pin directions for the chain trace, as the scan shift check reads them
HANDOFF_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_LIBERTY = $(foreach flavor,LVT SLVT RVT,$(foreach group,AO OA SIMPLE,$(HANDOFF_LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_211120.lib.gz) \
    $(HANDOFF_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz $(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib) \
    $(HANDOFF_LIB_DIR)/fakeram_256x64.lib

$(eval $(call stage_key,$(HANDOFF_BUILD)/source.key,$(HANDOFF_RECORD) scripts/handoff/views.py,$(HANDOFF_BACKEND)/gds.key,))
$(eval $(call stage_key,$(HANDOFF_BUILD)/sdc.key,$(HANDOFF_SETUP) flow/handoff_sdc.tcl scripts/handoff/sdc_view.py $(SDC_FILES),$(HANDOFF_BUILD)/source.key,))
$(eval $(call stage_key,$(HANDOFF_BUILD)/sdc_check.key,$(HANDOFF_SETUP) flow/handoff_sdc_check.tcl,$(HANDOFF_BUILD)/sdc.key,))
$(eval $(call stage_key,$(HANDOFF_BUILD)/lef.key,$(HANDOFF_SETUP) flow/handoff_lef.tcl,$(HANDOFF_BUILD)/source.key,))
$(eval $(call stage_key,$(HANDOFF_BUILD)/model.key,$(HANDOFF_SETUP) flow/handoff_model.tcl scripts/handoff/liberty_view.py scripts/handoff/liberty.py,$(HANDOFF_BUILD)/sdc.key,))
$(eval $(call stage_key,$(HANDOFF_BUILD)/arcs.key,$(HANDOFF_SETUP) flow/handoff_arcs.tcl scripts/handoff/check_arcs.py scripts/handoff/liberty.py,$(HANDOFF_BUILD)/model.key,))
# The spare report marks the spares that a metal-only fix uses, from its edit list, and with no
# list every spare must still be on its ties.
HANDOFF_SPARE_ECO ?=
$(eval $(call stage_key,$(HANDOFF_BUILD)/spare.key,scripts/spare_report.tcl $(HANDOFF_SPARE_ECO),$(HANDOFF_BUILD)/source.key,))
$(eval $(call stage_key,$(HANDOFF_BUILD)/scan.key,scripts/handoff/scan_view.py scripts/scan_shift/netlist.py scripts/scan_shift/scan_shift.py,$(HANDOFF_BUILD)/sdc.key,))

# database and its record
# The back end's GDS comes last of its results, so it stands for the whole database.
$(HANDOFF_BUILD)/source.txt: $(HANDOFF_BUILD)/source.key | $(HANDOFF_BACKEND)/uaru_fec.gds
	@for file in 11_eco.odb 11_eco.v 11_eco.spef 11_eco.def 11_eco.key uaru_fec.gds; do \
	    test -s $(HANDOFF_BACKEND)/$$file || { echo "missing input $(HANDOFF_BACKEND)/$$file"; exit 1; }; done
	@test -s $(HANDOFF_FLOW)/scan_chains.json || { echo "missing input $(HANDOFF_FLOW)/scan_chains.json"; exit 1; }
	python3 scripts/handoff/views.py --key $(HANDOFF_BACKEND)/11_eco.key --record $(HANDOFF_RECORD) --out $@

# GDS, netlist and parasitics as the back end wrote them
# One set of extraction rules serves every corner, so the three SPEF files are one extraction.
$(HANDOFF_COPIES) &: $(HANDOFF_BUILD)/source.txt
	cp $(HANDOFF_BACKEND)/uaru_fec.gds $(HANDOFF_BUILD)/$(HANDOFF_NAME).gds
	cp $(HANDOFF_BACKEND)/11_eco.v $(HANDOFF_BUILD)/$(HANDOFF_NAME).v
	@for spef in $(HANDOFF_SPEF); do cp $(HANDOFF_BACKEND)/11_eco.spef $$spef; done

# constraints, one set for each grade
define handoff_sdc
$$(call HANDOFF_SDC_OF,$(1)) &: $(HANDOFF_BUILD)/sdc.key $(HANDOFF_BUILD)/source.txt
	@rm -rf $(HANDOFF_RAW)/$(1) && mkdir -p $(HANDOFF_RAW)/$(1)
	$$(call handoff_session,handoff_sdc,$(HANDOFF_BUILD)/logs/sdc_$(1).log,HANDOFF_CORNERS="slow fast" \
	    HANDOFF_OUT=$(HANDOFF_RAW)/$(1) CLK_PERIOD_PS=$(HANDOFF_PERIOD_$(1)))
	@for mode in $(HANDOFF_MODES); do python3 scripts/handoff/sdc_view.py --raw $(HANDOFF_RAW)/$(1)/$$$$mode.sdc \
	    --ports $(HANDOFF_RAW)/$(1)/ports.txt --references $(HANDOFF_RAW)/$(1)/references.txt --mode $$$$mode \
	    --source $(HANDOFF_BUILD)/source.txt --out $(HANDOFF_BUILD)/$(HANDOFF_NAME)_$$$${mode}_$(1).sdc || exit 1; done

# The views must time every port path as the project's constraints do at the same grade, and a
# copy of the func view with one ingest budget changed must be seen to differ.
$(HANDOFF_CHECK)/sdc_$(1).pass: $(HANDOFF_BUILD)/sdc_check.key $$(call HANDOFF_SDC_OF,$(1))
	@rm -f $$@ && mkdir -p $$(@D) $(HANDOFF_RAW)/$(1)
	@sed '/^set_input_delay 450 .*ing_first/s/^set_input_delay 450 /set_input_delay 400 /' \
	    $(HANDOFF_BUILD)/$(HANDOFF_NAME)_func_$(1).sdc > $(HANDOFF_RAW)/$(1)/func_bad.sdc
	@grep -q '^set_input_delay 400 ' $(HANDOFF_RAW)/$(1)/func_bad.sdc || { echo "no ingest budget to change in the func view"; exit 1; }
	$$(call handoff_session,handoff_sdc_check,$(HANDOFF_BUILD)/logs/sdc_check_$(1).log,HANDOFF_CORNERS="slow fast" \
	    HANDOFF_VIEWS=$(HANDOFF_BUILD) HANDOFF_GRADE=$(1) CLK_PERIOD_PS=$(HANDOFF_PERIOD_$(1)) \
	    HANDOFF_BAD_SDC=$(HANDOFF_RAW)/$(1)/func_bad.sdc)
	@grep -E '^(bad copy|port slacks|MISS)' $(HANDOFF_BUILD)/logs/sdc_check_$(1).log
	@touch $$@
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_sdc,$(grade))))

# abstract
$(HANDOFF_BUILD)/$(HANDOFF_NAME).lef $(HANDOFF_BUILD)/$(HANDOFF_NAME)_pins.txt &: $(HANDOFF_BUILD)/lef.key $(HANDOFF_BUILD)/source.txt
	@rm -f $(HANDOFF_RAW)/uaru_fec.lef $(HANDOFF_RAW)/uaru_fec_pins.txt
	$(call handoff_session,handoff_lef,$(HANDOFF_BUILD)/logs/lef.log,HANDOFF_CORNERS= HANDOFF_SOURCE=$(HANDOFF_BUILD)/source.txt)
	@tail -1 $(HANDOFF_BUILD)/logs/lef.log
	mv $(HANDOFF_RAW)/uaru_fec.lef $(HANDOFF_BUILD)/$(HANDOFF_NAME).lef
	mv $(HANDOFF_RAW)/uaru_fec_pins.txt $(HANDOFF_BUILD)/$(HANDOFF_NAME)_pins.txt

# timing models, each in a session with one corner
define handoff_model
$(HANDOFF_BUILD)/$(HANDOFF_NAME)_$(1)_$(HANDOFF_TAG_$(2)).lib: $(HANDOFF_BUILD)/model.key $(HANDOFF_BUILD)/$(HANDOFF_NAME)_$(1)_$(HANDOFF_GRADE).sdc \
    $(HANDOFF_BUILD)/source.txt
	@rm -f $(HANDOFF_RAW)/$(1)_$(2).lib
	$$(call handoff_session,handoff_model,$(HANDOFF_BUILD)/logs/model_$(1)_$(2).log,HANDOFF_MODE=$(1) \
	    HANDOFF_CORNERS=$(2) HANDOFF_VIEWS=$(HANDOFF_BUILD) HANDOFF_GRADE=$(HANDOFF_GRADE))
	python3 scripts/handoff/liberty_view.py --raw $(HANDOFF_RAW)/$(1)_$(2).lib --mode $(1) --corner $(2) \
	    --source $(HANDOFF_BUILD)/source.txt --chains $(HANDOFF_FLOW)/scan_chains.json --out $$@
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call handoff_model,$(mode),$(corner)))))

# Arc check of each model against the block's own timing of the same paths
define handoff_arcs
$(HANDOFF_CHECK)/arcs_$(1)_$(2).pass: $(HANDOFF_BUILD)/arcs.key $(HANDOFF_BUILD)/$(HANDOFF_NAME)_$(1)_$(HANDOFF_TAG_$(2)).lib
	@rm -f $$@ && mkdir -p $$(@D)
	@python3 scripts/handoff/check_arcs.py plan $(1) > $(HANDOFF_CHECK)/$(1)_$(2).arcs
	$$(call handoff_session,handoff_arcs,$(HANDOFF_BUILD)/logs/arcs_$(1)_$(2).log,HANDOFF_MODE=$(1) \
	    HANDOFF_CORNERS=$(2) HANDOFF_VIEWS=$(HANDOFF_BUILD) HANDOFF_GRADE=$(HANDOFF_GRADE) \
	    HANDOFF_ARCS=$(HANDOFF_CHECK)/$(1)_$(2).arcs \
	    HANDOFF_MEASURED=$(HANDOFF_CHECK)/$(1)_$(2).measured)
	@python3 scripts/handoff/check_arcs.py compare --mode $(1) --model $(HANDOFF_BUILD)/$(HANDOFF_NAME)_$(1)_$(HANDOFF_TAG_$(2)).lib \
	    --measured $(HANDOFF_CHECK)/$(1)_$(2).measured > $(HANDOFF_CHECK)/arcs_$(1)_$(2).txt; \
	    status=$$$$?; grep -E '^FAIL' $(HANDOFF_CHECK)/arcs_$(1)_$(2).txt; tail -1 $(HANDOFF_CHECK)/arcs_$(1)_$(2).txt; \
	    exit $$$$status
	@touch $$@
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call handoff_arcs,$(mode),$(corner)))))

# The arc check on bad models: one with a clock-to-output arc 20 ps late, one with a setup arc
# 1 ps short, and the slow model offered as the fast one, as a session with both corners loaded
# would have written it.
HANDOFF_DAMAGED_ARC := late ret_valid rise
HANDOFF_OPTIMISTIC_ARC := setup ret_ready rise
$(HANDOFF_CHECK)/arcs_faults.pass: $(HANDOFF_CHECK)/arcs_func_fast.pass $(HANDOFF_BUILD)/$(HANDOFF_NAME)_func_ss.lib
	@rm -f $@
	@python3 scripts/handoff/check_arcs.py damage --mode func --model $(HANDOFF_BUILD)/$(HANDOFF_NAME)_func_ff.lib \
	    --arc "$(HANDOFF_DAMAGED_ARC)" --by 20 --out $(HANDOFF_CHECK)/damaged_func_ff.lib
	@if python3 scripts/handoff/check_arcs.py compare --mode func --model $(HANDOFF_CHECK)/damaged_func_ff.lib \
	    --measured $(HANDOFF_CHECK)/func_fast.measured > $(HANDOFF_CHECK)/arcs_damaged.txt; then \
	    echo "the arc check passed a model with a damaged arc"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(HANDOFF_CHECK)/arcs_damaged.txt)" = 1 && grep -q '^FAIL $(HANDOFF_DAMAGED_ARC) ' \
	    $(HANDOFF_CHECK)/arcs_damaged.txt || { echo "the arc check failed the damaged model for another reason"; \
	    cat $(HANDOFF_CHECK)/arcs_damaged.txt; exit 1; }
	@echo "arc check: the damaged arc fails it: $$(grep '^FAIL' $(HANDOFF_CHECK)/arcs_damaged.txt | cut -c1-90)"
	@python3 scripts/handoff/check_arcs.py damage --mode func --model $(HANDOFF_BUILD)/$(HANDOFF_NAME)_func_ff.lib \
	    --arc "$(HANDOFF_OPTIMISTIC_ARC)" --by=-1 --out $(HANDOFF_CHECK)/optimistic_func_ff.lib
	@if python3 scripts/handoff/check_arcs.py compare --mode func --model $(HANDOFF_CHECK)/optimistic_func_ff.lib \
	    --measured $(HANDOFF_CHECK)/func_fast.measured > $(HANDOFF_CHECK)/arcs_optimistic.txt; then \
	    echo "the arc check passed a model with a setup arc 1 ps short"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(HANDOFF_CHECK)/arcs_optimistic.txt)" = 1 && grep -q '^FAIL $(HANDOFF_OPTIMISTIC_ARC) ' \
	    $(HANDOFF_CHECK)/arcs_optimistic.txt || { echo "the arc check failed the short arc's model for another reason"; \
	    cat $(HANDOFF_CHECK)/arcs_optimistic.txt; exit 1; }
	@echo "arc check: the short arc fails it: $$(grep '^FAIL' $(HANDOFF_CHECK)/arcs_optimistic.txt | cut -c1-90)"
	@if python3 scripts/handoff/check_arcs.py compare --mode func --model $(HANDOFF_BUILD)/$(HANDOFF_NAME)_func_ss.lib \
	    --measured $(HANDOFF_CHECK)/func_fast.measured > $(HANDOFF_CHECK)/arcs_swapped.txt; then \
	    echo "the arc check passed the slow model as the fast one"; exit 1; fi
	@echo "arc check: the slow model as the fast one fails it on $$(grep -c '^FAIL' $(HANDOFF_CHECK)/arcs_swapped.txt) arcs"
	@touch $@

# Planted faults for the sign-off's fault check, in the copy of the project that it makes. Each
# damages a built view; make handoff-check then runs the check that the view's change calls for.
# late-arc: the fast func model with one clock-to-output arc 20 ps late. slow-as-fast: the slow
# func model in place of the fast one. ingest-budget: the func view with the ing_first budget at
# 400 ps in place of 450, in the view of the grade that the flow closes at.
.PHONY: fault-plant-late-arc fault-plant-slow-as-fast fault-plant-ingest-budget
fault-plant-late-arc:
	python3 scripts/handoff/check_arcs.py damage --mode func --model $(HANDOFF_BUILD)/$(HANDOFF_NAME)_func_ff.lib \
	    --arc "$(HANDOFF_DAMAGED_ARC)" --by 20 --out $(HANDOFF_BUILD)/$(HANDOFF_NAME)_func_ff.lib.planted
	mv $(HANDOFF_BUILD)/$(HANDOFF_NAME)_func_ff.lib.planted $(HANDOFF_BUILD)/$(HANDOFF_NAME)_func_ff.lib

fault-plant-slow-as-fast:
	cp $(HANDOFF_BUILD)/$(HANDOFF_NAME)_func_ss.lib $(HANDOFF_BUILD)/$(HANDOFF_NAME)_func_ff.lib

fault-plant-ingest-budget:
	sed -i '/^set_input_delay 450 .*ing_first/s/^set_input_delay 450 /set_input_delay 400 /' $(HANDOFF_BUILD)/$(HANDOFF_NAME)_func_$(HANDOFF_GRADE).sdc
	@grep -q '^set_input_delay 400 .*ing_first' $(HANDOFF_BUILD)/$(HANDOFF_NAME)_func_$(HANDOFF_GRADE).sdc || { echo "not planted"; exit 1; }

# chain and shift-group definitions, traced through the final netlist
$(HANDOFF_SCAN) &: $(HANDOFF_BUILD)/scan.key $(HANDOFF_BUILD)/$(HANDOFF_NAME)_shift_$(HANDOFF_GRADE).sdc $(HANDOFF_BUILD)/source.txt
	python3 scripts/handoff/scan_view.py --netlist $(HANDOFF_BACKEND)/11_eco.v --chains $(HANDOFF_FLOW)/scan_chains.json \
	    --sdc $(HANDOFF_BUILD)/$(HANDOFF_NAME)_shift_$(HANDOFF_GRADE).sdc --liberty $(HANDOFF_LIBERTY) --source $(HANDOFF_BUILD)/source.txt \
	    --chains-out $(HANDOFF_BUILD)/$(HANDOFF_NAME)_chains.txt --groups-out $(HANDOFF_BUILD)/$(HANDOFF_NAME)_groups.txt

# spare cells: clusters, places and masters, with the spare check
.PHONY: spare-report
spare-report: $(HANDOFF_BUILD)/spare_cells$(OUTLINE_SUFFIX).rpt
$(HANDOFF_BUILD)/spare_cells$(OUTLINE_SUFFIX).rpt: $(HANDOFF_BUILD)/spare.key $(HANDOFF_BUILD)/source.txt
	$(call spare_report,$(HANDOFF_BACKEND)/11_eco.odb,$@,$(HANDOFF_BUILD)/logs/spare_report.log,$(HANDOFF_SPARE_ECO))

# checksums of the views
$(HANDOFF_BUILD)/MANIFEST: $(HANDOFF_VIEWS)
	cd $(HANDOFF_BUILD) && sha256sum $(notdir $(HANDOFF_VIEWS)) > MANIFEST.new && mv MANIFEST.new MANIFEST

# The views alone, for the sign-off, which runs their checks as one of its own so that a
# failing check is reported there and does not stop the rest.
.PHONY: handoff handoff-views handoff-check
handoff-views: $(HANDOFF_BUILD)/MANIFEST
	@echo "hand-off views of $$(cat $(HANDOFF_BUILD)/source.txt) in $(HANDOFF_BUILD)"

handoff-check: $(HANDOFF_CHECKS)
	@echo "hand-off checks: every one passes"

handoff: handoff-views handoff-check

# The chain views on bad chain files: two flops of chain 5 swapped, and group 1 given the
# rise of group 2. Each must stop the views with the chain or group named.
.PHONY: handoff-test
handoff-test: $(HANDOFF_BUILD)/$(HANDOFF_NAME)_shift_$(HANDOFF_GRADE).sdc
	@mkdir -p $(HANDOFF_CHECK)/bad
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); f = d["chains"][5]["flops"]; \
	    f[10], f[11] = f[11], f[10]; json.dump(d, open(sys.argv[2], "w"))' \
	    $(HANDOFF_FLOW)/scan_chains.json $(HANDOFF_CHECK)/bad/swapped_flops.json
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["groups"][1]["rise_ns"] = 2.5; \
	    json.dump(d, open(sys.argv[2], "w"))' $(HANDOFF_FLOW)/scan_chains.json $(HANDOFF_CHECK)/bad/moved_group.json
	@failed=0; for case in swapped_flops:'chain 5' moved_group:'group 1'; do name=$${case%%:*}; says=$${case#*:}; \
	    if python3 scripts/handoff/scan_view.py --netlist $(HANDOFF_BACKEND)/11_eco.v --chains $(HANDOFF_CHECK)/bad/$$name.json \
	        --sdc $(HANDOFF_BUILD)/$(HANDOFF_NAME)_shift_$(HANDOFF_GRADE).sdc --liberty $(HANDOFF_LIBERTY) --source $(HANDOFF_BUILD)/source.txt \
	        --chains-out $(HANDOFF_CHECK)/bad/$$name.chains --groups-out $(HANDOFF_CHECK)/bad/$$name.groups \
	        > $(HANDOFF_CHECK)/bad/$$name.log 2>&1; then echo "FAIL chain views passed $$name"; failed=1; \
	    elif grep -q "^FAIL $$says" $(HANDOFF_CHECK)/bad/$$name.log; then echo "pass chain views stop on $$name: $$(grep -m1 '^FAIL' $(HANDOFF_CHECK)/bad/$$name.log | cut -c1-100)"; \
	    else echo "FAIL chain views stopped on $$name for another reason"; cat $(HANDOFF_CHECK)/bad/$$name.log; failed=1; fi; done; \
	    exit $$failed

# IR maps
# Pictures of both rails in both workloads, from the voltages that the sign-off run and the
# shift IR check wrote, into doc/. A copy of one voltage file with a pin 20 mV lower must stop
# them, because its worst drop no longer equals the one that the analysis reported.
IR_MAP_FUNC ?= $(BUILD_ROOT)/signoff/uaru_fec$(OUTLINE_SUFFIX)_1g1/ir
IR_MAP_SHIFT ?= $(BUILD)/ir/shift
IR_MAP_ARGS = --def $(HANDOFF_BACKEND)/11_eco.def --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

.PHONY: ir-maps
ir-maps:
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $(HANDOFF_BUILD)/ir_maps.txt
	@for net in VDD VSS; do rail=$$(echo $$net | tr A-Z a-z); \
	    python3 scripts/handoff/ir_map.py --name ir_func_$$rail --net $$net --csv $(IR_MAP_FUNC)/$$net.voltage.csv \
	        --log $(IR_MAP_FUNC)/$$net.log $(IR_MAP_ARGS) --out doc/ir_func_$$rail.png >> $(HANDOFF_BUILD)/ir_maps.txt || exit 1; \
	    python3 scripts/handoff/ir_map.py --name ir_shift_$$rail --net $$net --csv $(IR_MAP_SHIFT)/$$net.voltage.csv \
	        --log $(IR_MAP_SHIFT)/ir.log $(IR_MAP_ARGS) --out doc/ir_shift_$$rail.png >> $(HANDOFF_BUILD)/ir_maps.txt || exit 1; done
	@grep -v '^FIGURE' $(HANDOFF_BUILD)/ir_maps.txt
	@awk -F, 'NR == 2 { $$6 = $$6 - 0.02 } { print }' OFS=, $(IR_MAP_FUNC)/VDD.voltage.csv > $(HANDOFF_CHECK)/low_pin.csv
	@if python3 scripts/handoff/ir_map.py --name low_pin --net VDD --csv $(HANDOFF_CHECK)/low_pin.csv \
	    --log $(IR_MAP_FUNC)/VDD.log $(IR_MAP_ARGS) --out $(HANDOFF_CHECK)/low_pin.png > $(HANDOFF_CHECK)/low_pin.log; then \
	    echo "ir-maps passed a voltage file with a lower pin"; exit 1; fi
	@grep -q 'worst drop' $(HANDOFF_CHECK)/low_pin.log || { cat $(HANDOFF_CHECK)/low_pin.log; exit 1; }
	@echo "ir-maps: the lowered pin stops them: $$(cut -c1-100 $(HANDOFF_CHECK)/low_pin.log)"
