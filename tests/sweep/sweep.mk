# Bounded check of the sweep control: sweep-formal (SWEEP_DEPTH steps, SWEEP_DEFINES for a narrower environment)
SWEEP_BUILD := $(BUILD)/sweep_formal
SWEEP_DEPTH ?= 60
SWEEP_DEFINES ?=

.PHONY: sweep-formal
sweep-formal:
	@rm -rf $(SWEEP_BUILD) && mkdir -p $(SWEEP_BUILD)
	python3 tests/sweep/make_formal.py rtl/uaru_sweep.sv $(SWEEP_BUILD)/uaru_sweep_formal.sv
	cp tests/sweep/reader_stub.sv $(SWEEP_BUILD)/
	sed -e 's/@DEPTH@/$(SWEEP_DEPTH)/' -e 's/@DEFINES@/$(SWEEP_DEFINES)/' tests/sweep/successor.sby > $(SWEEP_BUILD)/successor.sby
	cd $(SWEEP_BUILD) && sby -f successor.sby
