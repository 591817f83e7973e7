# Netlist checks: scan shift through every chain, unknown states after reset, Vt mix

ifndef simulate
include tools/tools.mk
endif
ifndef simulate_netlist
include tools/checks.mk
endif

BUILD ?= build
PYTHON ?= python3
SCAN_BUILD := $(BUILD)/scan
SCAN_SCRIPTS := scripts/scan_shift
SCAN_FLOW_BUILD ?= $(BUILD)/flow
SCAN_NETLIST ?= $(SCAN_FLOW_BUILD)/6_place.v
SCAN_CHAINS ?= $(SCAN_FLOW_BUILD)/scan_chains.json
X_NETLIST ?= $(SCAN_FLOW_BUILD)/synth/uaru_fec.v
VT_NETLIST ?= $(SCAN_NETLIST)
SCAN_ACTIVITY ?=
SCAN_SHIFT_DIR ?= $(SCAN_BUILD)/shift

# Kit views
# Every flavour of the five cell groups that the flow reads, at SS; the macro's view gives its pins.
SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY := $(foreach flavor,LVT SLVT RVT, \
  $(SCAN_LIB_DIR)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
  $(SCAN_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
  $(SCAN_LIB_DIR)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
  $(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib \
  $(SCAN_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz)
SCAN_PINS := $(SCAN_LIBERTY) $(SCAN_LIB_DIR)/fakeram_256x64.lib

# Cell models
# Yosys writes them from the Liberty functions at run time. It leaves out the clock gate,
# whose function is a state table, so that model and the macro's come from tb/models.
SCAN_CELLS := $(SCAN_BUILD)/cells/asap7_cells.v
SCAN_MODELS := $(SCAN_CELLS) tb/models/ICGx1_ASAP7_75t_SL.sv tb/models/fakeram_256x64.sv

$(SCAN_CELLS): tests/scan/scan.mk
	@mkdir -p $(@D)
	@{ for lib in $(SCAN_LIBERTY); do echo "read_liberty -ignore_miss_func $$lib"; done; \
	  echo "write_verilog -noattr $@.new"; } > $(@D)/cells.ys
	@yosys -q -s $(@D)/cells.ys > $(@D)/cells.log 2>&1 || { tail -5 $(@D)/cells.log; exit 1; }
	@mv $@.new $@

scan_need = @$(foreach file,$(1),test -s $(file) || { echo "missing input $(file)"; exit 1; };) true

# Scan shift
# $(call scan_shift_run,NETLIST,CHAINS,DIR)
define scan_shift_run
	$(call scan_need,$(1) $(2))
	@mkdir -p $(3)
	@$(PYTHON) $(SCAN_SCRIPTS)/scan_shift.py prepare --netlist $(1) --chains $(2) --liberty $(SCAN_PINS) \
	  --models $(SCAN_MODELS) --out $(3) > $(3)/prepare.log 2>&1; status=$$?; \
	  head -20 $(3)/prepare.log; test $$status -eq 0
	@start=$$(date +%s); \
	  $(call simulate_netlist,$(3)/scan_shift.f,scan_shift_tb,$(if $(SCAN_ACTIVITY),+activity=$(SCAN_ACTIVITY))) \
	  > $(3)/sim.log 2>&1; \
	  echo "simulation of $(1): $$(( $$(date +%s) - start )) s"
	@$(PYTHON) $(SCAN_SCRIPTS)/scan_shift.py judge --plan $(3)/plan.json --log $(3)/sim.log | tee $(3)/result.log; \
	  test $${PIPESTATUS[0]} -eq 0
endef

.PHONY: scan-shift
scan-shift: SHELL := /bin/bash
scan-shift: $(SCAN_CELLS)
	$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_SHIFT_DIR))

# Bad inputs: one chain cut in its middle, crossed with its neighbour, or with one flop on the next group's clock
define scan_shift_bad
.PHONY: scan-shift-$(1)
scan-shift-$(1): SHELL := /bin/bash
scan-shift-$(1): $(SCAN_CELLS)
	$(call scan_need,$(SCAN_NETLIST) $(SCAN_CHAINS))
	@mkdir -p $(SCAN_BUILD)/$(1)
	@$(PYTHON) $(SCAN_SCRIPTS)/bad_netlist.py $(1) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --chain 5 \
	  --out $(SCAN_BUILD)/$(1)/uaru_fec.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift SCAN_NETLIST=$(SCAN_BUILD)/$(1)/uaru_fec.v \
	    SCAN_CHAINS=$(SCAN_CHAINS) SCAN_SHIFT_DIR=$(SCAN_BUILD)/$(1)/shift > $(SCAN_BUILD)/$(1)/check.log 2>&1; then \
	  echo "FAIL scan-shift passed on $(1), see $(SCAN_BUILD)/$(1)/check.log"; echo fail > $(SCAN_BUILD)/$(1)/result; \
	elif grep -q '^MISS chain 5:' $(SCAN_BUILD)/$(1)/check.log; then \
	  echo "pass scan-shift fails on $(1):"; grep '^MISS chain 5:' $(SCAN_BUILD)/$(1)/check.log | head -3 | sed 's/^/  /'; \
	  echo pass > $(SCAN_BUILD)/$(1)/result; \
	else \
	  echo "FAIL scan-shift failed on $(1) without naming chain 5, see $(SCAN_BUILD)/$(1)/check.log"; \
	  echo fail > $(SCAN_BUILD)/$(1)/result; fi
endef
$(foreach fault,chain-break chain-cross chain-group,$(eval $(call scan_shift_bad,$(fault))))

# Unknown states after reset
# $(call x_run,NAME,FILELIST,SIMULATE,ARGS)
define x_run
	@$(call $(3),$(2),reset_x_tb,$(4)) > $(SCAN_BUILD)/x/$(1).log 2>&1; \
	  if grep -q '^X CHECK PASS' $(SCAN_BUILD)/x/$(1).log; then echo pass > $(SCAN_BUILD)/x/$(1).result; \
	  else echo fail > $(SCAN_BUILD)/x/$(1).result; fi; \
	  echo "$$(cat $(SCAN_BUILD)/x/$(1).result) $(1): $$(grep -h '^FIGURE x_unknown_cycles\|^X CHECK' $(SCAN_BUILD)/x/$(1).log | tr '\n' ' ')"
endef

X_RTL ?= rtl
x_rtl_files = $(X_RTL)/uaru_gf_pkg.sv $(filter-out $(X_RTL)/uaru_gf_pkg.sv,$(sort $(wildcard $(X_RTL)/*.sv)))
x_rtl_models = tb/models/DLLx1_ASAP7_75t_SL.sv tb/models/AND2x2_ASAP7_75t_SL.sv \
  tb/models/AO22x1_ASAP7_75t_SL.sv tb/models/ICGx1_ASAP7_75t_SL.sv tb/models/fakeram_256x64.sv

# $(call x_netlist_list,NETLIST,NAME)
define x_netlist_list
	$(call scan_need,$(1))
	@$(PYTHON) $(SCAN_SCRIPTS)/sim_files.py --netlist $(1) --liberty $(SCAN_PINS) --models $(SCAN_MODELS) \
	  --bench $(1) tests/scan/reset_x_tb.sv --out $(SCAN_BUILD)/x --name $(2) > /dev/null
endef

x_summary = @passed=$$(cat $(1) | grep -c pass); failed=$$(cat $(1) | grep -vc pass); \
  echo "$(2): $$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: x-check
x-check: $(SCAN_CELLS)
	@mkdir -p $(SCAN_BUILD)/x
	@rm -f $(SCAN_BUILD)/x/*.result
	@printf '%s\n' $(x_rtl_files) $(x_rtl_models) tests/scan/reset_x_tb.sv > $(SCAN_BUILD)/x/rtl.f
	$(call x_run,rtl_test_clk_low,$(SCAN_BUILD)/x/rtl.f,simulate_pinned,)
	$(call x_run,rtl_test_clk_high,$(SCAN_BUILD)/x/rtl.f,simulate_pinned,+test_clk_high)
	$(call x_netlist_list,$(X_NETLIST),netlist)
	$(call x_run,netlist_test_clk_low,$(SCAN_BUILD)/x/netlist.f,simulate_netlist,)
	$(call x_run,netlist_test_clk_high,$(SCAN_BUILD)/x/netlist.f,simulate_netlist,+test_clk_high)
	$(call x_summary,$(SCAN_BUILD)/x/*.result,x-check)

# Bad input: the reset of the bist_done register left open
.PHONY: x-check-reset-cut
x-check-reset-cut: $(SCAN_CELLS)
	$(call scan_need,$(X_NETLIST))
	@mkdir -p $(SCAN_BUILD)/x-bad
	@$(PYTHON) $(SCAN_SCRIPTS)/bad_netlist.py reset-cut --netlist $(X_NETLIST) --liberty $(SCAN_PINS) \
	  --out $(SCAN_BUILD)/x-bad/uaru_fec.v
	@$(PYTHON) $(SCAN_SCRIPTS)/sim_files.py --netlist $(SCAN_BUILD)/x-bad/uaru_fec.v --liberty $(SCAN_PINS) \
	  --models $(SCAN_MODELS) --bench $(SCAN_BUILD)/x-bad/uaru_fec.v tests/scan/reset_x_tb.sv \
	  --out $(SCAN_BUILD)/x-bad --name reset_cut > /dev/null
	@$(call simulate_netlist,$(SCAN_BUILD)/x-bad/reset_cut.f,reset_x_tb,) > $(SCAN_BUILD)/x-bad/reset_cut.log 2>&1; \
	if grep -q '^X CHECK FAIL: .* unknown control output' $(SCAN_BUILD)/x-bad/reset_cut.log; then \
	  echo "pass x-check fails on reset-cut: $$(grep '^X CHECK' $(SCAN_BUILD)/x-bad/reset_cut.log)"; \
	  echo pass > $(SCAN_BUILD)/x-bad/result; \
	else echo "FAIL x-check did not fail on reset-cut, see $(SCAN_BUILD)/x-bad/reset_cut.log"; \
	  echo fail > $(SCAN_BUILD)/x-bad/result; fi

# Vt mix
.PHONY: vt-mix
vt-mix:
	$(call scan_need,$(VT_NETLIST))
	@$(PYTHON) $(SCAN_SCRIPTS)/vt_mix.py $(VT_NETLIST)

# Bad inputs: 40% of the cells turned SLVT, and a statement that no netlist holds
define vt_mix_bad
.PHONY: vt-mix-$(1)
vt-mix-$(1):
	$(call scan_need,$(VT_NETLIST))
	@mkdir -p $(SCAN_BUILD)/vt-bad
	@$(PYTHON) $(SCAN_SCRIPTS)/bad_netlist.py $(1) --netlist $(VT_NETLIST) --out $(SCAN_BUILD)/vt-bad/$(1).v
	@if $(PYTHON) $(SCAN_SCRIPTS)/vt_mix.py $(SCAN_BUILD)/vt-bad/$(1).v > $(SCAN_BUILD)/vt-bad/$(1).log 2>&1; then \
	  echo "FAIL vt-mix passed on $(1)"; echo fail > $(SCAN_BUILD)/vt-bad/$(1).result; \
	elif grep -q '^VT MIX FAIL' $(SCAN_BUILD)/vt-bad/$(1).log; then \
	  echo "pass vt-mix fails on $(1): $$$$(grep '^VT MIX FAIL' $(SCAN_BUILD)/vt-bad/$(1).log)"; \
	  echo pass > $(SCAN_BUILD)/vt-bad/$(1).result; \
	else echo "FAIL vt-mix crashed on $(1)"; echo fail > $(SCAN_BUILD)/vt-bad/$(1).result; fi
endef
$(foreach fault,vt-flip garbage,$(eval $(call vt_mix_bad,$(fault))))

# Each check on its bad inputs
.PHONY: scan-checks-test
scan-checks-test: scan-shift-chain-break scan-shift-chain-cross scan-shift-chain-group x-check-reset-cut \
  vt-mix-vt-flip vt-mix-garbage
	$(call x_summary,$(SCAN_BUILD)/chain-break/result $(SCAN_BUILD)/chain-cross/result $(SCAN_BUILD)/chain-group/result \
	  $(SCAN_BUILD)/x-bad/result $(SCAN_BUILD)/vt-bad/vt-flip.result $(SCAN_BUILD)/vt-bad/garbage.result,scan-checks-test)

# Planted faults for the sign-off's fault check
# Each writes its bad netlist over the one that the check reads, in the copy of the project that
# the sign-off makes; the check then runs there as on the final database.
.PHONY: fault-plant-chain-cross fault-plant-chain-group fault-plant-reset-cut fault-plant-vt-flip
fault-plant-chain-cross fault-plant-chain-group: fault-plant-%:
	$(call scan_need,$(SCAN_NETLIST) $(SCAN_CHAINS))
	$(PYTHON) $(SCAN_SCRIPTS)/bad_netlist.py $* --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --chain 5 \
	  --out $(SCAN_NETLIST).planted
	mv $(SCAN_NETLIST).planted $(SCAN_NETLIST)

fault-plant-reset-cut:
	$(call scan_need,$(X_NETLIST))
	$(PYTHON) $(SCAN_SCRIPTS)/bad_netlist.py reset-cut --netlist $(X_NETLIST) --liberty $(SCAN_PINS) \
	  --out $(X_NETLIST).planted
	mv $(X_NETLIST).planted $(X_NETLIST)

fault-plant-vt-flip:
	$(call scan_need,$(VT_NETLIST))
	$(PYTHON) $(SCAN_SCRIPTS)/bad_netlist.py vt-flip --netlist $(VT_NETLIST) --out $(VT_NETLIST).planted
	mv $(VT_NETLIST).planted $(VT_NETLIST)
