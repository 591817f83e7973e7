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

## Release 1.1

**Release 1.1 is commit bd376a1.** It adds a 1.1 GHz speed grade: the
same RTL (frozen at commit 906c20b) in the same outline, with its layout
closed at a `clk` period of 909 ps and signed off at both grades on one
database. Its release notes are the section Release 1.1 of
[`doc/release.rst`](doc/release.rst). Its release run is run 25 (`runs/25_release_1g1.rst`): in a clean clone of bd376a1 with `build/` linked to an empty folder, `make signoff THREADS=8` (71.9 min), then `signoff run signoff/uaru_fec.toml --release -j 8` (30.7 min) and `signoff run signoff/uaru_fec_1g1.toml --release -j 8` (32.1 min). Both gave **SIGNOFF PASS under the release bars**, 31 checks each, with `lock`, `record` (35 figures) and `faults` (26) judged and `frozen`, `antenna` and `levels` not applicable with the sign-off's reasons. Nothing is open. In `make signoff` the 1.0 GHz sign-off failed only its fault check, because the disk was full; the release run passed it (run record 25).

| grade | configuration | verdict | setup at SS | hold at FF | power |
|---|---|---|---|---|---|
| 1.0 GHz | `signoff/uaru_fec.toml` | SIGNOFF PASS, release bars | +120.4 ps | +12.0 ps | 98.3 mW |
| 1.1 GHz | `signoff/uaru_fec_1g1.toml` | SIGNOFF PASS, release bars | +29.4 ps | +12.0 ps | 103.7 mW |

The figures in this README come from run 24 (`runs/24_grade_1g1.rst`), the
first layout at 909 ps; the release run rebuilt its database and every
figure of the record came out equal.

**Release 1.0 is commit ed67a86**, closed at 1.0 GHz (run 23). It stays
buildable from its commit:

    git clone REPOSITORY uaru-1.0 && cd uaru-1.0 && git checkout ed67a86
    ln -s /var/cache/EMPTY_FOLDER build
    make signoff THREADS=8
    signoff run signoff/uaru_fec.toml --release -j 8

![Signal routing of the final database, one panel per metal layer from M2 to M7](doc/layout_routed.png)

## Targets and results

Both grades are judged on one database (run 24). Where the two grades differ
the 1.1 GHz figure follows the 1.0 GHz one.

| target | specification | measured (run 24) | from |
|---|---|---|---|
| clock | 1.0 and 1.1 GHz at SS, 5% OCV, 30 ps setup uncertainty | setup slack +120.4 ps at 1.0 GHz, +29.4 ps at 1.1 GHz (aim +10) | sign-off `slack` |
| hold | at FF too, 8 ps uncertainty, every mode; at least 6 ps, aim 10 | +12.0 ps at FF | sign-off `slack` |
| modes | func, shift, capture at both corners | all pass, 54 of 54 items in each grade | sign-off `slack`, `sdc`, `constrained` |
| clock insertion from `clk` | at most 350 ps | 311.2 ps | `make clock-check` |
| insertion through the shift divider | at most 420 ps | 331.3 ps | `make clock-check` |
| skew | at most 80 ps | 32.9 ps (`clk`), 29.2 ps (shift) | `make clock-check` |
| outline | 232.092 x 154.710 um, 51 to 53% | 35,907.0 um2, 52.9% | sign-off `placement`, `goals`, `make check-outline-final` |
| layers | signals M1 to M7, power M8 and M9 | met | sign-off `routing`, `make check-floorplan` |
| Vt mix | SLVT at most 35% of cells | 4.8% (release 1.0: 4.3%), leakage 1.685 mW at TT (1.681) | `make vt-mix`, sign-off `power` |
| scan | 16 chains, four per group | 642 to 654 flops | `make check-floorplan`, `make scan-shift` |
| no unknown control output after reset | four-state simulation | none | `make x-check` |
| IR, shift | 3% per rail with the chain-shift activity | 0.34% VDD, 0.42% VSS (estimate) | `make shift-ir` |
| IR, functional | 2.4% at the workload's busiest window | 1.25% / 1.53% at 98.3 mW (1.0 GHz), 1.31% / 1.61% at 103.7 mW (1.1 GHz), VDD / VSS (estimates) | sign-off `ir` |
| decoding threshold | within 2% of the record without limit (0.00440) | 0.0045000 in the order as built (run 22, not remade) | reference model |
| throughput | a boundary every 2,560 cycles at the threshold workload | 2,506, 2,485 and 2,560 mean for seeds 21, 22 and 24; 2,770 worst | testbench `workload`, sign-off `goals` |
| ingest stall | (for the syndrome generator) | 2,491 cycles at most with `ing_ready` low (seed 21) | sign-off `bench` |
| cells | about 50,000 | 58,582 synthesized, 68,399 placed | sign-off `size`, `placement` |
| function | testbench, coverage, mutants, netlists | 27 runs in 12 entries pass; 100% lines and branches; 28 of 30 and 19 of 20 mutants | sign-off `bench`, `coverage`, `mutants`, `gatesim` |
| equivalence, DRC, LVS, hand-off views | | pass | sign-off `equiv`, `rtl`, `drc`, `lvs`, `rebuilt` |
| planted faults of the own checks | each fails its check | 26 of 26 fail their check, in each release run | sign-off `faults` |
| figures against the committed record | within 2% | 35 of 35 in each grade | sign-off `record` |

IR figures are estimates, because they rest on an assumed SRAM power of
3.5 mW per macro accessed every cycle. With 3.85 mW per macro, an access
every 909 ps cycle, the 1.1 GHz drop scaled by total power is 1.36% / 1.67%,
and at most 1.44% / 1.77% (release notes, Power and leakage).

## Runs

The whole-design sign-off runs, from `runs/README.rst`, where every run has
its row and record. Setup is at SS and hold at FF, both the sign-off's own;
the block period is the testbench's workload case at the rate of each run.

| run | what | verdict | setup | hold | block period | die um2 |
|---|---|---|---|---|---|---|
| 25 | release run of release 1.1: `make signoff`, then `--release` for both grades, clean clone | SIGNOFF PASS at both grades, release bars | +29.4 ps (1.1 GHz), +120.4 ps (1.0 GHz) | +12.0 ps | 2,506; 2,560 worst seed | 35,907.0 |
| 24 | first layout at 909 ps, both grades | 1.1 GHz SIGNOFF PASS; 1.0 GHz FAIL on the outline faults' clean runs, since mended | +29.4 ps (1.1 GHz), +120.4 ps (1.0 GHz) | +12.0 ps | 2,506; 2,560 worst seed | 35,907.0 |
| 23 | release run of release 1.0: `make signoff`, then `--release`, clean checkout | SIGNOFF PASS, release bars | +34.6 ps | +6.4 ps | 2,506 (0.004418) | 35,907.0 |
| 22 | epoch rules, `make signoff` from an empty folder | SIGNOFF PASS | +34.6 ps | +6.4 ps | 2,506 (0.004418) | 35,907.0 |
| 20 | frozen RTL before the epoch rules | SIGNOFF OPEN (block period) | +36.2 ps | +7.4 ps | 2,910 (0.004418) | 35,907.0 |
| 17 | first whole sign-off, record limit in place | SIGNOFF PASS | +64.2 ps | +6.2 ps | 2,371 (0.00239) | 37,171 |

## What is closed and what is open

Closed: the 1.1 GHz grade on the release 1.0 outline and RTL, with setup
+29.4 ps at 909 ps and hold +12.0 ps at FF; the block period at the
threshold workload on three seeds, the worst 2,560 cycles against 2,560; the
record spill (design review S1); the fixed outline at 52.9%; the whole
sign-off of both grades in every mode at both corners; the project's own
checks; the hand-off views for both grades and the CI build in an empty
folder.

Open, and weaknesses that stay listed:

* The aim of 2,432 cycles (5% in hand) is missed: 2,506 mean on the
  workload case, and the case of seed 24 runs at 2,560, the limit itself,
  so the goal on the worst seed has no margin. Every bench run uses seed 1
  for its generators.
* Three mutants survive within the bars of the mutants check: one in the
  sweep control's half assignment, which changes only the schedule, and two
  in the locator that need inputs the bench cannot make (the verification
  plan says why).
* The ingest inputs are the tightest ports at 1.1 GHz (+34.4 ps at SS in
  the flow's own timing).
* At a flush at the threshold rate the reference model still leaves errors
  in 5 of 49 streams that end with errors up to their last blocks, in the
  order as built (3 of 49 in its default order).
* The hand-off arc check failed on a trial database in run 21 on one
  `ing_valid` arc; the cause inside the model writer was not found, and on
  the release database every arc agrees within 1.5 ps.
* The sign-off's layout checks leave out the SRAM's inside (no layout, a
  black box), devices (the kit has no LVS deck), antennas (no rules), and
  part of the die in DRC. 40 draws on the release layout (the release run's and 39 with chosen seeds) checked 310 of the 384 windows; the other 74, mostly over the SRAMs, were reached by no seed and are listed by place in run record 25. The SRAM has a typical view only,
  so its paths and the functional IR are estimates. The release notes list
  each.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    bash .ci/run

It runs `make ci`: sign-off's lock, design, bench, coverage and mutant checks
of the 1.0 GHz configuration (the 1.1 GHz bench runs only in `make
signoff`), then the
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
| `make grade-design` | writes `design_1g1.json`, the 1.1 GHz grade's design description, from `design.json` |
| `make flow-recheck` | the flow from the synthesized netlist through scan stitching in a build of its own, for the planted faults |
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
`handoff/` are those of the database with key 49705f7a8597, run 24's layout
rebuilt at commit 58b3d58 with the same DEF, netlist and SPEF; they name run
24 and that commit. The constraints are written for both grades, the other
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
