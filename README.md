# Uaru-FEC

Uaru-FEC is the staircase-code decoder slice of an 800G coherent DSP, one of
eight, each serving 100 Gb/s of line. It decodes in the syndrome domain: the
neighbouring syndrome generator streams in the 512 component syndromes of each
new boundary, the block keeps the six newest boundaries in twelve 256x64 SRAMs,
sweeps them twice per block with four pipelined error-locator units (triple
error correcting extended BCH over GF(2^10)), applies every flip to its crossing
component by read-modify-write, and streams the flips of the oldest boundary
to the frame buffer. It is one flat block on ASAP7 at 1.0 GHz, with full scan
in four staggered shift groups and memory BIST.

![layout](doc/layout.png)

**Status: SIGNOFF PASS from the sign-off command, with two open items of the
project's own** (below, and in `signoff/pending`). The figures come from the
final sign-off run (`runs/17_final_signoff.rst`): the layout was built by
`make backend` from commit aace737, and the sign-off and the project's own
checks ran on it with the configuration of commit 38ec510. Between the two
only documents, a comment and the pending list changed, and since then the
outline has been written into the floorplan stage as the constants it had.
The RTL is frozen at commit f9efea2.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +64.2 ps (func and capture), +311.6 ps (shift) | sign-off `slack` |
| hold | at FF too, 8 ps uncertainty, every mode | +6.2 ps at FF, +20.0 ps at SS | sign-off `slack` |
| modes | func, shift, capture at both corners | all pass, 54 of 54 items | sign-off `slack`, `sdc`, `constrained` |
| clock insertion from `clk` | at most 350 ps | 343.9 ps | `make clock-check` |
| insertion through the shift divider | at most 420 ps | 335.9 ps | `make clock-check` |
| skew | at most 80 ps | 33.9 ps (`clk`), 30.6 ps (shift) | `make clock-check` |
| ingest and retire budgets | 450 ps in, 550 ps out, from the mean clock arrival | met, port skew 11.7 ps | sign-off `sdc`, `clocks`, `slack` |
| outline | 3:2 at 52% utilization | 236.142 x 157.410 um, 49.5% | sign-off `placement`; **open**, see below |
| layers | signals M1 to M7, power M8 and M9 | met | sign-off `routing`, `make check-floorplan` |
| Vt mix | SLVT at most 35% of cells | 4.8% | `make vt-mix` |
| scan | 16 chains within 5%, four per group | 612 to 617 flops (0.8%) | `make check-floorplan` |
| shift simulation | every chain on the final netlist | 16 of 16, with capture | `make scan-shift` |
| no unknown control output after reset | four-state simulation | none | `make x-check` |
| IR, shift | 3% per rail with the chain-shift activity | 0.34% VDD, 0.42% VSS (estimate) | `make shift-ir` |
| IR, functional | 2.4% at the workload's busiest window | 1.51% at 94.7 mW (estimate) | sign-off `ir` |
| throughput | a boundary every 2,560 cycles | 2,371 | testbench `workload`, sign-off `goals` |
| cells | about 50,000 | 55,789 synthesized, 63,608 placed | sign-off `size`, `placement` |
| function | testbench, coverage, mutants, netlists | 12 runs pass; 100% lines and branches; 30 of 30 and 18 of 20 mutants | sign-off `bench`, `coverage`, `mutants`, `gatesim` |
| equivalence, DRC, LVS | | pass | sign-off `equiv`, `rtl`, `drc`, `lvs` |

IR figures are estimates, because they rest on an assumed SRAM power of
3.5 mW per macro accessed every cycle.

## What is closed and what is open

Closed: the RTL and its testbench, the protocol models, the reference model,
the flow from synthesis to GDS with an ECO round, and the whole sign-off in
every mode at both corners, with the project's own checks for clock
insertion, scan, unknown states, Vt mix, shift IR and the floorplan.

Open:

* The decoding threshold is a raw bit error rate of 0.00239 (about 626 errors
  per block), not the plan's 1,200. A component's three-entry record can fill
  with flips that its neighbours later undo, and then blocks valid
  corrections (design review S1). Without the limit the window reaches
  0.00440. Spilling old entries to the retire port would fix it, but at that
  error rate the retire of the oldest boundary then no longer fits the block
  period at four units, so the fix needs a change of the schedule and its own
  review.
* Utilization is 49.5% of the core, against the 52% of the outline target,
  because the die is rounded up to take a fifth bump column for the
  functional IR.
* Two mutants survive (the verification plan, section Mutants, says why no
  test at the ports can catch them), within the bars of the mutants check.
* Hold at FF has only 6.2 ps of margin, and the insertion from `clk` 6.1 ps.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    bash .ci/run

It runs `make ci`: sign-off's lock, design, bench and mutant checks, then the
flow through detailed placement with its planted faults, the floorplan and scan
target check, the scan shift simulation, equivalence of the placed netlist with
the RTL, and sign-off's early check of the constraints on the placed design.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs in the simulator (`make bench-verilator` in Verilator) |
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
`handoff/` are those of run 17 (commit aace737).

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
