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

## Release 1.0

**Release 1.0 is commit ed67a86, tagged `release-1.0`.** The commits after
it add the release run's record, its times, the DRC draws and the script
that counts their windows, and change documents; none changes what the
build reads. Its release notes are
[`doc/release.rst`](doc/release.rst): the release run, the targets against
its figures, the hand-off views, what is closed and open, and how to rebuild
each view. The figures in this README come from run 23, the release run
(`runs/23_release.rst`): `make signoff THREADS=8` in a clean checkout of
ed67a86 with `build/` linked to an empty folder (45.5 min), then `signoff
run signoff/uaru_fec.toml --release -j 8` (34.9 min).

**Status: SIGNOFF PASS under the release bars.** Run 23's release run
passed 31 checks, with `lock`, `record` (35 figures within 2% of
`runs/signoff.csv`) and `faults` (26 planted faults of the project's own
checks) judged, and three not applicable with the sign-off's reasons:
`frozen` (the configuration freezes nothing), `antenna` (the kit has no
antenna rules) and `levels` (no hardened block inside). Nothing is open,
and every one of the project's own checks passes.

The RTL is frozen at commit 906c20b, after the epoch rules of the sweep
control, with the memory BIST on group clock 3 (6bef73d).

![Signal routing of the final database, one panel per metal layer from M2 to M7](doc/layout_routed.png)

## Targets and results

| target | specification | measured (run 23) | from |
|---|---|---|---|
| clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | setup slack +34.6 ps (func and capture) | sign-off `slack` |
| hold | at FF too, 8 ps uncertainty, every mode | +6.4 ps at FF | sign-off `slack` |
| modes | func, shift, capture at both corners | all pass, 54 of 54 items | sign-off `slack`, `sdc`, `constrained` |
| clock insertion from `clk` | at most 350 ps | 336.0 ps | `make clock-check` |
| insertion through the shift divider | at most 420 ps | 338.3 ps | `make clock-check` |
| skew | at most 80 ps | 34.1 ps (`clk`), 32.4 ps (shift) | `make clock-check` |
| outline | 3:2, fixed at the freeze | 232.092 x 154.710 um (35,907.0 um2), 52.3% | sign-off `placement`, `goals`, `make check-outline-final` |
| layers | signals M1 to M7, power M8 and M9 | met | sign-off `routing`, `make check-floorplan` |
| Vt mix | SLVT at most 35% of cells | 4.3% | `make vt-mix` |
| scan | 16 chains, four per group | 642 to 654 flops | `make check-floorplan`, `make scan-shift` |
| no unknown control output after reset | four-state simulation | none | `make x-check` |
| IR, shift | 3% per rail with the chain-shift activity | 0.41% VDD, 0.40% VSS (estimate) | `make shift-ir` |
| IR, functional | 2.4% at the workload's busiest window | 1.24% VDD, 1.51% VSS at 98.3 mW (estimate) | sign-off `ir` |
| decoding threshold | within 2% of the record without limit (0.00440) | 0.0045000 in the order as built (run 22, not remade by the release run) | reference model |
| throughput | a boundary every 2,560 cycles at the threshold workload | 2,506 mean, 2,725 worst at rate 0.004418 | testbench `workload`, sign-off `goals` |
| ingest stall | (for the syndrome generator) | 2,491 cycles at most with `ing_ready` low | testbench `workload`, sign-off `bench` |
| cells | about 50,000 | 58,158 synthesized, 66,450 placed | sign-off `size`, `placement` |
| function | testbench, coverage, mutants, netlists | 23 runs in 12 entries pass; 100% lines and branches; 28 of 30 and 19 of 20 mutants | sign-off `bench`, `coverage`, `mutants`, `gatesim` |
| equivalence, DRC, LVS, hand-off views | | pass | sign-off `equiv`, `rtl`, `drc`, `lvs`, `rebuilt` |
| planted faults of the own checks | each fails its check | 26 of 26 fail their check | sign-off `faults` (release) |
| figures against the committed record | within 2% | 35 of 35 | sign-off `record` |

IR figures are estimates, because they rest on an assumed SRAM power of
3.5 mW per macro accessed every cycle.

## Runs

The whole-design sign-off runs, from `runs/README.rst`, where every run has
its row and record. Setup is at SS and hold at FF, both the sign-off's own;
the block period is the testbench's workload case at the rate of each run.

| run | what | verdict | setup | hold | block period | die um2 |
|---|---|---|---|---|---|---|
| 23 | release run of release 1.0: `make signoff`, then `--release`, clean checkout | SIGNOFF PASS, release bars | +34.6 ps | +6.4 ps | 2,506 (0.004418) | 35,907.0 |
| 22 | epoch rules, `make signoff` from an empty folder | SIGNOFF PASS | +34.6 ps | +6.4 ps | 2,506 (0.004418) | 35,907.0 |
| 20 | frozen RTL before the epoch rules | SIGNOFF OPEN (block period) | +36.2 ps | +7.4 ps | 2,910 (0.004418) | 35,907.0 |
| 17 | first whole sign-off, record limit in place | SIGNOFF PASS | +64.2 ps | +6.2 ps | 2,371 (0.00239) | 37,171 |

## What is closed and what is open

Closed: the block period at the threshold workload, with the epoch rules
of the sweep control (Window store and control, section Epoch rules; design
review S21 to S32), 2,506 cycles against 2,560; the record spill (design
review S1), which lifts the decoding threshold from 0.00239 to 0.00440; the
fixed outline at 52.3%; the whole sign-off in every mode at both corners;
the project's own checks; the hand-off views (`make handoff`) and the CI
build in an empty folder.

Open, and weaknesses that stay listed:

* The aim of 2,432 cycles (5% in hand) is missed: 2,506 mean on the
  workload case, and the case of seed 24 runs at 2,560, the limit itself
  (a Verilator run outside the sign-off). Every bench run uses seed 1.
* Three mutants survive within the bars of the mutants check: one in the
  sweep control's half assignment, which changes only the schedule, and two
  in the locator that need inputs the bench cannot make (the verification
  plan says why).
* Hold at FF has 6.4 ps of margin, just above the 6 ps that flat timing at
  the top takes from a block, and the insertion from `clk` 14 ps.
* At a flush at the threshold rate the reference model still leaves errors
  in 5 of 49 streams that end with errors up to their last blocks, in the
  order as built (3 of 49 in its default order).
* The hand-off arc check failed on candidate F's database in run 21 because
  the model writer's own figure for one `ing_valid` arc was 2.7 to 4.3 ps
  more pessimistic than static timing of the same path; on the release
  database every arc agrees within 1.5 ps, and the cause inside the model
  writer was not found.
* The sign-off's layout checks leave out the SRAM's inside (no layout, a
  black box), devices (the kit has no LVS deck), antennas (no rules), and
  part of the die in DRC (77 of 384 windows a run; five draws on the
  release database covered 196); the SRAM has a typical
  view only, so its paths and the functional IR are estimates. The release
  notes list each.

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
| `make signoff` | everything to the GDS, then the whole sign-off and the project's own checks (`SIGNOFF_RECORD=1` writes `runs/signoff.csv`) |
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
`handoff/` are those of the database with key 787007591540, which run 22
first built at commit bfe81e0; they name that run and commit. The release
run (run 23) built the same database from an empty folder, and its `make
handoff` wrote the same files.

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
