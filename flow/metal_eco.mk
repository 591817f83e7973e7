# Metal-only ECO: the stage's inputs, its checks and their bad inputs
#
# ECO names the fix's folder: connections.txt, rtl.patch, and registers.txt where the fix
# uses a spare flop (each spare flop and the name that synthesis gives its register). Its
# results go to build/eco/NAME. The key is that of the back-end stages, with the fix's edits
# and the release database's own key in it.

METAL_ECO_NETLIST ?= $(METAL_ECO_BUILD)/12_metal_eco.v
METAL_ECO_RTL ?= $(METAL_ECO_BUILD)/rtl
METAL_ECO_HINTS ?= $(METAL_ECO_BUILD)/synth/stages
METAL_ECO_EQUIV_BUDGET ?= $(EQUIV_BUDGET)
METAL_ECO_CHECKS ?= $(METAL_ECO_BUILD)

$(eval $(call stage_key,$(METAL_ECO_BUILD)/metal_eco.key,$(BACKEND_SETUP) flow/metal_eco.tcl $(SDC_FILES) \
    $(if $(ECO),$(ECO)/connections.txt) $(wildcard $(BACKEND_BUILD)/11_eco.key) $(METAL_ECO_FAULT),,THREADS=$(THREADS)))
$(eval $(call stage_key,$(METAL_ECO_BUILD)/gds.key,scripts/gds_merge.py,$(METAL_ECO_BUILD)/metal_eco.key,))

$(METAL_ECO_BUILD)/12_metal_eco.odb: $(METAL_ECO_BUILD)/metal_eco.key
$(METAL_ECO_BUILD)/uaru_fec.gds: $(METAL_ECO_BUILD)/gds.key | $(METAL_ECO_BUILD)/12_metal_eco.odb

# RTL of the fix
# The patch must apply exactly, with no offset guessed.
$(METAL_ECO_BUILD)/rtl/patched: $(ECO)/rtl.patch $(RTL_FILES)
	@test -n "$(ECO)" || { echo "metal-eco: ECO must name the fix's folder, eco/NAME"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	cp $(RTL_FILES) $(@D)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet -d $(METAL_ECO_BUILD) < $(ECO)/rtl.patch
	@if ls $(@D) | grep -v '\.sv$$'; then echo "metal-eco: the patch left files other than RTL"; exit 1; fi
	@touch $@

.PHONY: metal-eco metal-eco-base metal-eco-equiv metal-eco-differs metal-eco-faults metal-eco-rtl metal-eco-database
metal-eco: $(METAL_ECO_BUILD)/uaru_fec.gds
metal-eco-rtl: $(METAL_ECO_BUILD)/rtl/patched

# The fix's results under the back end's names, so that the hand-off views and the own checks
# read the fixed database as they read the release's. The links are relative, so that a copy of
# the build folder keeps them. The stage key of the fix stands for the database.
METAL_ECO_DATABASE := $(METAL_ECO_BUILD)/database
metal-eco-database: $(METAL_ECO_DATABASE)/made
$(METAL_ECO_DATABASE)/made: $(METAL_ECO_BUILD)/uaru_fec.gds
	@rm -rf $(@D) && mkdir -p $(@D)
	@for suffix in odb def v spef; do ln -s ../12_metal_eco.$$suffix $(@D)/11_eco.$$suffix; done
	@ln -s ../uaru_fec.gds $(@D)/uaru_fec.gds
	@cp $(METAL_ECO_BUILD)/metal_eco.key $(@D)/11_eco.key
	@cp $(METAL_ECO_BUILD)/gds.key $(@D)/gds.key
	@touch $@
$(addprefix $(METAL_ECO_DATABASE)/,gds.key uaru_fec.gds 11_eco.key 11_eco.odb 11_eco.def 11_eco.v 11_eco.spef): \
    $(METAL_ECO_DATABASE)/made

# base digest
# The committed digest of release 2.0's base layers and instances. base-digest writes it from
# the back end's GDS and DEF and stops unless they are the release's database, whose stage key
# (the first 12 characters of 11_eco.key) BASE_DIGEST_KEY names, and base-digest-check holds a
# rebuilt base to it. Neither makes the back end: both read $(BACKEND_BUILD) as it stands, so a
# release run makes the back end first.
BASE_DIGEST ?= eco/release_2g0.digest
BASE_DIGEST_RELEASE ?= 2.0
BASE_DIGEST_KEY ?=

# $(call base_digest,MODE,GDS,DEF[,DIGEST])
base_digest = $(KLAYOUT_PYTHON) scripts/base_digest.py $(1) --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp \
    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --top uaru_fec --gds $(2) --def $(3) --digest $(or $(strip $(4)),$(BASE_DIGEST))

.PHONY: base-digest base-digest-check base-digest-faults
base-digest:
	@test -n "$(BASE_DIGEST_KEY)" || { echo "base-digest: BASE_DIGEST_KEY must name release $(BASE_DIGEST_RELEASE)'s stage key"; exit 1; }
	$(call base_digest,write,$(BACKEND_BUILD)/uaru_fec.gds,$(BACKEND_BUILD)/11_eco.def) \
	    --key $(BACKEND_BUILD)/11_eco.key --release $(BASE_DIGEST_RELEASE) --release-key $(BASE_DIGEST_KEY)

base-digest-check:
	@$(call base_digest,check,$(BACKEND_BUILD)/uaru_fec.gds,$(BACKEND_BUILD)/11_eco.def)

# base layers
# The release's GDS and DEF are those that the back end left, unless a bad input names others.
# $(call base_check,ECO_GDS,ECO_DEF,REPORT[,RELEASE_GDS,RELEASE_DEF])
base_check = $(KLAYOUT_PYTHON) scripts/base_check.py --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp \
    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --top uaru_fec --threads $(THREADS) --digest $(BASE_DIGEST) \
    --release-gds $(or $(strip $(4)),$(BACKEND_BUILD)/uaru_fec.gds) --release-def $(or $(strip $(5)),$(BACKEND_BUILD)/11_eco.def) \
    --eco-gds $(1) --eco-def $(2) > $(3) 2>&1

metal-eco-base: $(METAL_ECO_BUILD)/uaru_fec.gds
	@$(call base_check,$(METAL_ECO_BUILD)/uaru_fec.gds,$(METAL_ECO_BUILD)/12_metal_eco.def,$(METAL_ECO_BUILD)/base_check.rpt); \
	    status=$$?; cat $(METAL_ECO_BUILD)/base_check.rpt; exit $$status

# equivalence
# equiv passes only on "equal" (exit 0) and differs only on "different" (exit 1); a time-out,
# an undecided proof or a refused input fails both.
metal-eco-equiv: $(METAL_ECO_BUILD)/12_metal_eco.odb \
    $(filter $(METAL_ECO_BUILD)/%,$(METAL_ECO_RTL)/patched $(dir $(METAL_ECO_HINTS))uaru_fec.v)
	$(call metal_eco_equiv,$(realpath $(METAL_ECO_CHECKS))/equiv,$(METAL_ECO_NETLIST),$(METAL_ECO_RTL),$(METAL_ECO_HINTS),$(METAL_ECO_EQUIV_BUDGET))
	@test "$$(cat $(METAL_ECO_CHECKS)/equiv/status)" = 0 \
	    || { echo "metal-eco-equiv: the ECO netlist is not proved equal to the changed RTL"; exit 1; }

metal-eco-differs: $(METAL_ECO_BUILD)/12_metal_eco.odb
	$(call metal_eco_differs,$(realpath $(METAL_ECO_CHECKS))/differs,$(METAL_ECO_NETLIST),$(BACKEND_BUILD)/11_eco.v,$(METAL_ECO_EQUIV_BUDGET))
	@test "$$(cat $(METAL_ECO_CHECKS)/differs/status)" = 1 \
	    || { echo "metal-eco-differs: the ECO netlist is not shown to differ from the release netlist"; exit 1; }
	@grep -q 'Verdict: NOT-EQUIVALENT' $(METAL_ECO_CHECKS)/differs/run.log \
	    || { echo "metal-eco-differs: exit 1 without a verdict of different"; exit 1; }
	@grep -m1 'Found difference' $(METAL_ECO_CHECKS)/differs/run.log

# bad inputs
# Each check is seen to fail on inputs made bad on purpose, with its own words. The stage gets
# edit lists with an unknown instance (a fix that would need a new cell), pin and net and a pin
# connected twice, and a planted fault that moves one cell and resizes another. The base check
# gets the ECO's GDS with a cell moved, a cell swapped, a layer that the kit lacks and an LVT
# implant over an SLVT cell, the ECO's DEF with a component moved, and a missing GDS. Two of its
# bad inputs stand for a rebuilt release that differs from the masks: the same bad GDS or DEF as
# release and as ECO, which the XOR and the component compare pass and only the digest fails.
# The equivalence check gets the unchanged RTL, and the check for a difference gets the release
# netlist.
METAL_ECO_FAULTS := $(METAL_ECO_BUILD)/faults

# $(call metal_eco_fault,NAME,MAKE_ARGUMENTS,EXPECTED)
define metal_eco_fault
.PHONY: metal-eco-fault-$(1)
metal-eco-fault-$(1): $(METAL_ECO_BUILD)/uaru_fec.gds
	@rm -rf $(METAL_ECO_FAULTS)/$(1) && mkdir -p $(METAL_ECO_FAULTS)/$(1)
	@if $$(MAKE) --no-print-directory $(2) > $(METAL_ECO_FAULTS)/$(1)/make.log 2>&1; then \
	    echo "metal-eco fault $(1): passed"; exit 1; fi
	@grep -q "$(strip $(3))" $(METAL_ECO_FAULTS)/$(1)/make.log \
	    || { echo "metal-eco fault $(1): failed for another reason"; tail -5 $(METAL_ECO_FAULTS)/$(1)/make.log; exit 1; }
	@echo "metal-eco fault $(1): $(strip $(3))"
endef

METAL_ECO_EDIT_FAULTS := new_instance unknown_pin unknown_net taken_pin
METAL_ECO_SAYS_new_instance := no instance eco_grant_and
METAL_ECO_SAYS_unknown_pin := has no pin Q
METAL_ECO_SAYS_unknown_net := no net eco_never_made
METAL_ECO_SAYS_taken_pin := is on .* already
$(foreach case,$(METAL_ECO_EDIT_FAULTS),$(eval $(call metal_eco_fault,$(case),\
    ECO=tests/cases/eco/$(case) METAL_ECO_BUILD=$(METAL_ECO_FAULTS)/$(case) $(METAL_ECO_FAULTS)/$(case)/12_metal_eco.odb,\
    $(METAL_ECO_SAYS_$(case)))))
$(eval $(call metal_eco_fault,moved_cell,\
    METAL_ECO_FAULT=tests/cases/eco/moved_cell.tcl METAL_ECO_BUILD=$(METAL_ECO_FAULTS)/moved_cell $(METAL_ECO_FAULTS)/moved_cell/12_metal_eco.odb,\
    2 instances were added$(comma) removed$(comma) moved$(comma) resized or swapped))

METAL_ECO_BAD := $(METAL_ECO_FAULTS)/layouts
$(METAL_ECO_BAD)/made: $(METAL_ECO_BUILD)/uaru_fec.gds tests/cases/eco/bad_layouts.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) tests/cases/eco/bad_layouts.py --gds $(METAL_ECO_BUILD)/uaru_fec.gds \
	    --def $(METAL_ECO_BUILD)/12_metal_eco.def --top uaru_fec --out $(@D)
	@touch $@

# $(call metal_eco_base_fault,NAME,ECO_GDS,ECO_DEF,EXPECTED[,RELEASE_GDS,RELEASE_DEF])
define metal_eco_base_fault
.PHONY: metal-eco-fault-$(1)
metal-eco-fault-$(1): $(METAL_ECO_BAD)/made
	@if $(call base_check,$(2),$(3),$(METAL_ECO_BAD)/$(1).rpt,$(5),$(6)); then \
	    echo "metal-eco fault $(1): the base check passed"; exit 1; fi
	@grep -q "$(4)" $(METAL_ECO_BAD)/$(1).rpt \
	    || { echo "metal-eco fault $(1): failed for another reason"; tail -5 $(METAL_ECO_BAD)/$(1).rpt; exit 1; }
	@echo "metal-eco fault $(1): $(4)"
endef

$(eval $(call metal_eco_base_fault,base_moved_cell,$(METAL_ECO_BAD)/moved_cell.gds,$(METAL_ECO_BUILD)/12_metal_eco.def,FAIL base layer))
$(eval $(call metal_eco_base_fault,base_swapped_cell,$(METAL_ECO_BAD)/swapped_cell.gds,$(METAL_ECO_BUILD)/12_metal_eco.def,FAIL base layer))
$(eval $(call metal_eco_base_fault,base_unknown_layer,$(METAL_ECO_BAD)/unknown_layer.gds,$(METAL_ECO_BUILD)/12_metal_eco.def,FAIL layers not in the kit's layer table: 63/0))
$(eval $(call metal_eco_base_fault,base_moved_component,$(METAL_ECO_BUILD)/uaru_fec.gds,$(METAL_ECO_BAD)/moved_component.def,FAIL 1 components changed))
$(eval $(call metal_eco_base_fault,base_missing_gds,$(METAL_ECO_BAD)/missing.gds,$(METAL_ECO_BUILD)/12_metal_eco.def,FAIL cannot read))
$(eval $(call metal_eco_base_fault,base_digest_extra_vt,$(METAL_ECO_BAD)/extra_vt.gds,$(METAL_ECO_BUILD)/12_metal_eco.def,FAIL layer 98/0 (LVT) differs))
$(eval $(call metal_eco_base_fault,base_rebuilt_vt,$(METAL_ECO_BAD)/extra_vt.gds,$(METAL_ECO_BUILD)/12_metal_eco.def,FAIL layer 98/0 (LVT) differs,\
    $(METAL_ECO_BAD)/extra_vt.gds))
$(eval $(call metal_eco_base_fault,base_rebuilt_component,$(METAL_ECO_BUILD)/uaru_fec.gds,$(METAL_ECO_BAD)/moved_component.def,FAIL instances differ,\
    ,$(METAL_ECO_BAD)/moved_component.def))

$(eval $(call metal_eco_fault,equiv_unchanged_rtl,metal-eco-equiv METAL_ECO_RTL=rtl METAL_ECO_HINTS=$(FLOW_BUILD)/synth/stages \
    METAL_ECO_CHECKS=$(METAL_ECO_FAULTS)/equiv_unchanged_rtl,not proved equal))
$(eval $(call metal_eco_fault,differs_release_netlist,metal-eco-differs METAL_ECO_NETLIST=$(BACKEND_BUILD)/11_eco.v METAL_ECO_NAME_MAP= \
    METAL_ECO_CHECKS=$(METAL_ECO_FAULTS)/differs_release_netlist,not shown to differ))

metal-eco-faults: $(addprefix metal-eco-fault-,$(METAL_ECO_EDIT_FAULTS) moved_cell base_moved_cell base_swapped_cell \
    base_unknown_layer base_moved_component base_missing_gds base_digest_extra_vt base_rebuilt_vt base_rebuilt_component \
    equiv_unchanged_rtl differs_release_netlist)

# The digest check gets the back end's GDS with a cell moved, a cell swapped, a layer that the
# kit lacks and an LVT implant over an SLVT cell, its DEF with a component moved, and a missing
# digest. The bad inputs are made again on every run, from the back end as it stands.
BASE_DIGEST_BAD := $(BUILD)/base_digest/faults
$(BASE_DIGEST_BAD)/made: tests/cases/eco/bad_layouts.py flow-always
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) tests/cases/eco/bad_layouts.py --gds $(BACKEND_BUILD)/uaru_fec.gds \
	    --def $(BACKEND_BUILD)/11_eco.def --top uaru_fec --out $(@D)
	@touch $@

# $(call base_digest_fault,NAME,GDS,DEF,EXPECTED[,DIGEST])
define base_digest_fault
.PHONY: base-digest-fault-$(1)
base-digest-fault-$(1): $(BASE_DIGEST_BAD)/made
	@if $(call base_digest,check,$(2),$(3),$(5)) > $(BASE_DIGEST_BAD)/$(1).rpt 2>&1; then \
	    echo "base-digest fault $(1): the digest check passed"; exit 1; fi
	@grep -q "$(strip $(4))" $(BASE_DIGEST_BAD)/$(1).rpt \
	    || { echo "base-digest fault $(1): failed for another reason"; tail -5 $(BASE_DIGEST_BAD)/$(1).rpt; exit 1; }
	@echo "base-digest fault $(1): $$$$(grep -m1 "$(strip $(4))" $(BASE_DIGEST_BAD)/$(1).rpt)"
endef

BASE_DIGEST_GDS_FAULTS := moved_cell swapped_cell extra_vt unknown_layer
BASE_DIGEST_SAYS_moved_cell := FAIL layer .* differs
BASE_DIGEST_SAYS_swapped_cell := FAIL layer .* differs
BASE_DIGEST_SAYS_extra_vt := FAIL layer 98/0 (LVT) differs
BASE_DIGEST_SAYS_unknown_layer := FAIL layers not in the kit's layer table: 63/0
$(foreach case,$(BASE_DIGEST_GDS_FAULTS),$(eval $(call base_digest_fault,$(case),\
    $(BASE_DIGEST_BAD)/$(case).gds,$(BACKEND_BUILD)/11_eco.def,$(BASE_DIGEST_SAYS_$(case)))))
$(eval $(call base_digest_fault,moved_component,$(BACKEND_BUILD)/uaru_fec.gds,$(BASE_DIGEST_BAD)/moved_component.def,\
    FAIL instances differ))
$(eval $(call base_digest_fault,missing_digest,$(BACKEND_BUILD)/uaru_fec.gds,$(BACKEND_BUILD)/11_eco.def,\
    FAIL cannot read the digest,$(BASE_DIGEST_BAD)/missing.digest))

base-digest-faults: $(addprefix base-digest-fault-,$(BASE_DIGEST_GDS_FAULTS) moved_component missing_digest)

# Planted faults for the sign-off's fault check, in the copy of the project that it makes: an LVT
# implant over an SLVT cell and a moved component, written over the back end's GDS and DEF.
.PHONY: fault-plant-base-digest-vt fault-plant-base-digest-component
fault-plant-base-digest-vt: $(BASE_DIGEST_BAD)/made
	cp $(BASE_DIGEST_BAD)/extra_vt.gds $(BACKEND_BUILD)/uaru_fec.gds
fault-plant-base-digest-component: $(BASE_DIGEST_BAD)/made
	cp $(BASE_DIGEST_BAD)/moved_component.def $(BACKEND_BUILD)/11_eco.def
