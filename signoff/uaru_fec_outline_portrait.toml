# Sign-off settings of the portrait outline that both speed grades share: bump sources, hand-off
# views and the planted faults

# Bumps stand on the 50 um grid from (25, 25) um as on the landscape outline, VDD and VSS as a
# checkerboard, 20 um across, each feeding the M9 straps of its net wholly beneath it at its
# centre line. The north row overhangs the die's top edge, and its straps still run beneath it.
[power]
mode = "func"
# IR is judged at the workload's busiest window, as on the landscape outline.
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
# Sources written by scripts/size_outline.py (make outline) from the die and the M9 straps.
# 3 columns and 5 rows of bumps, 3 of them over the die edge, one line for each bump.
sources.VDD = [
    ["M9", 18.75, 25.0], ["M9", 23.75, 25.0], ["M9", 28.75, 25.0], ["M9", 33.75, 25.0],
    ["M9", 18.75, 125.0], ["M9", 23.75, 125.0], ["M9", 28.75, 125.0], ["M9", 33.75, 125.0],
    ["M9", 18.75, 222.925], ["M9", 23.75, 222.925], ["M9", 28.75, 222.925], ["M9", 33.75, 222.925],
    ["M9", 68.75, 75.0], ["M9", 73.75, 75.0], ["M9", 78.75, 75.0], ["M9", 83.75, 75.0],
    ["M9", 68.75, 175.0], ["M9", 73.75, 175.0], ["M9", 78.75, 175.0], ["M9", 83.75, 175.0],
    ["M9", 118.75, 25.0], ["M9", 123.75, 25.0], ["M9", 128.75, 25.0], ["M9", 133.75, 25.0],
    ["M9", 118.75, 125.0], ["M9", 123.75, 125.0], ["M9", 128.75, 125.0], ["M9", 133.75, 125.0],
    ["M9", 118.75, 222.925], ["M9", 123.75, 222.925], ["M9", 128.75, 222.925], ["M9", 133.75, 222.925],
]
sources.VSS = [
    ["M9", 16.25, 75.0], ["M9", 21.25, 75.0], ["M9", 26.25, 75.0], ["M9", 31.25, 75.0],
    ["M9", 16.25, 175.0], ["M9", 21.25, 175.0], ["M9", 26.25, 175.0], ["M9", 31.25, 175.0],
    ["M9", 66.25, 25.0], ["M9", 71.25, 25.0], ["M9", 76.25, 25.0], ["M9", 81.25, 25.0],
    ["M9", 66.25, 125.0], ["M9", 71.25, 125.0], ["M9", 76.25, 125.0], ["M9", 81.25, 125.0],
    ["M9", 66.25, 222.925], ["M9", 71.25, 222.925], ["M9", 76.25, 222.925], ["M9", 81.25, 222.925],
    ["M9", 116.25, 75.0], ["M9", 121.25, 75.0], ["M9", 126.25, 75.0], ["M9", 131.25, 75.0],
    ["M9", 116.25, 175.0], ["M9", 121.25, 175.0], ["M9", 126.25, 175.0], ["M9", 131.25, 175.0],
]

# Hand-off views of the portrait outline, committed beside the landscape outline's under names
# of their own; make handoff OUTLINE=portrait rebuilds them from the portrait database.
[[rebuilt]]
committed = "handoff/uaru_fec_portrait.lef"
built = "build/portrait/handoff/uaru_fec_portrait.lef"

[[rebuilt]]
committed = "handoff/uaru_fec_portrait_*.lib"
built = "build/portrait/handoff/uaru_fec_portrait_*.lib"

[[rebuilt]]
committed = "handoff/uaru_fec_portrait_*.sdc"
built = "build/portrait/handoff/uaru_fec_portrait_*.sdc"

[[rebuilt]]
committed = "handoff/spare_cells_portrait.rpt"
built = "build/portrait/handoff/spare_cells_portrait.rpt"

# Planted faults of the project's own checks on the portrait outline
# As for the landscape outline (its settings say how they are planted), with the portrait build
# in build/portrait and the synthesized netlist that both outlines share in build/flow.

# outline, bumps and die
[[fault]]
name = "portrait_bump_off_strap"
build = "make fault-plant-bump-off-strap OUTLINE=portrait"
command = "python3 scripts/size_outline.py --outline portrait verify --def build/portrait/flow/6_place.def"
says = "FAIL 1 VDD sources off the M9 straps of VDD"
needs = ["build/portrait/flow/6_place.def"]

[[fault]]
name = "portrait_die_pin_moved"
build = "make fault-plant-die-portrait-pin"
command = "make check-die-portrait THREADS=8"
says = "differs from what scripts/die_def.py gives"
needs = ["build/flow/synth/uaru_fec.v", "build/flow/synth.key"]

# floorplan and scan targets
[[fault]]
name = "portrait_pin_east"
build = "make fault-plant-pin-east OUTLINE=portrait"
command = "python3 scripts/check_floorplan.py --outline portrait --def build/portrait/flow/6_place.def --chains build/portrait/flow/scan_chains.json --flow flow"
says = "pins off their side: scan_in[0]"
needs = ["build/portrait/flow/6_place.def", "build/portrait/flow/scan_chains.json"]

[[fault]]
name = "portrait_macro_keep_out"
build = "make fault-plant-keep-out OUTLINE=portrait"
command = "python3 scripts/check_floorplan.py --outline portrait --def build/portrait/flow/6_place.def --chains build/portrait/flow/scan_chains.json --flow flow"
says = "cells inside the macro keep-outs, such as"
needs = ["build/portrait/flow/6_place.def", "build/portrait/flow/scan_chains.json"]

[[fault]]
name = "portrait_chain_breaks"
build = "make fault-plant-broken-chains OUTLINE=portrait"
command = "python3 scripts/check_floorplan.py --outline portrait --def build/portrait/flow/6_place.def --chains build/portrait/flow/scan_chains.json --flow flow"
says = "breaks in the chains:"
needs = ["build/portrait/flow/6_place.def", "build/portrait/flow/scan_chains.json"]

# base digest of the portrait outline
[[fault]]
name = "portrait_base_digest_vt"
build = "make fault-plant-base-digest-vt OUTLINE=portrait THREADS=8"
command = "make base-digest-check OUTLINE=portrait THREADS=8"
says = "FAIL layer 98/0 (LVT) differs"
needs = ["build/portrait/backend/uaru_fec.gds", "build/portrait/backend/11_eco.def", "build/portrait/backend/11_eco.key"]
release = true

# spare cells, clock tree, scan shift, Vt mix, shift IR
[[fault]]
name = "portrait_spare_faults"
build = "make fault-plant-spare-faults OUTLINE=portrait THREADS=8"
command = "make spare-check OUTLINE=portrait THREADS=8"
says = "FAIL spare input spare_c00_nand2/A is not on a tie cell"
needs = ["build/flow/synth/uaru_fec.v", "build/portrait/flow/*.odb", "build/portrait/backend/*.odb"]
release = true

[[fault]]
name = "portrait_slow_clock_trunk"
build = "make fault-plant-slow-clock OUTLINE=portrait THREADS=8"
command = "make clock-check OUTLINE=portrait THREADS=8"
says = "FAIL clk insertion"
needs = ["build/flow/synth/uaru_fec.v", "build/portrait/flow/*.odb", "build/portrait/backend/*.odb", "build/portrait/backend/11_eco.spef"]
release = true

[[fault]]
name = "portrait_crossed_chains"
build = "make fault-plant-chain-cross OUTLINE=portrait SCAN_NETLIST=build/portrait/backend/11_eco.v"
command = "make scan-shift OUTLINE=portrait THREADS=8 SCAN_NETLIST=build/portrait/backend/11_eco.v"
says = "MISS chain 5:"
needs = ["build/portrait/backend/11_eco.v", "build/portrait/flow/scan_chains.json"]
release = true

[[fault]]
name = "portrait_vt_flip"
build = "make fault-plant-vt-flip OUTLINE=portrait VT_NETLIST=build/portrait/backend/11_eco.v"
command = "make vt-mix OUTLINE=portrait THREADS=8 VT_NETLIST=build/portrait/backend/11_eco.v"
says = "VT MIX FAIL"
needs = ["build/portrait/backend/11_eco.v"]

[[fault]]
name = "portrait_cut_grid_vias"
build = "make fault-plant-cut-vias OUTLINE=portrait"
command = "make shift-ir OUTLINE=portrait THREADS=8"
says = "FAIL VDD drops"
needs = ["build/portrait/backend/11_eco.odb", "build/portrait/backend/11_eco.spef", "build/portrait/backend/11_eco.v", "build/portrait/flow/scan_chains.json", "build/portrait/ir/shift/shift.vcd"]
release = true

# hand-off views
[[fault]]
name = "portrait_late_model_arc"
build = "make fault-plant-late-arc OUTLINE=portrait"
command = "make handoff-check OUTLINE=portrait THREADS=8"
says = "FAIL late ret_valid rise"
needs = ["build/flow/synth/uaru_fec.v", "build/portrait/flow/*.odb", "build/portrait/backend/*.odb", "build/portrait/backend/11_eco.*", "build/portrait/backend/uaru_fec.gds", "build/portrait/handoff"]
release = true

# the flow's own stops, through the portrait floorplan
[[fault]]
name = "portrait_macro_overlap"
build = "make fault-plant-macro-overlap"
command = "make flow-recheck OUTLINE=portrait THREADS=8"
says = "overlaps"
needs = ["build/flow/synth/uaru_fec.v", "build/flow/synth.key"]
release = true
