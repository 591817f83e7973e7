# Outline and bump sources
#
# make outline sizes the die from the synthesized netlist and rewrites the outline block of
# flow/floorplan.tcl and the sources of the sign-off configuration.

OUTLINE_NETLIST ?= $(SYNTH_BUILD)/synth/uaru_fec.v
OUTLINE_FINAL_DEF ?= $(BACKEND_BUILD)/11_eco.def
GROWTH_BUILD ?= $(BUILD)

.PHONY: outline check-outline check-outline-final outline-growth check-outline-faults
.PHONY: fault-plant-stale-outline fault-plant-doubled-netlist fault-plant-bump-off-strap fault-plant-low-utilization

outline: $(OUTLINE_NETLIST)
	python3 scripts/size_outline.py --outline $(OUTLINE) write --netlist $(OUTLINE_NETLIST)

# The committed outline and sources are what the netlist gives, and every source lies on a strap
# of its net in the placed grid.
check-outline: $(FLOW_BUILD)/6_place.odb
	python3 scripts/size_outline.py --outline $(OUTLINE) write --check --netlist $(OUTLINE_NETLIST)
	python3 scripts/size_outline.py --outline $(OUTLINE) verify --def $(FLOW_BUILD)/6_place.def

# Utilization band of the final database. Only the outline and utilization lines count here,
# because the chain trace follows buffers alone and repair puts inverter pairs into the chains
# after placement. The scan shift simulation checks the chains of the final netlist instead.
check-outline-final:
	@mkdir -p $(FLOW_BUILD)
	@python3 scripts/check_floorplan.py --outline $(OUTLINE) --final --def $(OUTLINE_FINAL_DEF) \
	    --chains $(FLOW_BUILD)/scan_chains.json --flow flow > $(FLOW_BUILD)/outline_final.log || true
	@grep -E '^(PASS|FAIL) (outline|utilization)' $(FLOW_BUILD)/outline_final.log
	@grep -q '^PASS outline' $(FLOW_BUILD)/outline_final.log && grep -q '^PASS utilization' $(FLOW_BUILD)/outline_final.log

# growth of a finished build, for the figures in scripts/size_outline.py
outline-growth:
	python3 scripts/size_outline.py measure --netlist $(GROWTH_BUILD)/flow/synth/uaru_fec.v \
	    --placed $(GROWTH_BUILD)/flow/6_place.def --final $(GROWTH_BUILD)/backend/11_eco.def

# Each check must fail on a bad input: a final database at 49.3%, an outline block that the
# netlist does not give, a source moved onto a strap of the other net, and a netlist with every
# standard cell doubled, which the fixed outline cannot hold.
OUTLINE_FAULTS := $(FLOW_BUILD)/outline_faults
check-outline-faults: $(OUTLINE_NETLIST) $(FLOW_BUILD)/6_place.odb
	@rm -rf $(OUTLINE_FAULTS) && mkdir -p $(OUTLINE_FAULTS)/flow $(OUTLINE_FAULTS)/signoff
	@if python3 scripts/check_floorplan.py --final --def tests/cases/floorplan/low_utilization.def \
	    --chains tests/cases/floorplan/broken_chains.json --flow flow > $(OUTLINE_FAULTS)/utilization.log; then \
	    echo "final utilization check passed 49.3%"; exit 1; fi
	@grep -q 'FAIL utilization' $(OUTLINE_FAULTS)/utilization.log || { echo "missed: final utilization"; exit 1; }
	@cp flow/power_grid.tcl $(OUTLINE_FAULTS)/flow/
	@sed 's/^set core_rows \([0-9]*\)/set core_rows 1\1/' flow/floorplan.tcl > $(OUTLINE_FAULTS)/flow/floorplan.tcl
	@sed 's/\["M9", 18.75, 25.0\]/["M9", 16.25, 25.0]/' signoff/uaru_fec_outline_landscape.toml > $(OUTLINE_FAULTS)/signoff/uaru_fec_outline_landscape.toml
	@if python3 scripts/size_outline.py --root $(OUTLINE_FAULTS) write --check --netlist $(OUTLINE_NETLIST) \
	    > $(OUTLINE_FAULTS)/stale.log; then echo "outline check passed a changed outline"; exit 1; fi
	@grep -q 'FAIL flow/floorplan.tcl' $(OUTLINE_FAULTS)/stale.log || { echo "missed: stale outline"; exit 1; }
	@if python3 scripts/size_outline.py --root $(OUTLINE_FAULTS) verify --def $(FLOW_BUILD)/6_place.def \
	    > $(OUTLINE_FAULTS)/sources.log; then echo "source check passed a source off its net"; exit 1; fi
	@grep -q 'VDD sources off the M9 straps of VDD' $(OUTLINE_FAULTS)/sources.log || { echo "missed: source off its strap"; exit 1; }
	@awk '{ print } /^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ / { print }' $(OUTLINE_NETLIST) > $(OUTLINE_FAULTS)/doubled.v
	@if python3 scripts/size_outline.py --root $(OUTLINE_FAULTS) write --check --netlist $(OUTLINE_FAULTS)/doubled.v \
	    > $(OUTLINE_FAULTS)/band.log 2>&1; then echo "outline check passed twice the cells in the fixed outline"; exit 1; fi
	@grep -q 'the fixed outline gives .* outside 51 to 53%' $(OUTLINE_FAULTS)/band.log || { echo "missed: cells outside the band"; exit 1; }
	@echo "outline checks: every planted fault found"

# Planted faults for the sign-off's fault check, in the copy of the project that it makes: the
# same bad inputs as above, written over the files that the checks read.
fault-plant-stale-outline:
	sed -i 's/^set core_rows \([0-9]*\)/set core_rows 1\1/' flow/floorplan.tcl
	@grep -q '^set core_rows 1' flow/floorplan.tcl || { echo "not planted in flow/floorplan.tcl"; exit 1; }
fault-plant-doubled-netlist:
	awk '{ print } /^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ / { print }' $(OUTLINE_NETLIST) > $(OUTLINE_NETLIST).planted
	mv $(OUTLINE_NETLIST).planted $(OUTLINE_NETLIST)
fault-plant-bump-off-strap:
	sed -i 's/\["M9", 18.75, 25.0\]/["M9", 16.25, 25.0]/' $(OUTLINE_SIGNOFF)
	@grep -q '\["M9", 16.25, 25.0\]' $(OUTLINE_SIGNOFF) || { echo "not planted in $(OUTLINE_SIGNOFF)"; exit 1; }
fault-plant-low-utilization:
	cp tests/cases/floorplan/low_utilization.def $(OUTLINE_FINAL_DEF)

# Die DEF
# Release 2.0 keeps release 1.3's die, rows, tracks and pins, which the floorplan reads from
# flow/die_1g3.def. make die-def writes it from release 1.3's final DEF, which DIE_SOURCE names
# (build/eco/flush_sweep/12_metal_eco.def in a build of release 1.3's commit), and check-die-def
# holds the committed file to what the generator gives from it. The file names the SHA-256 of its
# source, so a DEF of another layout fails the check too.
DIE_DEF := flow/die_1g3.def
DIE_SOURCE ?=
DIE_BAD := $(BUILD)/die/faults

.PHONY: die-def check-die-def check-die-def-faults
die-def:
	@test -n "$(DIE_SOURCE)" || { echo "die-def: DIE_SOURCE must name release 1.3's final DEF"; exit 1; }
	python3 scripts/die_def.py --source $(DIE_SOURCE) --out $(DIE_DEF)

check-die-def:
	@test -n "$(DIE_SOURCE)" || { echo "FAIL check-die-def: DIE_SOURCE must name release 1.3's final DEF"; exit 1; }
	python3 scripts/die_def.py --source $(DIE_SOURCE) --out $(DIE_DEF) --check

# The check must fail on the committed file with clk moved by one M5 track, and on a missing
# source.
check-die-def-faults:
	@test -n "$(DIE_SOURCE)" || { echo "FAIL check-die-def-faults: DIE_SOURCE must name release 1.3's final DEF"; exit 1; }
	@rm -rf $(DIE_BAD) && mkdir -p $(DIE_BAD)
	@sed '/^    - clk + NET clk /,/;$$/s/FIXED ( 3996 42 )/FIXED ( 4044 42 )/' $(DIE_DEF) > $(DIE_BAD)/moved_clk.def
	@! cmp -s $(DIE_DEF) $(DIE_BAD)/moved_clk.def || { echo "FAIL clk not moved in the bad copy"; exit 1; }
	@if python3 scripts/die_def.py --source $(DIE_SOURCE) --out $(DIE_BAD)/moved_clk.def --check \
	    > $(DIE_BAD)/moved_clk.log; then echo "FAIL the die DEF check passed a moved clk pin"; exit 1; fi
	@grep -q '^FAIL .* differs from what scripts/die_def.py gives' $(DIE_BAD)/moved_clk.log \
	    || { echo "FAIL the die DEF check failed a moved clk pin for another reason"; cat $(DIE_BAD)/moved_clk.log; exit 1; }
	@echo "die DEF check: the moved clk pin fails it: $$(head -1 $(DIE_BAD)/moved_clk.log | cut -c1-100)"
	@if python3 scripts/die_def.py --source $(DIE_BAD)/missing.def --out $(DIE_DEF) --check \
	    > $(DIE_BAD)/missing.log; then echo "FAIL the die DEF check passed a missing source"; exit 1; fi
	@grep -q '^FAIL cannot read' $(DIE_BAD)/missing.log \
	    || { echo "FAIL the die DEF check failed a missing source for another reason"; cat $(DIE_BAD)/missing.log; exit 1; }
	@echo "die DEF check: the missing source fails it"

# Die DEF of the portrait outline
# make die-portrait writes flow/die_portrait.def from the pin plan flow/pins_portrait.txt, and
# check-die-portrait holds the committed file to what the generator gives. The session's DEF holds
# the whole netlist, so the die DEF names no digest of it.
DIE_PORTRAIT := flow/die_portrait.def
DIE_PORTRAIT_NAME := the pin plan flow/pins_portrait.txt by flow/die_portrait.tcl

.PHONY: die-portrait check-die-portrait check-die-portrait-faults
die-portrait: $(DIE_PORTRAIT_BUILD)/session.def
	python3 scripts/die_def.py --source $< --name "$(DIE_PORTRAIT_NAME)" --no-digest --out $(DIE_PORTRAIT)

check-die-portrait: $(DIE_PORTRAIT_BUILD)/session.def
	python3 scripts/die_def.py --source $< --name "$(DIE_PORTRAIT_NAME)" --no-digest --out $(DIE_PORTRAIT) --check

# The check must fail on the committed file with clk moved by one M5 track.
check-die-portrait-faults: $(DIE_PORTRAIT_BUILD)/session.def
	@mkdir -p $(DIE_PORTRAIT_BUILD)/faults
	@sed '/^    - clk + NET clk /,/;$$/s/FIXED ( 3996 42 )/FIXED ( 4044 42 )/' $(DIE_PORTRAIT) > $(DIE_PORTRAIT_BUILD)/faults/moved_clk.def
	@! cmp -s $(DIE_PORTRAIT) $(DIE_PORTRAIT_BUILD)/faults/moved_clk.def || { echo "FAIL clk not moved in the bad copy"; exit 1; }
	@if python3 scripts/die_def.py --source $< --name "$(DIE_PORTRAIT_NAME)" --no-digest \
	    --out $(DIE_PORTRAIT_BUILD)/faults/moved_clk.def --check > $(DIE_PORTRAIT_BUILD)/faults/moved_clk.log; then \
	    echo "FAIL the portrait die DEF check passed a moved clk pin"; exit 1; fi
	@grep -q '^FAIL .* differs from what scripts/die_def.py gives' $(DIE_PORTRAIT_BUILD)/faults/moved_clk.log \
	    || { echo "FAIL the portrait die DEF check failed a moved clk pin for another reason"; exit 1; }
	@echo "portrait die DEF check: the moved clk pin fails it"

# The same moved pin written over the committed file, for the sign-off's fault check
.PHONY: fault-plant-die-portrait-pin
fault-plant-die-portrait-pin:
	sed -i '/^    - clk + NET clk /,/;$$/s/FIXED ( 3996 42 )/FIXED ( 4044 42 )/' $(DIE_PORTRAIT)
	@grep -q 'FIXED ( 4044 42 )' $(DIE_PORTRAIT) || { echo "not planted in $(DIE_PORTRAIT)"; exit 1; }
