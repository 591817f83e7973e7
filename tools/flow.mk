# Tool calls of the flow: synthesis, place and route, equivalence
#
# flow/flow.mk gives every result its inputs; the rules here only run the tools.

FLOW_BUILD ?= $(BUILD)/flow
SYNTH_BUILD ?= $(FLOW_BUILD)
FLOW_SDC ?= constraints/func.sdc
FLOW_FAULT ?=
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# Messages by which the router's timer says that a constraint matched nothing.
UNMATCHED := not found\.|does nothing|is left out

# $(call pnr_stage,STAGE_SCRIPT,LOG): one stage in a fresh session, from the project's root
define pnr_stage
	@mkdir -p $(FLOW_BUILD)/logs
	FLOW_DIR=flow FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(SYNTH_BUILD)/synth/uaru_fec.v \
	    FLOW_SDC="$(FLOW_SDC)" THREADS=$(THREADS) $(if $(FLOW_FAULT),FLOW_FAULT=$(FLOW_FAULT)) $(FLOW_OUTLINE_ENV) \
	    $(LAYPNR) -exit flow/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
	@if grep -E 'STA-[0-9]+.*($(UNMATCHED))' $(FLOW_BUILD)/logs/$(1).log; then \
	    echo "$(1): a constraint matches nothing"; exit 1; fi
endef

$(SYNTH_BUILD)/synth/uaru_fec.v:
	@mkdir -p $(@D)
	$(GATESYN) tools/synthesis.tcl $(@D) $(LOCATORS) $(THREADS) $(FLOW_SDC) $(RTL_FILES) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log

$(FLOW_BUILD)/1_floorplan.odb:
	$(call pnr_stage,floorplan)

$(FLOW_BUILD)/2_grid.odb:
	$(call pnr_stage,power_grid)

$(FLOW_BUILD)/3_scan.odb:
	$(call pnr_stage,scan_swap)

$(FLOW_BUILD)/3_spare.odb:
	$(call pnr_stage,spare_cells)

$(FLOW_BUILD)/4_global.odb:
	$(call pnr_stage,global_place)

$(FLOW_BUILD)/5_stitch.odb:
	$(call pnr_stage,scan_stitch)

$(FLOW_BUILD)/6_place.odb:
	$(call pnr_stage,detail_place)
	@cat $(FLOW_BUILD)/reports/place_summary.rpt

# equivalence of the placed netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level down. The scan outputs are taken off both sides and
# scan_en and test_mode are held at 0, which compares the functional mode. Only exit 0 passes.
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach v,LVT SLVT,$(foreach f,AO OA SIMPLE,$(LIB_DIR)/asap7sc7p5t_$(f)_$(v)_SS_nldm_211120.lib.gz) \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(v)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(v)_SS_nldm_220123.lib) \
    $(LIB_DIR)/fakeram_256x64.lib
comma := ,
empty :=
space := $(empty) $(empty)

# $(call equiv_run,FOLDER,BUDGET,COPY_OPTIONS)
define equiv_run
	@rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top uaru_fec -G LOCATORS=$(LOCATORS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out --findings $(1)/in/ref.found -o $(1)/in/ref.v $(RTL_FILES) \
	    > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	python3 scripts/strip_ports.py $(FLOW_BUILD)/6_place.v $(1)/in/net.v scan_out $(3)
	cp -r $(SYNTH_BUILD)/synth/stages $(1)/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: uaru_fec" "verilog_design2_top: uaru_fec" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	    "mode: replace" "golden_x: dont_care" "coarse_cells: true" "clock: [clk, test_clk]" \
	    "control_rule: off" "constants: {scan_en: 0, test_mode: 0}" "hints: [in/stages]" \
	    "threads: $(THREADS)" "budget_wall_s: $(2)" "report_json: report.json" \
	    "log_file: eqcheck.log" > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { grep -i verdict run.log | tail -1; exit 1; }
	@grep -i verdict $(1)/run.log | tail -1
endef

# The placed netlist as it is. eqcheck finds no relation between the registers once the scan
# stage has moved clock pins from one group clock cell to another (the scan document says why),
# so this fails while any pin is moved.
$(FLOW_BUILD)/equiv/pass: $(FLOW_BUILD)/6_place.odb
	$(call equiv_run,$(realpath $(FLOW_BUILD))/equiv,$(EQUIV_BUDGET))
	@touch $@

# The placed netlist with every clock pin that the scan stage moved put back on the group clock
# that the RTL gave it. Everything else (scan flops, chains, buffers, sizing) is compared as placed.
$(FLOW_BUILD)/equiv_rtl_groups/pass: $(FLOW_BUILD)/6_place.odb
	$(call equiv_run,$(realpath $(FLOW_BUILD))/equiv_rtl_groups,$(EQUIV_GROUPS_BUDGET),--take-back $(FLOW_BUILD)/group_moves.txt)
	@touch $@

# die of the portrait outline, from the pin plan
DIE_PORTRAIT_BUILD ?= $(if $(filter portrait,$(OUTLINE)),$(BUILD),$(BUILD)/portrait)/die
PIN_PLAN ?= flow/pins_portrait.txt
$(DIE_PORTRAIT_BUILD)/session.def: $(SYNTH_BUILD)/synth/uaru_fec.v flow/die_portrait.tcl flow/portrait.tcl $(PIN_PLAN) flow-always
	@mkdir -p $(@D)
	FLOW_DIR=flow FLOW_BUILD=$(@D) FLOW_NETLIST=$(SYNTH_BUILD)/synth/uaru_fec.v THREADS=$(THREADS) \
	    PIN_PLAN=$(PIN_PLAN) DIE_OUT=$@ $(LAYPNR) -exit flow/die_portrait.tcl > $(@D)/die.log 2>&1 \
	    || { tail -20 $(@D)/die.log; exit 1; }
	@grep '^die:' $(@D)/die.log

# places of the logic behind each port of a placed database, for the pin plan
PIN_LOGIC_DB ?= $(FLOW_BUILD)/6_place.odb
.PHONY: pin-logic
pin-logic:
	PIN_LOGIC_DB=$(PIN_LOGIC_DB) PIN_LOGIC_OUT=$(FLOW_BUILD)/pin_logic.txt \
	    $(LAYPNR) -exit scripts/pin_logic.tcl > $(FLOW_BUILD)/pin_logic.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/pin_logic.log; exit 1; }
