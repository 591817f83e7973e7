# Uaru-FEC

Uaru-FEC is the staircase-code decoder slice of an 800G coherent DSP, one of
eight, each serving 100 Gb/s of line. It decodes in the syndrome domain: the
neighbouring syndrome generator streams in the 512 component syndromes of each
new boundary, the block keeps the six newest boundaries in twelve 256x64 SRAMs,
sweeps them twice per block with four pipelined error-locator units (triple
error correcting extended BCH over GF(2^10)), applies every flip to its crossing
component by read-modify-write, and streams the flips to the frame buffer. It is one flat block on ASAP7, one layout signed off at 1.0 GHz and at
1.1 GHz, with full scan in four staggered shift groups and memory BIST.

![layout](doc/layout.png)

## Release 1.3

**Release 1.3 is commit ab2e481.** It is release 1.2's database with one
metal-only fix: a decoding failure at the end of a stream, traced to the
flush rule of the specification, is fixed in the specification, the
reference model and the RTL, and the RTL change is made on release 1.2's
routed database from four spare cells of cluster c05 and new wires on M2 to
M7. The outline, floorplan, placement, clock tree, ports and every layer
below M1 are release 1.2's, held to a committed digest of its base layers
(`eco/release_1g2.digest`). The release notes are section Release 1.3 of
[`doc/release.rst`](doc/release.rst), the fix's record is run 29
(`runs/29_flush_fix.rst`) and the release run is run 30
(`runs/30_release_1g3.rst`).

The failure. Release 1.2 failed the testbench run `threshold_flush` at 42 of
the generator seeds 2 to 201: rows of the last two blocks stayed wrong. At a
flush, release 1.2 swept only the final boundary and the newest one's
deferred sweep, so the final boundary took both final sweeps with no sweep
of its successor between them, and a chain of decodes that still needed the
two in turn was cut off. The reference model had the same rule. Now every
ACTIVE boundary is swept in each phase of its parity during a flush, and no
boundary is made final while a carry-in waits, runs or has just set the next
phase's parity (verification document, section Flush sweeps). Blocks of
release 1.2 avoid the failure when the syndrome generator sends one zero
block before each flush (integration notes).

Its release run is run 30: in a clean clone of ab2e481 with `build/` linked to a new empty folder, `make signoff THREADS=8 SIGNOFF_JOBS=12` (58.7 min: release 1.2's base rebuilt and held to the digest, the fix made and checked, both grades SIGNOFF PASS with 32 checks and every own check passing), then `signoff run signoff/uaru_fec_eco.toml --release -j 12` and `signoff run signoff/uaru_fec_eco_1g1.toml --release -j 12`, one after the other (21.9 min each). Both gave **SIGNOFF PASS under the release bars**, 32 checks each, with `lock`, `record` (35 figures), `faults` (29) and `frozen` (0 changes against release 1.2) judged, and `antenna` and `levels` not applicable with the sign-off's reasons. Nothing is open.

| grade | configuration | verdict | setup at SS | hold at FF | power |
|---|---|---|---|---|---|
| 1.0 GHz | `signoff/uaru_fec_eco.toml` | SIGNOFF PASS, release bars | +121.1 ps | +11.8 ps | 98.5 mW |
| 1.1 GHz | `signoff/uaru_fec_eco_1g1.toml` | SIGNOFF PASS, release bars | +30.1 ps | +11.8 ps | 104.0 mW |

The figures in this README come from run 29, the fix's database with key
395898edfd24, built at commit 4663a2a, unless a row names another run.

Release 1.2 is commit 3862de9 (run 28), **release 1.1 is commit bd376a1**
(run 25) and **release 1.0 is commit ed67a86** (run 23). Each stays
buildable from its commit:

    git clone REPOSITORY uaru-1.2 && cd uaru-1.2 && git checkout 3862de9
    ln -s /var/cache/EMPTY_FOLDER build
    make signoff THREADS=8
    signoff run signoff/uaru_fec.toml --release -j 8
    signoff run signoff/uaru_fec_1g1.toml --release -j 8

and the same with `bd376a1` for release 1.1, and with `ed67a86` and the first
configuration alone for release 1.0. Release 1.3 is built the same way from
its commit with `signoff/uaru_fec_eco.toml` and `signoff/uaru_fec_eco_1g1.toml`.

![Signal routing of release 1.2's database, which the fix changes in 14 nets, one panel per metal layer from M2 to M7](doc/layout_routed.png)

## Targets and results

Both grades are judged on one database, the fix's (run 29). Where the two
grades differ the 1.1 GHz figure follows the 1.0 GHz one.

| target | specification | measured (run 29) | from |
|---|---|---|---|
| clock | 1.0 and 1.1 GHz at SS, 5% OCV, 30 ps setup uncertainty | setup slack +121.1 ps at 1.0 GHz, +30.1 ps at 1.1 GHz (aim +10) | sign-off `slack` |
| hold | at FF too, 8 ps uncertainty, every mode; at least 6 ps, aim 10 | +11.8 ps at FF | sign-off `slack` |
| modes | func, shift, capture at both corners | all pass in each grade | sign-off `slack`, `sdc`, `constrained` |
| clock insertion from `clk` | at most 350 ps | 323.9 ps | `make clock-check` |
| insertion through the shift divider | at most 420 ps | 346.5 ps | `make clock-check` |
| skew | at most 80 ps | 41.0 ps (`clk`), 31.2 ps (shift) | `make clock-check` |
| outline | 232.092 x 154.710 um, 51 to 53% | 35,907.0 um2, 52.3% of the design's own cells, 52.7% with the spares | sign-off `placement`, `goals`, `make check-outline-final` |
| base layers | release 1.2's, for a metal-only fix | every layer below M1 and every instance equal to the committed digest; 0 cells added, removed, moved or resized | `make metal-eco-base`, sign-off `frozen` |
| spare cells | about 1% of the standard-cell area, a cluster within about 20 um of every cell | 59 clusters, 1,046 cells, 114.8 um2 (1.18%), farthest cell 15.2 um; 4 used by the fix, all in c05 | `make spare-check`, `handoff/spare_cells.rpt` |
| layers | signals M1 to M7, power M8 and M9 | met | sign-off `routing`, `make check-floorplan` |
| Vt mix | SLVT at most 35% of cells | 10.2%, leakage 1.725 mW at TT | `make vt-mix`, sign-off `power` |
| scan | 16 chains, four per group, within 5% | 647 to 656 flops, the 59 spare flops included, shifting on the fix's netlist | `make check-floorplan`, `make scan-shift` |
| no unknown control output after reset | four-state simulation | none, on the patched RTL and its synthesis | `make x-check` |
| IR, shift | 3% per rail with the chain-shift activity | 0.35% VDD, 0.40% VSS (estimate) | `make shift-ir` |
| IR, functional | 2.4% at the workload's busiest window | 1.24% / 1.51% at 98.5 mW (1.0 GHz), 1.30% / 1.59% at 104.0 mW (1.1 GHz), VDD / VSS (estimates) | sign-off `ir` |
| decoding threshold | within 2% of the record without limit (0.00440) | 0.0045000 in the order as built (run 22, not remade) | reference model |
| throughput | a boundary every 2,560 cycles at the threshold workload | 2,506, 2,485 and 2,560 mean for seeds 21, 22 and 24; 2,770 worst | testbench `workload`, sign-off `goals` |
| ingest stall | (for the syndrome generator) | 2,491 cycles at most with `ing_ready` low (seed 21) | sign-off `bench` |
| cells | about 50,000 | 58,582 synthesized (release 1.2), 68,737 placed | sign-off `size`, `placement` |
| function | testbench, coverage, mutants, netlists | every run of the 12 entries passes, on the RTL and the fix's netlist; 100% lines and branches; 28 of 30 and 19 of 20 mutants | sign-off `bench`, `coverage`, `mutants`, `gatesim` |
| generator seeds 1 to 201 | (outside sign-off) | 2,412 of 2,412 runs pass (release 1.2: 42 of 2,400 fail, all `threshold_flush`) | `make bench-seeds` |
| equivalence, DRC, LVS, hand-off views | | pass; the ECO netlist equal to the patched RTL and different from release 1.2's netlist; the 4 DRC windows with changed shapes drawn | sign-off `equiv`, `rtl`, `drc`, `lvs`, `rebuilt`, `make metal-eco-equiv`, `metal-eco-differs` |
| planted faults of the own checks | each fails its check | 29 of 29 fail their check, in each release run | sign-off `faults` |
| figures against the committed record | within 2% | 35 of 35 in each grade (run 30) | sign-off `record` |

IR figures are estimates, because they rest on an assumed SRAM power of
3.5 mW per macro accessed every cycle (release notes, Power and leakage).

## Runs

The whole-design sign-off runs, from `runs/README.rst`, where every run has
its row and record. Setup is at SS and hold at FF, both the sign-off's own;
the block period is the testbench's workload case at the rate of each run.

| run | what | verdict | setup | hold | block period | die um2 |
|---|---|---|---|---|---|---|
| 30 | release run of release 1.3: `make signoff`, then `--release` for both grades, clean clone | SIGNOFF PASS at both grades, release bars | +30.1 ps (1.1 GHz), +121.1 ps (1.0 GHz) | +11.8 ps | 2,506; 2,560 worst seed | 35,907.0 |
| 29 | the flush fix as a metal-only ECO, both grades recorded | both grades pass every check but `rebuilt` (the committed views were release 1.2's until the views of run 29 were committed) | +121.1 ps (1.0 GHz), +30.1 ps (1.1 GHz) | +11.8 ps | 2,506; 2,560 worst seed | 35,907.0 |
| 28 | release run of release 1.2: `make signoff`, then `--release` for both grades, clean clone | SIGNOFF PASS at both grades, release bars | +30.1 ps (1.1 GHz), +121.1 ps (1.0 GHz) | +11.8 ps | 2,506; 2,560 worst seed | 35,907.0 |
| 27 | trial metal-only ECO, not released | SIGNOFF PARTIAL at both grades (`--only` timing, drc, lvs, electrical, frozen: 11 of 11 pass) | +29.3 ps (1.1 GHz), +120.3 ps (1.0 GHz) | +11.8 ps | (not run) | 35,907.0 |
| 26 | spare cells, both grades | SIGNOFF PASS at both grades | +30.1 ps (1.1 GHz), +121.1 ps (1.0 GHz) | +11.8 ps | 2,506; 2,560 worst seed | 35,907.0 |
| 25 | release run of release 1.1 | SIGNOFF PASS at both grades, release bars | +29.4 ps (1.1 GHz), +120.4 ps (1.0 GHz) | +12.0 ps | 2,506; 2,560 worst seed | 35,907.0 |
| 23 | release run of release 1.0 | SIGNOFF PASS, release bars | +34.6 ps | +6.4 ps | 2,506 (0.004418) | 35,907.0 |
| 17 | first whole sign-off, record limit in place | SIGNOFF PASS | +64.2 ps | +6.2 ps | 2,371 (0.00239) | 37,171 |

## What is closed and what is open

Closed in release 1.3: the `threshold_flush` miss, traced to the flush rule
of the specification and fixed in it, in the reference model and in the RTL
as a metal-only ECO of release 1.2 (every seed from 1 to 201 passes); the
directed cases `flush_chain`, `break_chain`, `short_chain` and
`short_chain_late` in the sign-off bench; the model's flush errors (0 of 49
streams in every order but one study order); the committed digest of the
base layers (design review S49); the workaround for release 1.2 blocks; the
whole sign-off of both grades on the fix's database, with every target of
release 1.2 held.

Open, and weaknesses that stay listed:

* The fix changed twice after reviews found cases that its first forms left
  (design review S52 and S55). The last review showed no fault, but no
  committed assertion checks that a final boundary's successor is swept
  between its final sweeps; only reviews' monitors in copies of the bench
  did.
* At a flush the end records' rejected counts count every skipped phase
  again (S56), and a cap admission in a phase that sweeps the oldest
  boundary can give it two final sweeps in a row (S57, release 1.2
  behaviour, not reached in any run).
* The aim of 2,432 cycles (5% in hand) is missed: 2,506 mean on the
  workload case, and the case of seed 24 runs at 2,560, the limit itself.
* Three mutants survive within the bars of the mutants check (verification
  plan).
* SLVT stays at 10.2% (release 1.1: 4.8%), since Vt layers are base layers;
  the release notes say which repair steps left the SLVT cells.
* The sign-off bench runs seed 1 only, and no seed sweep ran on the
  netlists.
* The hand-off arc check failed on a trial database in run 21 on one
  `ing_valid` arc; the cause was not found.
* The sign-off's layout checks leave out the SRAM's inside (no layout, a
  black box), devices (the kit has no LVS deck), antennas (no rules), and
  part of the die in DRC: each draw checks 77 of the 384 windows. The four
  windows that hold the fix's shapes were each checked by a draw (seeds 1
  and 3 beside the release run's own), and the fix's new M5 to M6 vias add
  markers of a stock rule that the deck does not judge (V5.M6.AUX.2); the
  rest of the die has the coverage of release 1.1's draws. The SRAM has a typical view only, so
  its paths and the functional IR are estimates.
* The model's flush opens with the newest boundary's parity, the RTL's with
  whichever comes next, so the two differ in the order of the first flush
  phases (reference model document).

## Building and testing

The test command, which CI runs from a clean checkout, is:

    bash .ci/run

It runs `make ci`: sign-off's lock, design, bench, coverage and mutant checks
of release 1.3's 1.0 GHz configuration on the patched RTL (the 1.1 GHz bench
runs only in `make signoff`), and beside them the
flow through detailed placement with its planted faults, the floorplan and scan
target check, the scan shift simulation, equivalence of the placed netlist with
the RTL, sign-off's early check of the constraints on the placed design at
both grades, the check that `design_1g1.json` is current, and the outline
checks (committed outline and bump sources against the netlist
and the placed straps, with their planted faults).

Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench runs in the simulator (`make bench-verilator` in Verilator) |
| `make unit-test` | unit tests of the locator and the clock, BIST and SRAM wrapper units |
| `make place` | synthesis, floorplan, power grid, scan swap, placement, scan stitching |
| `make backend` | clock tree, repair in every mode and corner, routing, fill, ECO round, GDS |
| `make signoff` | everything to the GDS, then the whole sign-off of both grades, one after the other, and the project's own checks (`SIGNOFF_RECORD=1` writes `runs/signoff.csv`) |
| `make spare-report` | the spare-cell report of the final database, with the spare check |
| `make metal-eco ECO=eco/NAME` | a metal-only fix on the routed release database; `metal-eco-base`, `metal-eco-equiv`, `metal-eco-differs` and `metal-eco-faults` are its checks |
| `make bench-seeds` | every bench entry of `design.json` at generator seeds 2 to 9 (`BENCH_SEEDS`) |
| `make grade-design` | writes `design_1g1.json`, the 1.1 GHz grade's design description, from `design.json` |
| `make flow-recheck` | the flow from the synthesized netlist through scan stitching in a build of its own, for the planted faults |
| `make model`, `make cases` | the protocol models (outside CI), the reference model's test cases |

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` lists with their versions and the step each one runs. The
kit is ASAP7 with its fakeram macros as the OpenROAD flow scripts install it.
`build/` may be a link to a cache folder.

## Hand-off

`make handoff` makes the views that the chip team takes from the fix's
database that `make metal-eco` leaves (release 1.2's routed database with
`eco/flush_sweep`), into `build/handoff`, and checks them: the
constraints must time every port path as the project's own do, and 168 arcs
of the timing models must match the block's own timing of the same paths.
`make signoff` makes them first. The abstract, the timing models and the
constraints are also committed in `handoff/`, and each view names the run and
commit of its database, which `handoff/source.txt` records. The views in
`handoff/` are those of the fix's database with key 395898edfd24, built at
commit 4663a2a in run 29; they name run 29 and that commit. The spare
report marks the four spares that the fix uses. The constraints are written for both grades, the other
views once.

| view | file in `build/handoff` | committed in `handoff/` |
|---|---|---|
| GDS, the one that sign-off judges | `uaru_fec.gds` | no |
| abstract, and a pin map with sides and layers | `uaru_fec.lef`, `uaru_fec_pins.txt` | LEF |
| timing models, func and shift mode at SS and FF | `uaru_fec_{func,shift}_{ss,ff}.lib` | yes |
| scan-inserted netlist after the ECO round | `uaru_fec.v` | no |
| parasitics at SS, TT and FF | `uaru_fec_{SS,TT,FF}.spef` | no |
| constraints of func, shift and capture mode at 1.0 and 1.1 GHz | `uaru_fec_{func,shift,capture}_{1g0,1g1}.sdc` | yes |
| scan chains and shift groups for the tester | `uaru_fec_chains.txt`, `uaru_fec_groups.txt` | no |
| IR maps of the 1.1 GHz workload and of shift (estimates) | `make ir-maps`, into `doc/ir_*.png` | yes |
| spare cells: clusters, places, masters and groups | `spare_cells.rpt` | yes |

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
