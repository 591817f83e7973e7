# Sign-off settings of the landscape outline (release 2.0) that both speed grades share: bump
# sources, hand-off views and the planted faults

# Bumps stand on a 50 um grid from (25, 25) um, VDD and VSS as a checkerboard, 20 um across.
# Each bump feeds the M9 straps of its net that run wholly beneath it, at its centre line. A bump
# over the die edge feeds only the straps beneath it that lie inside the die.
[power]
mode = "func"
# IR is judged at the workload's busiest window, the 1,500 cycles after a steady ingest with the
# most retire records, where the units issue in about 72% of cycles and 8 to 10 of the 12 update
# queues take updates, as the testbench marks it with these figures.
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
# Sources written by scripts/size_outline.py (make outline) from the die and the M9 straps.
# 5 columns and 3 rows of bumps, 3 of them over the die edge, one line for each bump.
sources.VDD = [
    ["M9", 18.75, 25.0], ["M9", 23.75, 25.0], ["M9", 28.75, 25.0], ["M9", 33.75, 25.0],
    ["M9", 18.75, 125.0], ["M9", 23.75, 125.0], ["M9", 28.75, 125.0], ["M9", 33.75, 125.0],
    ["M9", 68.75, 75.0], ["M9", 73.75, 75.0], ["M9", 78.75, 75.0], ["M9", 83.75, 75.0],
    ["M9", 118.75, 25.0], ["M9", 123.75, 25.0], ["M9", 128.75, 25.0], ["M9", 133.75, 25.0],
    ["M9", 118.75, 125.0], ["M9", 123.75, 125.0], ["M9", 128.75, 125.0], ["M9", 133.75, 125.0],
    ["M9", 168.75, 75.0], ["M9", 173.75, 75.0], ["M9", 178.75, 75.0], ["M9", 183.75, 75.0],
    ["M9", 218.75, 25.0], ["M9", 223.75, 25.0], ["M9", 228.75, 25.0],
    ["M9", 218.75, 125.0], ["M9", 223.75, 125.0], ["M9", 228.75, 125.0],
]
sources.VSS = [
    ["M9", 16.25, 75.0], ["M9", 21.25, 75.0], ["M9", 26.25, 75.0], ["M9", 31.25, 75.0],
    ["M9", 66.25, 25.0], ["M9", 71.25, 25.0], ["M9", 76.25, 25.0], ["M9", 81.25, 25.0],
    ["M9", 66.25, 125.0], ["M9", 71.25, 125.0], ["M9", 76.25, 125.0], ["M9", 81.25, 125.0],
    ["M9", 116.25, 75.0], ["M9", 121.25, 75.0], ["M9", 126.25, 75.0], ["M9", 131.25, 75.0],
    ["M9", 166.25, 25.0], ["M9", 171.25, 25.0], ["M9", 176.25, 25.0], ["M9", 181.25, 25.0],
    ["M9", 166.25, 125.0], ["M9", 171.25, 125.0], ["M9", 176.25, 125.0], ["M9", 181.25, 125.0],
    ["M9", 216.25, 75.0], ["M9", 221.25, 75.0], ["M9", 226.25, 75.0],
]

# Hand-off views committed beside the design; make handoff rebuilds them from the final database.
[[rebuilt]]
committed = "handoff/uaru_fec.lef"
built = "build/handoff/uaru_fec.lef"

# The patterns leave out the portrait outline's views, which stand beside these.
[[rebuilt]]
committed = "handoff/uaru_fec_func_*.lib"
built = "build/handoff/uaru_fec_func_*.lib"

[[rebuilt]]
committed = "handoff/uaru_fec_shift_*.lib"
built = "build/handoff/uaru_fec_shift_*.lib"

[[rebuilt]]
committed = "handoff/uaru_fec_func_*.sdc"
built = "build/handoff/uaru_fec_func_*.sdc"

[[rebuilt]]
committed = "handoff/uaru_fec_shift_*.sdc"
built = "build/handoff/uaru_fec_shift_*.sdc"

[[rebuilt]]
committed = "handoff/uaru_fec_capture_*.sdc"
built = "build/handoff/uaru_fec_capture_*.sdc"

[[rebuilt]]
committed = "handoff/spare_cells.rpt"
built = "build/handoff/spare_cells.rpt"

# Planted faults of the project's own checks
# Each is planted in a copy of the project and its build (make fault-plant-NAME, which writes the
# bad input over the file that the check reads) and must fail a check that passes on a clean copy.
# The build must be made at THREADS=8, because the stage keys hold the thread count and a copy at
# another count would run the flow again. needs names the large built files that a check or make's
# prerequisites read, since a large build is copied without them. Faults marked release run the
# flow, a simulation or a layout session, and are planted only in a release run.
#
# Not planted here, and still run by the project's own tests: the IR maps' lowered pin (make
# ir-maps), whose voltages come from the sign-off run's own folder, which every run empties first;
# the chain views' swapped flops and moved group (make handoff-test), whose views make does not
# rebuild from a changed chain file; the Vt mix check's unreadable netlist and the scan checks'
# broken chain (make scan-checks-test), which would only repeat the faults below.

# outline and bumps
[[fault]]
name = "stale_outline"
build = "make fault-plant-stale-outline"
command = "python3 scripts/size_outline.py write --check --netlist build/flow/synth/uaru_fec.v"
says = "FAIL flow/floorplan.tcl"
needs = ["build/flow/synth/uaru_fec.v"]

[[fault]]
name = "doubled_netlist"
build = "make fault-plant-doubled-netlist"
command = "python3 scripts/size_outline.py write --check --netlist build/flow/synth/uaru_fec.v"
says = "outside 51 to 53%"
needs = ["build/flow/synth/uaru_fec.v"]

[[fault]]
name = "bump_off_strap"
build = "make fault-plant-bump-off-strap"
command = "python3 scripts/size_outline.py verify --def build/flow/6_place.def"
says = "FAIL 1 VDD sources off the M9 straps of VDD"
needs = ["build/flow/6_place.def"]

[[fault]]
name = "low_utilization"
build = "make fault-plant-low-utilization"
command = "make check-outline-final THREADS=8"
says = "FAIL utilization"
needs = ["build/backend/11_eco.def", "build/flow/scan_chains.json"]

# floorplan and scan targets
[[fault]]
name = "pins_off_side"
build = "make fault-plant-broken-placement"
command = "python3 scripts/check_floorplan.py --def build/flow/6_place.def --chains build/flow/scan_chains.json --flow flow"
says = "pins off their side:"
needs = ["build/flow/6_place.def", "build/flow/scan_chains.json"]

[[fault]]
name = "macro_keep_out"
build = "make fault-plant-broken-placement"
command = "python3 scripts/check_floorplan.py --def build/flow/6_place.def --chains build/flow/scan_chains.json --flow flow"
says = "cells inside the macro keep-outs, such as"
needs = ["build/flow/6_place.def", "build/flow/scan_chains.json"]

[[fault]]
name = "chain_breaks"
build = "make fault-plant-broken-chains"
command = "python3 scripts/check_floorplan.py --def build/flow/6_place.def --chains build/flow/scan_chains.json --flow flow"
says = "breaks in the chains:"
needs = ["build/flow/6_place.def", "build/flow/scan_chains.json"]

[[fault]]
name = "clock_control_in_chains"
build = "make fault-plant-broken-chains"
command = "python3 scripts/check_floorplan.py --def build/flow/6_place.def --chains build/flow/scan_chains.json --flow flow"
says = "clock-control flops in the chains, such as"
needs = ["build/flow/6_place.def", "build/flow/scan_chains.json"]

[[fault]]
name = "high_layers"
build = "make fault-plant-high-layers"
command = "python3 scripts/check_floorplan.py --def build/flow/6_place.def --chains build/flow/scan_chains.json --flow flow"
says = "layer settings above M7:"
needs = ["build/flow/6_place.def", "build/flow/scan_chains.json"]

# base digest of release 2.0: an LVT implant drawn over an SLVT cell and a moved component, each
# written over the rebuilt base, must fail the hold to the committed digest
[[fault]]
name = "base_digest_vt"
build = "make fault-plant-base-digest-vt THREADS=8"
command = "make base-digest-check THREADS=8"
says = "FAIL layer 98/0 (LVT) differs"
needs = ["build/backend/uaru_fec.gds", "build/backend/11_eco.def", "build/backend/11_eco.key"]
release = true

[[fault]]
name = "base_digest_component"
build = "make fault-plant-base-digest-component THREADS=8"
command = "make base-digest-check THREADS=8"
says = "FAIL instances differ"
needs = ["build/backend/uaru_fec.gds", "build/backend/11_eco.def", "build/backend/11_eco.key"]
release = true

# spare cells
[[fault]]
name = "spare_faults"
build = "make fault-plant-spare-faults THREADS=8"
command = "make spare-check THREADS=8"
says = "FAIL spare input spare_c00_nand2/A is not on a tie cell"
needs = ["build/flow/synth/uaru_fec.v", "build/flow/*.odb", "build/backend/*.odb"]
release = true

# clock tree
[[fault]]
name = "slow_clock_trunk"
build = "make fault-plant-slow-clock THREADS=8"
command = "make clock-check THREADS=8"
says = "FAIL clk insertion"
needs = ["build/flow/synth/uaru_fec.v", "build/flow/*.odb", "build/backend/*.odb", "build/backend/11_eco.spef"]
release = true

[[fault]]
name = "lvt_clock_root"
build = "make fault-plant-lvt-clock-cell THREADS=8"
command = "make clock-check THREADS=8"
says = "clock cells are not SLVT"
needs = ["build/flow/synth/uaru_fec.v", "build/flow/*.odb", "build/backend/*.odb", "build/backend/11_eco.spef"]
release = true

# scan shift, unknown states after reset, Vt mix
[[fault]]
name = "crossed_chains"
build = "make fault-plant-chain-cross SCAN_NETLIST=build/backend/11_eco.v"
command = "make scan-shift THREADS=8 SCAN_NETLIST=build/backend/11_eco.v"
says = "MISS chain 5:"
needs = ["build/backend/11_eco.v", "build/flow/scan_chains.json"]
release = true

[[fault]]
name = "flop_on_next_group"
build = "make fault-plant-chain-group SCAN_NETLIST=build/backend/11_eco.v"
command = "make scan-shift THREADS=8 SCAN_NETLIST=build/backend/11_eco.v"
says = "MISS chain 5:"
needs = ["build/backend/11_eco.v", "build/flow/scan_chains.json"]
release = true

[[fault]]
name = "reset_cut"
build = "make fault-plant-reset-cut"
command = "make x-check THREADS=8"
says = "unknown control output"
needs = ["build/flow/synth/uaru_fec.v"]
release = true

[[fault]]
name = "vt_flip"
build = "make fault-plant-vt-flip VT_NETLIST=build/backend/11_eco.v"
command = "make vt-mix THREADS=8 VT_NETLIST=build/backend/11_eco.v"
says = "VT MIX FAIL"
needs = ["build/backend/11_eco.v"]

# static IR in scan shift
[[fault]]
name = "cut_grid_vias"
build = "make fault-plant-cut-vias"
command = "make shift-ir THREADS=8"
says = "FAIL VDD drops"
needs = ["build/backend/11_eco.odb", "build/backend/11_eco.spef", "build/backend/11_eco.v", "build/flow/scan_chains.json", "build/ir/shift/shift.vcd"]
release = true

[[fault]]
name = "unparsed_power_table"
build = "make fault-plant-unparsed-config"
command = "make shift-ir THREADS=8"
says = "unparsed line of the power table"
needs = ["build/backend/11_eco.odb", "build/backend/11_eco.spef", "build/backend/11_eco.v", "build/flow/scan_chains.json", "build/ir/shift/shift.vcd"]
release = true

# hand-off views
[[fault]]
name = "late_model_arc"
build = "make fault-plant-late-arc"
command = "make handoff-check THREADS=8"
says = "FAIL late ret_valid rise"
needs = ["build/flow/synth/uaru_fec.v", "build/flow/*.odb", "build/backend/*.odb", "build/backend/11_eco.*", "build/backend/uaru_fec.gds", "build/handoff"]
release = true

[[fault]]
name = "slow_model_as_fast"
build = "make fault-plant-slow-as-fast"
command = "make handoff-check THREADS=8"
says = "FAIL setup ing_valid rise"
needs = ["build/flow/synth/uaru_fec.v", "build/flow/*.odb", "build/backend/*.odb", "build/backend/11_eco.*", "build/backend/uaru_fec.gds", "build/handoff"]
release = true

[[fault]]
name = "view_ingest_budget"
build = "make fault-plant-ingest-budget"
command = "make handoff-check THREADS=8"
says = "port paths differently"
needs = ["build/flow/synth/uaru_fec.v", "build/flow/*.odb", "build/backend/*.odb", "build/backend/11_eco.*", "build/backend/uaru_fec.gds", "build/handoff"]
release = true

# the flow's own stops: constraints, macro legality, supplies, synchronizers
[[fault]]
name = "unmatched_constraint"
build = "make fault-plant-unmatched"
command = "make flow-recheck THREADS=8"
says = "a constraint matches nothing"
needs = ["build/flow/synth/uaru_fec.v"]
release = true

[[fault]]
name = "unconstrained_ports"
build = "make fault-plant-unconstrained"
command = "make flow-recheck THREADS=8"
says = "unconstrained endpoints"
needs = ["build/flow/synth/uaru_fec.v"]
release = true

[[fault]]
name = "macro_overlap"
build = "make fault-plant-macro-overlap"
command = "make flow-recheck THREADS=8"
says = "overlaps"
needs = ["build/flow/synth/uaru_fec.v"]
release = true

[[fault]]
name = "supply_cut"
build = "make fault-plant-supply-cut"
command = "make flow-recheck THREADS=8"
says = "supply pins are not on their supply net"
needs = ["build/flow/synth/uaru_fec.v"]
release = true

[[fault]]
name = "split_synchronizer"
build = "make fault-plant-split-synchronizer"
command = "make flow-recheck THREADS=8"
says = "synchronizer stages"
needs = ["build/flow/synth/uaru_fec.v"]
release = true

[[fault]]
name = "split_synchronizer_renamed"
build = "make fault-plant-split-synchronizer-renamed"
command = "make flow-recheck THREADS=8"
says = "synchronizer stages"
needs = ["build/flow/synth/uaru_fec.v"]
release = true
