# Uaru-FEC

Uaru-FEC is the staircase-code decoder slice of an 800G coherent DSP, one of
eight, each serving 100 Gb/s of line. It decodes in the syndrome domain: the
neighbouring syndrome generator streams in the 512 component syndromes of each
new boundary, the block keeps the six newest boundaries in twelve 256x64 SRAMs,
sweeps them twice per block with four pipelined error-locator units (triple
error correcting extended BCH over GF(2^10)), applies every flip to its crossing
component by read-modify-write, and streams the flips to the frame buffer. It is one flat block on ASAP7 at 1.0 GHz, with full scan
in four staggered shift groups and memory BIST.

![layout](doc/layout.png)

**Status: SIGNOFF OPEN from the sign-off command: 27 checks pass and the one
open item is the block period goal** (below, and in `signoff/pending`). The
figures come from run 20 (`runs/20_frozen_rtl_signoff.rst`): `make signoff`
built every stage from an export of commit 49e7411 in an empty folder and ran
the whole sign-off and the project's own checks on it. Later commits change
documents, pictures, the recorded figures and the CI script only. The RTL is frozen at
commit 435cade.

![Signal routing of the final database, one panel per metal layer from M2 to M7](doc/layout_routed.png)

## Targets and results

| target | specification | measured (run 20) | from |
|---|---|---|---|
| clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | setup slack +36.2 ps (func and capture), +302.3 ps (shift) | sign-off `slack` |
| hold | at FF too, 8 ps uncertainty, every mode | +7.4 ps at FF | sign-off `slack` |
| modes | func, shift, capture at both corners | all pass, 54 of 54 items | sign-off `slack`, `sdc`, `constrained` |
| clock insertion from `clk` | at most 350 ps | 336.0 ps | `make clock-check` |
| insertion through the shift divider | at most 420 ps | 340.0 ps | `make clock-check` |
| skew | at most 80 ps | 34.8 ps (`clk`), 27.4 ps (shift) | `make clock-check` |
| outline | 3:2 at 52% utilization | 232.092 x 154.710 um (35,907.0 um2), 52.0% | sign-off `placement`, `make check-outline-final` |
| layers | signals M1 to M7, power M8 and M9 | met | sign-off `routing`, `make check-floorplan` |
| Vt mix | SLVT at most 35% of cells | 2.8% | `make vt-mix` |
| scan | 16 chains, four per group | 638 to 644 flops | `make check-floorplan`, `make scan-shift` |
| no unknown control output after reset | four-state simulation | none | `make x-check` |
| IR, shift | 3% per rail with the chain-shift activity | 0.38% VDD, 0.40% VSS (estimate) | `make shift-ir` |
| IR, functional | 2.4% at the workload's busiest window | 1.23% VDD, 1.51% VSS at 98.0 mW (estimate) | sign-off `ir` |
| decoding threshold | as the window and two sweeps allow | 0.0044043, the same as without a record limit | reference model |
| throughput | a boundary every 2,560 cycles at the threshold | **2,910** at rate 0.004418 (**open**) | testbench `workload`, sign-off `goals` |
| cells | about 50,000 | 57,525 synthesized, 65,796 placed | sign-off `size`, `placement` |
| function | testbench, coverage, mutants, netlists | 20 runs in 12 entries pass; 100% lines and branches; 28 of 30 and 18 of 20 mutants | sign-off `bench`, `coverage`, `mutants`, `gatesim` |
| equivalence, DRC, LVS, hand-off views | | pass | sign-off `equiv`, `rtl`, `drc`, `lvs`, `rebuilt` |

IR figures are estimates, because they rest on an assumed SRAM power of
3.5 mW per macro accessed every cycle.

## What is closed and what is open

Closed: the record spill (design review S1), which lifts the decoding
threshold from 0.00239 to 0.00440; the outline at 52% without a bump column
added, with the bumps over the east edge feeding the straps inside the die;
the whole sign-off in every mode at both corners apart from the block period;
the project's own checks; the hand-off views (`make handoff`) and the CI
build in an empty folder.

Open:

* Block period at the threshold workload: 2,910 cycles against 2,560
  (`runs/18_spill_block_period.rst`). The chain of ingest, carry-in and the
  two newest boundaries' single-slot sweeps is longer than a block; more
  units and deeper queues do not shorten it. Probe copies of the RTL with a
  faster carry-in, an earlier ingest and a faster retire walk reached 2,714
  at best. A copy with three new epoch rules gave 2,472, under the limit,
  but two tests and a review of it found faults still to fix
  (`runs/21_block_period_probes.rst`). It is the next step, for a later
  freeze. At 0.00239 the period is 2,372.
* Four mutants survive, two of them in control logic, within the bars of the
  mutants check (the verification plan says why).
* Hold at FF has 7.4 ps of margin and the insertion from `clk` 14 ps.
* The `threshold` case does not tell the old and new record rules apart at
  the RTL, and no run reaches an end record while a spill of its own slot
  waits (doc/verification.rst).

## Building and testing

The test command, which CI runs from a clean checkout, is:

    bash .ci/run

It runs `make ci`: sign-off's lock, design, bench and mutant checks, then the
flow through detailed placement with its planted faults, the floorplan and scan
target check, the scan shift simulation, equivalence of the placed netlist with
the RTL, sign-off's early check of the constraints on the placed design, and
the outline checks (committed outline and bump sources against the netlist
and the placed straps, with their planted faults).

Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench runs in the simulator (`make bench-verilator` in Verilator) |
| `make unit-test` | unit tests of the locator and the clock, BIST and SRAM wrapper units |
| `make place` | synthesis, floorplan, power grid, scan swap, placement, scan stitching |
| `make backend` | clock tree, repair in every mode and corner, routing, fill, ECO round, GDS |
| `make signoff` | everything to the GDS, then the whole sign-off and the project's own checks |
| `make model`, `make cases` | the protocol models (outside CI), the reference model's test cases |

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` lists with their versions and the step each one runs. The
kit is ASAP7 with its fakeram macros as the OpenROAD flow scripts install it.
`build/` may be a link to a cache folder.

## Hand-off

`make handoff` makes the views that the chip team takes from the ECO database
that `make backend` leaves, into `build/handoff`, and checks them: the
constraints must time every port path as the project's own do, and 168 arcs
of the timing models must match the block's own timing of the same paths.
`make signoff` makes them first. The abstract, the timing models and the
constraints are also committed in `handoff/`, and each view names the run and
commit of its database, which `handoff/source.txt` records. The views in
`handoff/` are those of run 20 (database key 50e089bae00c). They name commit
2c907fe, whose layout inputs first built that database. Run 20 rebuilt the
same database from an export of commit 49e7411, and its `make handoff` wrote
the same files.

| view | file in `build/handoff` | committed in `handoff/` |
|---|---|---|
| GDS, the one that sign-off judges | `uaru_fec.gds` | no |
| abstract, and a pin map with sides and layers | `uaru_fec.lef`, `uaru_fec_pins.txt` | LEF |
| timing models, func and shift mode at SS and FF | `uaru_fec_{func,shift}_{ss,ff}.lib` | yes |
| scan-inserted netlist after the ECO round | `uaru_fec.v` | no |
| parasitics at SS, TT and FF | `uaru_fec_{SS,TT,FF}.spef` | no |
| constraints of func, shift and capture mode | `uaru_fec_{func,shift,capture}.sdc` | yes |
| scan chains and shift groups for the tester | `uaru_fec_chains.txt`, `uaru_fec_groups.txt` | no |
| IR maps at both workloads (estimates) | `make ir-maps`, into `doc/ir_*.png` | yes |

`make handoff HANDOFF_BACKEND=DIR HANDOFF_FLOW=DIR` takes the database from
other folders. After a new back-end run, `handoff/source.txt` gets the new
database's key (the first 12 characters of `build/backend/11_eco.key`), run
and commit, and the views made by `make handoff` are copied into `handoff/`.
How to use the views is in the integration notes.

## Documents

The specification starts in `doc/specification.rst` and lists its chapters.
The port-level behaviour is in `doc/interface.rst`, the review findings in
`doc/design_review.rst`, the test plan in `doc/verification.rst`, the notes
for the chip team in `doc/integration.rst`, and every run that decided
something in `runs/`.
