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
