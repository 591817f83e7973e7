# Tool calls of the metal-only ECO: the stage, its GDS and its equivalence
#
# flow/metal_eco.mk gives every result its inputs and runs the checks; the rules here only run
# the tools.

# No fix is made by default: a metal-only fix names its folder with ECO=eco/NAME.
ECO ?=
METAL_ECO_BUILD ?= $(BUILD)/eco/$(notdir $(ECO))
METAL_ECO_FAULT ?=
METAL_ECO_NAME_MAP ?= $(wildcard $(ECO)/registers.txt)

# The release database is read where the back end left it and never made again here: a fix
# goes onto the masks that were made, not onto a rebuild.
$(METAL_ECO_BUILD)/12_metal_eco.odb:
	@test -n "$(ECO)" || { echo "metal-eco: ECO must name the fix's folder, eco/NAME"; exit 1; }
	@mkdir -p $(METAL_ECO_BUILD)/logs
	@test -f $(BACKEND_BUILD)/11_eco.odb || { echo "metal-eco: no release database $(BACKEND_BUILD)/11_eco.odb"; exit 1; }
	FLOW_DIR=flow FLOW_BUILD=$(FLOW_BUILD) BACKEND_BUILD=$(BACKEND_BUILD) METAL_ECO_BUILD=$(METAL_ECO_BUILD) \
	    METAL_ECO_DIR=$(ECO) THREADS=$(THREADS) $(if $(METAL_ECO_FAULT),METAL_ECO_FAULT=$(METAL_ECO_FAULT)) \
	    $(LAYPNR) -exit flow/metal_eco.tcl > $(METAL_ECO_BUILD)/logs/metal_eco.log 2>&1 \
	    || { rm -f $@; tail -20 $(METAL_ECO_BUILD)/logs/metal_eco.log; exit 1; }
	@if grep -E 'STA-[0-9]+.*($(UNMATCHED))' $(METAL_ECO_BUILD)/logs/metal_eco.log; then \
	    rm -f $@; echo "metal_eco: a constraint matches nothing"; exit 1; fi
	@grep -E '^(metal ECO|router)' $(METAL_ECO_BUILD)/logs/metal_eco.log
	@cat $(METAL_ECO_BUILD)/reports/metal_eco_timing.rpt

# GDS, by the same merge and kit files as the release's
$(METAL_ECO_BUILD)/uaru_fec.gds:
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(METAL_ECO_BUILD)/12_metal_eco.def \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	    --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	    --allow-empty 'fakeram.*' --top uaru_fec --out $@ > $(METAL_ECO_BUILD)/logs/gds.log 2>&1 \
	    || { rm -f $@; tail -5 $(METAL_ECO_BUILD)/logs/gds.log; exit 1; }
	@cat $(METAL_ECO_BUILD)/logs/gds.log

# synthesis of the changed RTL, for its stages
# The checker needs the synthesis stages as hints to pair the registers of a netlist this large,
# and the release's stages know nothing of a register that the fix adds.
$(METAL_ECO_BUILD)/synth/uaru_fec.v: $(METAL_ECO_BUILD)/rtl/patched
	@rm -rf $(@D) && mkdir -p $(@D)
	$(GATESYN) tools/synthesis.tcl $(@D) $(LOCATORS) $(THREADS) $(FLOW_SDC) $(sort $(wildcard $(METAL_ECO_BUILD)/rtl/*.sv)) \
	    > $(@D)/synth.log 2>&1 || { rm -f $@; tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers)' $(@D)/synth.log

# equivalence
# $(call metal_eco_equiv,FOLDER,NETLIST,RTL_FOLDER,HINTS,BUDGET)
# The job is that of the release's equivalence (tools/flow.mk): scan outputs off both sides,
# scan_en and test_mode held at 0, the synthesis stages as hints. The checker pairs registers
# by the names that synthesis gives them, and a spare flop's name is not one of them, so the
# copy of the netlist gives each spare flop named in the fix's registers.txt the name that
# synthesis gave the register it now holds; the database keeps the spare's name. The checker's
# exit code goes into FOLDER/status for the rule to judge, since one target passes on "equal"
# and another on "different".
METAL_ECO_NAMES = BEGIN { while ((getline line < map) > 0) { sub(/\#.*/, "", line); n = split(line, word); \
        if (n == 0) continue; if (n != 2) { print "not a pair of names: " line > "/dev/stderr"; bad = 1; exit 1 } \
        name[word[1]] = word[2]; wanted++ } } \
    { instance = $$2; sub(/^\\/, "", instance) } \
    NF >= 3 && $$3 ~ /^\(/ && (instance in name) && !(instance in done) { at = index($$0, $$2); \
        $$0 = substr($$0, 1, at - 1) "\\" name[instance] " " substr($$0, at + length($$2)); done[instance] = 1; renamed++ } \
    { print } \
    END { if (bad) exit 1; if (renamed != wanted) { print wanted - renamed " flops of the name map are not in the netlist" > "/dev/stderr"; exit 1 } }

define metal_eco_equiv
	@rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top uaru_fec -G LOCATORS=$(LOCATORS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out --findings $(1)/in/ref.found -o $(1)/in/ref.v $(sort $(wildcard $(3)/*.sv)) \
	    > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	python3 scripts/strip_ports.py $(2) $(1)/stripped.v scan_out
	awk -v map=$(or $(METAL_ECO_NAME_MAP),/dev/null) \
	    '$(METAL_ECO_NAMES)' $(1)/stripped.v > $(1)/in/net.v
	cp -rL $(4) $(1)/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: uaru_fec" "verilog_design2_top: uaru_fec" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	    "mode: replace" "golden_x: dont_care" "coarse_cells: true" "clock: [clk, test_clk]" \
	    "control_rule: off" "constants: {scan_en: 0, test_mode: 0}" "hints: [in/stages]" \
	    "threads: $(THREADS)" "budget_wall_s: $(5)" "report_json: report.json" \
	    "log_file: eqcheck.log" > $(1)/job.yaml
	cd $(1) && { $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > status; }
	@grep -i verdict $(1)/run.log | tail -1
endef

# difference from the release
# $(call metal_eco_differs,FOLDER,NETLIST,RELEASE_NETLIST,BUDGET)
# The fix keeps every register and its name, so the ECO netlist is held register by register
# against the release's own netlist, whose equality with the release RTL the release sign-off
# proved. Against the unchanged RTL the checker finds no register relation and gives no answer,
# because synthesis of that RTL merged registers that the netlists keep apart.
define metal_eco_differs
	@rm -rf $(1) && mkdir -p $(1)/in
	python3 scripts/strip_ports.py $(3) $(1)/in/release.v scan_out
	python3 scripts/strip_ports.py $(2) $(1)/in/net.v scan_out
	printf '%s\n' "input_paths:" "  - ['in/release.v']" "  - ['in/net.v']" \
	    "verilog_design1_top: uaru_fec" "verilog_design2_top: uaru_fec" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	    "registers: paired" "clock: [clk, test_clk]" "control_rule: off" "constants: {scan_en: 0, test_mode: 0}" \
	    "threads: $(THREADS)" "budget_wall_s: $(4)" "report_json: report.json" \
	    "log_file: eqcheck.log" > $(1)/job.yaml
	cd $(1) && { $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > status; }
	@grep -i verdict $(1)/run.log | tail -1
endef
