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

# Miter of the sweep control and mutant 26 of the sign-off's mutants check, with
# the readers' free outputs shared: sweep-miter (bounded to SWEEP_DEPTH steps),
# sweep-miter-prove (property-directed, no bound) and sweep-miter-mask (the
# mask block alone in one copy, bounded as the successor check)
SWEEP_MITER_BUILD := $(BUILD)/sweep_miter

define sweep_miter
	@rm -rf $(SWEEP_MITER_BUILD)/$(1) && mkdir -p $(SWEEP_MITER_BUILD)/$(1)
	python3 tests/sweep/make_miter.py rtl/uaru_sweep.sv $(SWEEP_MITER_BUILD)/$(1)/uaru_sweep_miter.sv
	cp tests/sweep/reader_stub.sv $(SWEEP_MITER_BUILD)/$(1)/
	sed -e 's/@MODE@/$(2)/' -e 's/@DEPTH@/$(SWEEP_DEPTH)/' -e 's/@ENGINE@/$(3)/' tests/sweep/miter.sby \
	  > $(SWEEP_MITER_BUILD)/$(1)/miter.sby
	cd $(SWEEP_MITER_BUILD)/$(1) && sby -f miter.sby
endef

.PHONY: sweep-miter sweep-miter-prove sweep-miter-mask
sweep-miter:
	$(call sweep_miter,bmc,bmc,abc bmc3)

sweep-miter-prove:
	$(call sweep_miter,prove,prove,abc pdr)

sweep-miter-mask:
	@rm -rf $(SWEEP_MITER_BUILD)/mask && mkdir -p $(SWEEP_MITER_BUILD)/mask
	python3 tests/sweep/make_miter.py --mask rtl/uaru_sweep.sv $(SWEEP_MITER_BUILD)/mask/uaru_sweep_formal.sv
	cp tests/sweep/reader_stub.sv $(SWEEP_MITER_BUILD)/mask/
	sed -e 's/@DEPTH@/$(SWEEP_DEPTH)/' -e 's/@DEFINES@/$(SWEEP_DEFINES)/' tests/sweep/mask.sby > $(SWEEP_MITER_BUILD)/mask/mask.sby
	cd $(SWEEP_MITER_BUILD)/mask && sby -f mask.sby
