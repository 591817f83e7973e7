# Tool calls of the back end: clock tree to GDS, leakage recovery, the ECO round, the clock check and the picture
#
# flow/backend.mk gives every result its inputs; the rules here only run the tools.

BACKEND_BUILD ?= $(BUILD)/backend
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# $(call backend_stage,SCRIPT): one stage in a fresh session, from the project's root
define backend_stage
	@mkdir -p $(BACKEND_BUILD)/logs
	FLOW_DIR=flow FLOW_BUILD=$(FLOW_BUILD) BACKEND_BUILD=$(BACKEND_BUILD) THREADS=$(THREADS) \
	    $(LAYPNR) -exit flow/$(1).tcl > $(BACKEND_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -20 $(BACKEND_BUILD)/logs/$(1).log; exit 1; }
	@if grep -E 'STA-[0-9]+.*($(UNMATCHED))' $(BACKEND_BUILD)/logs/$(1).log; then \
	    echo "$(1): a constraint matches nothing"; exit 1; fi
endef

$(BACKEND_BUILD)/7_cts.odb:
	$(call backend_stage,cts)
	@grep -E '^(macro|trunk)' $(BACKEND_BUILD)/logs/cts.log | head -4

$(BACKEND_BUILD)/8_post_cts.odb:
	$(call backend_stage,post_cts)
	@cat $(BACKEND_BUILD)/reports/post_cts_summary.rpt

$(BACKEND_BUILD)/9_route.odb:
	$(call backend_stage,route)
	@grep -E 'GRT-9038|GRT-9010|router violations' $(BACKEND_BUILD)/logs/route.log | tail -4

$(BACKEND_BUILD)/10_final.odb:
	$(call backend_stage,finish)
	@cat $(BACKEND_BUILD)/reports/final_summary.rpt

$(BACKEND_BUILD)/10_leakage.odb:
	$(call backend_stage,leakage_recovery)
	@cat $(BACKEND_BUILD)/reports/leakage.rpt

$(BACKEND_BUILD)/11_eco.odb:
	$(call backend_stage,eco)
	@grep 'router violations' $(BACKEND_BUILD)/logs/eco.log
	@cat $(BACKEND_BUILD)/reports/eco_after.rpt

# GDS
# The kit ships no layout for fakeram_256x64, so the macro stays an empty cell.
$(BACKEND_BUILD)/uaru_fec.gds:
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(BACKEND_BUILD)/11_eco.def \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	    --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	    --allow-empty 'fakeram.*' --top uaru_fec --out $@ > $(BACKEND_BUILD)/logs/gds.log 2>&1 \
	    || { tail -5 $(BACKEND_BUILD)/logs/gds.log; exit 1; }
	@cat $(BACKEND_BUILD)/logs/gds.log

# clock check
# $(call clock_check,DATABASE,SPEF or empty,LOG)
define clock_check
	@mkdir -p $(dir $(3))
	FLOW_DIR=flow FLOW_BUILD=$(FLOW_BUILD) BACKEND_BUILD=$(BACKEND_BUILD) THREADS=$(THREADS) \
	    CLOCK_DB=$(1) $(if $(2),CLOCK_SPEF=$(2)) $(LAYPNR) -exit scripts/clock_report.tcl > $(3) 2>&1; \
	    status=$$?; grep -E '^(FIGURE|FAIL|clock check|clock cells|shift_clk|clk:)' $(3); exit $$status
endef

# CLOCK_CHECK_BACKEND may name another folder with the back end's file names, such as a fix's
CLOCK_CHECK_BACKEND ?= $(BACKEND_BUILD)
.PHONY: clock-check
clock-check:
	$(call clock_check,$(CLOCK_CHECK_BACKEND)/11_eco.odb,$(CLOCK_CHECK_BACKEND)/11_eco.spef,$(BACKEND_BUILD)/logs/clock_check.log)

# One bad database has a chain of buffers on the clk trunk, which the clock check must fail on
# for its insertion, and another an LVT buffer at the root of the clk tree, which it must fail on
# for its clock cells.
.PHONY: clock-check-faults
clock-check-faults:
	@mkdir -p $(BACKEND_BUILD)/faults
	FLOW_DIR=flow FLOW_BUILD=$(FLOW_BUILD) BACKEND_BUILD=$(BACKEND_BUILD) THREADS=$(THREADS) \
	    FAULT_DB=$(BACKEND_BUILD)/11_eco.odb FAULT_OUT=$(BACKEND_BUILD)/faults/slow_clock.odb \
	    $(LAYPNR) -exit tests/cases/backend/slow_clock.tcl > $(BACKEND_BUILD)/faults/slow_clock.log 2>&1 \
	    || { tail -5 $(BACKEND_BUILD)/faults/slow_clock.log; exit 1; }
	@if $(MAKE) --no-print-directory clock-check-on CLOCK_CHECK_DB=$(BACKEND_BUILD)/faults/slow_clock.odb \
	    > $(BACKEND_BUILD)/faults/clock_check.log 2>&1; then \
	    echo "clock check passed the slow clock"; exit 1; fi
	@grep -q 'FAIL clk insertion' $(BACKEND_BUILD)/faults/clock_check.log \
	    || { echo "clock check failed for another reason"; tail -5 $(BACKEND_BUILD)/faults/clock_check.log; exit 1; }
	@echo "clock check: the slow clock fails it"
	FLOW_DIR=flow FLOW_BUILD=$(FLOW_BUILD) BACKEND_BUILD=$(BACKEND_BUILD) THREADS=$(THREADS) \
	    FAULT_DB=$(BACKEND_BUILD)/11_eco.odb FAULT_OUT=$(BACKEND_BUILD)/faults/lvt_clock_cell.odb \
	    $(LAYPNR) -exit tests/cases/backend/lvt_clock_cell.tcl > $(BACKEND_BUILD)/faults/lvt_clock_cell.log 2>&1 \
	    || { tail -5 $(BACKEND_BUILD)/faults/lvt_clock_cell.log; exit 1; }
	@if $(MAKE) --no-print-directory clock-check-on CLOCK_CHECK_DB=$(BACKEND_BUILD)/faults/lvt_clock_cell.odb \
	    > $(BACKEND_BUILD)/faults/clock_cells.log 2>&1; then \
	    echo "clock check passed an LVT clock cell"; exit 1; fi
	@grep -q 'FAIL 1 clock cells are not SLVT' $(BACKEND_BUILD)/faults/clock_cells.log \
	    || { echo "clock check failed for another reason"; tail -5 $(BACKEND_BUILD)/faults/clock_cells.log; exit 1; }
	@echo "clock check: the LVT clock cell fails it"

# The same bad databases written over the final one, for the sign-off's fault check, which plants
# each in a copy of the project and runs the clock check there.
.PHONY: fault-plant-slow-clock fault-plant-lvt-clock-cell
fault-plant-slow-clock fault-plant-lvt-clock-cell: fault-plant-%:
	@mkdir -p $(BACKEND_BUILD)/faults
	FLOW_DIR=flow FLOW_BUILD=$(FLOW_BUILD) BACKEND_BUILD=$(BACKEND_BUILD) THREADS=$(THREADS) \
	    FAULT_DB=$(BACKEND_BUILD)/11_eco.odb FAULT_OUT=$(BACKEND_BUILD)/faults/planted.odb \
	    $(LAYPNR) -exit tests/cases/backend/$(subst -,_,$*).tcl > $(BACKEND_BUILD)/faults/plant_$*.log 2>&1 \
	    || { tail -5 $(BACKEND_BUILD)/faults/plant_$*.log; exit 1; }
	mv $(BACKEND_BUILD)/faults/planted.odb $(BACKEND_BUILD)/11_eco.odb

.PHONY: clock-check-on
clock-check-on:
	$(call clock_check,$(CLOCK_CHECK_DB),,$(BACKEND_BUILD)/faults/clock_report.log)

# spare cells
# $(call spare_report,DATABASE,REPORT,LOG,EDIT_LIST)
# The edit list is that of the metal-only fix whose database is checked, empty for none.
SPARE_ECO ?=
define spare_report
	@mkdir -p $(dir $(3))
	SPARE_DB=$(1) SPARE_REPORT=$(2) SPARE_ECO=$(4) $(LAYPNR) -exit scripts/spare_report.tcl > $(3) 2>&1; \
	    status=$$?; grep -E '^(FAIL|spare)' $(3); exit $$status
endef

.PHONY: spare-check spare-report-faults fault-plant-spare-faults
spare-check:
	$(call spare_report,$(BACKEND_BUILD)/11_eco.odb,$(BACKEND_BUILD)/spare_cells.rpt,$(BACKEND_BUILD)/logs/spare_check.log)

# The bad database written over the final one, for the sign-off's fault check
fault-plant-spare-faults:
	@mkdir -p $(BACKEND_BUILD)/faults
	FLOW_DIR=flow FLOW_BUILD=$(FLOW_BUILD) BACKEND_BUILD=$(BACKEND_BUILD) THREADS=$(THREADS) \
	    FAULT_DB=$(BACKEND_BUILD)/11_eco.odb FAULT_OUT=$(BACKEND_BUILD)/faults/planted.odb \
	    $(LAYPNR) -exit tests/cases/backend/spare_faults.tcl > $(BACKEND_BUILD)/faults/plant_spare_faults.log 2>&1 \
	    || { tail -5 $(BACKEND_BUILD)/faults/plant_spare_faults.log; exit 1; }
	mv $(BACKEND_BUILD)/faults/planted.odb $(BACKEND_BUILD)/11_eco.odb

# One bad database has a spare input off its tie, a spare output on a net and a spare cell
# that is not fixed, and its edit list names a spare that is still on its ties. The check must
# fail on each and pass the spare that the list names and the database uses.
spare-report-faults:
	@mkdir -p $(BACKEND_BUILD)/faults
	FLOW_DIR=flow FLOW_BUILD=$(FLOW_BUILD) BACKEND_BUILD=$(BACKEND_BUILD) THREADS=$(THREADS) \
	    FAULT_DB=$(BACKEND_BUILD)/11_eco.odb FAULT_OUT=$(BACKEND_BUILD)/faults/spare_faults.odb FAULT_ECO=$(BACKEND_BUILD)/faults/spare_eco.txt \
	    $(LAYPNR) -exit tests/cases/backend/spare_faults.tcl > $(BACKEND_BUILD)/faults/spare_faults.log 2>&1 \
	    || { tail -5 $(BACKEND_BUILD)/faults/spare_faults.log; exit 1; }
	@if SPARE_DB=$(BACKEND_BUILD)/faults/spare_faults.odb SPARE_REPORT=$(BACKEND_BUILD)/faults/spare_cells.rpt \
	    SPARE_ECO=$(BACKEND_BUILD)/faults/spare_eco.txt $(LAYPNR) -exit scripts/spare_report.tcl > $(BACKEND_BUILD)/faults/spare_report.log 2>&1; then \
	    echo "spare check passed the bad database"; exit 1; fi
	@for expected in 'spare input spare_c00_nand2/A is not on a tie cell' 'spare spare_c01_inv drives fault_spare_out' \
	    'spare_c02_buf is PLACED, not fixed' 'spare spare_c04_nand2 is named by the edit list but not used'; do \
	    grep -q "FAIL $$expected" $(BACKEND_BUILD)/faults/spare_report.log || { echo "missed: $$expected"; exit 1; }; done
	@if grep 'FAIL.*spare_c03_inv' $(BACKEND_BUILD)/faults/spare_report.log; then echo "spare check failed a used spare"; exit 1; fi
	@echo "spare check: every planted fault found"

# pictures
.PHONY: layout-picture
layout-picture:
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) scripts/layout_picture.py --def $(BACKEND_BUILD)/11_eco.def \
	    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --gds $(BACKEND_BUILD)/uaru_fec.gds \
	    --out doc/layout$(OUTLINE_SUFFIX).png --routed-out doc/layout_routed$(OUTLINE_SUFFIX).png \
	    --spare-out doc/spare_cells$(OUTLINE_SUFFIX).png
