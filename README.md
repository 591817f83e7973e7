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

## Release 2.0

**Release 2.0 is commit b491638** (release run 35). It is a new layout of the RTL of record, a drop-in for release
1.3: release 1.3's outline, rows, pin shapes and pin order are kept and
judged by the sign-off's frozen check against `flow/die_1g3.def`, and every
mask layer is new. Three things changed:

* **Throughput at the threshold workload.** Release 1.3 met the block period
  goal on three chosen workload cases only. On 100 unfiltered draws it was
  above the limit of 2,560 cycles in 14 (run 31). A cycle account of the
  epoch traced the period to one serial chain, and two changes act on it: a
  carry-in read waits a cycle for a port that an RMW write takes instead of
  being refused, and epoch rule 5 moves the boundary three before the source
  out of the target's phase into the source's phase after it, where units
  were idle (Window store and control, section Epoch rules; run 32). No
  decode changes, and the reference model's threshold stays 0.0044863.
* **Release 1.3's flush fix is in the RTL of record**, with a fix of design
  review S57 (a phase that ran at an admission is no final sweep), the
  fixes of a fresh review of the change (S58 to S61), and an RTL assertion
  that the final boundary's successor is swept between its two final sweeps.
* **Leakage recovery.** A stage after routing returns SLVT cells with slack
  to LVT, which takes the SLVT share from 7.3% to 3.0%.

| block period, cycles | RTL | mean | 90th percentile | worst | above 2,560 |
|---|---|---|---|---|---|
| draws 1001 to 1100 | release 1.3 | 2,517.5 | 2,566.4 | 2,612.3 | 14 |
| draws 1001 to 1100 | release 2.0 | 2,416.0 | 2,464.4 | 2,506.8 | 0 |
| draws 2001 to 2100, held out | release 1.3 | 2,519.4 | 2,562.9 | 2,610.0 | 13 |
| draws 2001 to 2100, held out | release 2.0 | 2,411.9 | 2,458.1 | 2,509.5 | 0 |

The aim of 2,432 cycles for the slowest draw is missed (2,506.8). The
release notes are section Release 2.0 of [`doc/release.rst`](doc/release.rst),
the change's record is run 32 (`runs/32_epoch_schedule.rst`) and the
measurement before it run 31 (`runs/31_throughput_sample.rst`).

Run 32 signed release 2.0's database (key 352a209a6e9b) off in the
project's checkout, and release run 35 rebuilt it from a clean clone of
b491638: `make signoff THREADS=8` passed every step and own check, and
**SIGNOFF PASS at both grades under the release bars** (`signoff run
--release`, 32 checks each, with `lock`, `rebuilt`, `frozen` against release
1.3's die DEF, `faults` 29 of 29 and `record` 35 of 35 judged). The first
release run (run 33, of a1f78a8) had failed `faults` because the hand-off
arc check failed on three arcs. Run 34 traced that miss to the model
writer's pessimism and changed the check, and the views stayed the same.

| grade | configuration | verdict (run 35, `--release`) | setup at SS | hold at FF | power |
|---|---|---|---|---|---|
| 1.0 GHz | `signoff/uaru_fec.toml` | SIGNOFF PASS | +110.3 ps | +11.7 ps | 99.6 mW |
| 1.1 GHz | `signoff/uaru_fec_1g1.toml` | SIGNOFF PASS | +19.3 ps | +11.7 ps | 105.2 mW |

The figures in this README come from run 32, release 2.0's database with
key 352a209a6e9b, built at commit 2573bc5, unless a row names another run.
Release run 35 rebuilt that database from b491638 and read the same figures.

Release 1.3 is commit ab2e481 (run 30), release 1.2 is commit 3862de9
(run 28), **release 1.1 is commit bd376a1** (run 25) and **release 1.0 is
commit ed67a86** (run 23). Each stays buildable from its commit:

    git clone REPOSITORY uaru-1.2 && cd uaru-1.2 && git checkout 3862de9
    ln -s /var/cache/EMPTY_FOLDER build
    make signoff THREADS=8
    signoff run signoff/uaru_fec.toml --release -j 8
    signoff run signoff/uaru_fec_1g1.toml --release -j 8

and the same with `b491638` for release 2.0, `bd376a1` for release 1.1, and with `ed67a86` and the first
configuration alone for release 1.0. Release 1.3 is built the same way from
its commit with `signoff/uaru_fec_eco.toml` and `signoff/uaru_fec_eco_1g1.toml`.

## Portrait outline (release 2.1, in preparation)

![portrait layout](doc/layout_portrait.png)

A second chip stands the slices side by side, with the syndrome generators
along the south and the frame buffer along the north. For it the same
netlist is laid out in a portrait outline (2:3, 154.818 x 231.930 um, the
same 35,906.9 um2): the twelve macros stand as two columns of three facing
pairs along the west and east edges, ingest enters on the south edge and
retire leaves on the north, and the test and scan pins stand on the west edge
beside the gaps between the pairs (floorplan document, section "Portrait
outline", and its design review S66 to S72). `make OUTLINE=portrait` builds
it into `build/portrait` from the synthesized netlist of `build/flow`;
release 2.0's layout is built as before and stays byte for byte as released.

Run 38 signed the portrait database (key 5c97d45f9de0, commit aaad382)
off in the project's checkout: **SIGNOFF PASS at both grades** (31 and 32
checks, `frozen` against the portrait die DEF). The first 1.1 GHz run had
failed `faults`, where one planted fault edited the landscape outline's
settings. With the plant mended, the whole 1.1 GHz run was repeated at
commit 45797f8 on the same database and passed. No release run has been
made, so release 2.1 is not released.

| grade | configuration | verdict (run 38) | setup at SS | hold at FF | power |
|---|---|---|---|---|---|
| 1.0 GHz | `signoff/uaru_fec_portrait.toml` | SIGNOFF PASS | +111.1 ps | +11.8 ps | 99.6 mW |
| 1.1 GHz | `signoff/uaru_fec_portrait_1g1.toml` | SIGNOFF PASS (repeated after the plant was mended) | +20.1 ps | +11.8 ps | 105.2 mW |

## Targets and results

Both grades of an outline are judged on one database: release 2.0's
landscape outline in run 32, the portrait outline in run 38. Where the two
grades differ the 1.1 GHz figure follows the 1.0 GHz one.

| target | specification | landscape, release 2.0 (run 32) | portrait (run 38) | from |
|---|---|---|---|---|
| clock | 1.0 and 1.1 GHz at SS, 5% OCV, 30 ps setup uncertainty | setup slack +110.3 ps at 1.0 GHz, +19.3 ps at 1.1 GHz (aim +10) | +111.1 ps at 1.0 GHz, +20.1 ps at 1.1 GHz | sign-off `slack` |
| hold | at FF too, 8 ps uncertainty, every mode; at least 6 ps, aim 10 | +11.7 ps at FF | +11.8 ps at FF | sign-off `slack` |
| modes | func, shift, capture at both corners | all pass in each grade | all pass in each grade | sign-off `slack`, `sdc`, `constrained` |
| clock insertion from `clk` | at most 350 ps | 309.9 ps | 335.1 ps (over the plan's budget of 330 ps) | `make clock-check` |
| insertion through the shift divider | at most 420 ps | 329.3 ps | 348.0 ps | `make clock-check` |
| skew | at most 80 ps | 30.5 ps (`clk`), 27.5 ps (shift) | 30.0 ps, 27.0 ps | `make clock-check` |
| outline | landscape: 232.092 x 154.710 um and release 1.3's die and pins; portrait: 2:3 and its die DEF; both 35,900 to 35,910 um2 and 51 to 53% | 35,907.0 um2, 52.5% of the core; ports, pins, pin order and outline equal to release 1.3's | 154.818 x 231.930 um, 35,906.9 um2, 52.4%; ports, pins, pin order and outline equal to its die DEF | sign-off `frozen`, `goals`, `make check-outline-final` |
| spare cells | about 1% of the standard-cell area, a cluster within about 20 um of every cell | 59 clusters, 1,046 cells, 114.8 um2, farthest cell 15.1 um | 59 clusters, 1,046 cells, 114.8 um2, farthest cell 14.5 um | `make spare-check`, `handoff/spare_cells*.rpt` |
| layers | signals M1 to M7, power M8 and M9 | met | met | sign-off `routing`, `make check-floorplan` |
| Vt mix | SLVT at most 35% of cells; aim of release 1.1's 4.8% or below | 3.0% after leakage recovery (7.3% before); leakage 1.668 mW at TT (release 1.3: 1.725) | 2.9% after leakage recovery (6.5% before); leakage 1.669 mW at TT | `make vt-mix`, sign-off `power` |
| scan | 16 chains, four per group, within 5% | 647 to 658 flops, shifting on the final netlist | 646 to 657 flops, shifting on the final netlist | `make check-floorplan`, `make scan-shift` |
| no unknown control output after reset | four-state simulation | none | the same netlist | `make x-check` |
| IR, shift | 3% per rail with the chain-shift activity | 0.35% VDD, 0.46% VSS (estimate) | 0.44% VDD, 0.41% VSS; at most 0.55% with the bump grid moved (estimates, run 39) | `make shift-ir`, `make ir-offsets` |
| IR, functional, peak load | 3% per rail at 1.25 times the peak power, input just above the decoding threshold, every unit and update queue busy | bound of the peak power (every net at its own busiest window of the draw at 0.0045 whose units and queues are busiest) 108.8 mW at 1.0 GHz and 119.6 mW at 1.1 GHz; at 1.25 times that, 1.75% / 2.05% and 1.93% / 2.26% VDD / VSS (estimates, run 40) | 108.7 mW and 119.4 mW; 1.80% / 2.10% and 1.98% / 2.31%; at 1.1 GHz with the bump grid moved, up to 2.69% / 2.75% (estimates, run 40) | `make peak-ir` |
| IR, functional, sign-off's load | 2.4% (3% at 1.25 times the power) at the busiest window of the workload at the threshold workload, a lighter load than the peak | 1.26% / 1.52% at 99.6 mW (1.0 GHz), 1.33% / 1.60% at 105.2 mW (1.1 GHz), VDD / VSS (estimates) | 1.25% / 1.51% at 99.6 mW, 1.31% / 1.59% at 105.2 mW; at 1.1 GHz with the bump grid moved, up to 1.95% / 2.07% (estimates, run 39) | sign-off `ir`, `make ir-offsets` |
| decoding threshold | within 2% of the record without limit (0.00440) | 0.0044863 in the order as built, with rule 5 as without | the same RTL | reference model |
| throughput | a boundary every 2,560 cycles at the threshold workload | 2,416 mean over 100 unfiltered draws, 2,507 in the slowest (1073); held-out draws 2,412 and 2,510; none above 2,560 | the same RTL; sign-off's bench gives 2,507 as for release 2.0 | `make sample`, sign-off `bench`, `goals` |
| ingest stall | (for the syndrome generator) | 2,475 cycles at most with `ing_ready` low in the steady part, 2,973 over a whole run (first sample) | the same RTL | `make sample` |
| cells | about 50,000 | 58,951 at the first synthesis, 69,663 placed | the same netlist, 69,455 placed | sign-off `size`, `placement` |
| function | testbench, coverage, mutants, netlists | every run of the 12 entries passes, on the RTL and the netlists; 100% lines and branches; 27 of 30 and 19 of 20 mutants | every run passes on the portrait netlists; the RTL checks as for release 2.0 | sign-off `bench`, `coverage`, `mutants`, `gatesim` |
| generator seeds 1 to 201 | (outside sign-off) | 2,412 of 2,412 runs pass | the same RTL | Verilator sweep, run 32 |
| equivalence, DRC, LVS, hand-off views |  | pass | pass | sign-off `equiv`, `rtl`, `drc`, `lvs`, `rebuilt` |
| planted faults of the own checks | each fails its check | 10 of 10 outside a release run, and the base digest's own faults | 6 of 6 outside a release run, and the base digest's own faults | sign-off `faults`, `make base-digest-faults` |

IR figures are estimates, because they rest on an assumed SRAM power of
3.5 mW per macro accessed every cycle (release notes, Power and leakage).

## Runs

The whole-design sign-off runs, from `runs/README.rst`, where every run has
its row and record. Setup is at SS and hold at FF, both the sign-off's own;
the block period is the testbench's workload case at the rate of each run
(from run 32, the sample of 100 unfiltered draws).

| run | what | verdict | setup | hold | block period | die um2 |
|---|---|---|---|---|---|---|
| 38 | portrait outline after its review (aaad382), both grades recorded | SIGNOFF PASS at both grades (1.1 GHz repeated after a planted fault was mended) | +111.1 ps (1.0 GHz), +20.1 ps (1.1 GHz) | +11.8 ps | 2,507 (bench) | 35,906.9 |
| 37 | first layout of the portrait outline, 1.1 GHz only | 29 checks pass, `record` without a row yet | +14.3 ps (1.1 GHz) | +12.1 ps | 2,507 (bench) | 35,906.9 |
| 35 | release run of release 2.0 (b491638): `make signoff`, then `--release` for both grades, clean clone | SIGNOFF PASS at both grades, release bars | +110.3 ps (1.0 GHz), +19.3 ps (1.1 GHz) | +11.7 ps | 2,507 slowest draw | 35,907.0 |
| 33 | release run of release 2.0's candidate a1f78a8: `make signoff`, then `--release`, clean clone | `make signoff`: SIGNOFF PASS at both grades; 1.0 GHz `--release`: FAIL on `faults` (hand-off arc check); 1.1 GHz stopped | +110.3 ps (1.0 GHz), +19.3 ps (1.1 GHz) | +11.7 ps | 2,507 slowest draw | 35,907.0 |
| 32 | release 2.0's layout and schedule, `make signoff`, both grades recorded | SIGNOFF PASS at both grades | +110.3 ps (1.0 GHz), +19.3 ps (1.1 GHz) | +11.7 ps | 2,416 mean of 100 draws, 2,507 slowest | 35,907.0 |
| 30 | release run of release 1.3: `make signoff`, then `--release` for both grades, clean clone | SIGNOFF PASS at both grades, release bars | +30.1 ps (1.1 GHz), +121.1 ps (1.0 GHz) | +11.8 ps | 2,506; 2,560 worst seed | 35,907.0 |
| 29 | the flush fix as a metal-only ECO, both grades recorded | both grades pass every check but `rebuilt` (the committed views were release 1.2's until the views of run 29 were committed) | +121.1 ps (1.0 GHz), +30.1 ps (1.1 GHz) | +11.8 ps | 2,506; 2,560 worst seed | 35,907.0 |
| 28 | release run of release 1.2: `make signoff`, then `--release` for both grades, clean clone | SIGNOFF PASS at both grades, release bars | +30.1 ps (1.1 GHz), +121.1 ps (1.0 GHz) | +11.8 ps | 2,506; 2,560 worst seed | 35,907.0 |
| 27 | trial metal-only ECO, not released | SIGNOFF PARTIAL at both grades (`--only` timing, drc, lvs, electrical, frozen: 11 of 11 pass) | +29.3 ps (1.1 GHz), +120.3 ps (1.0 GHz) | +11.8 ps | (not run) | 35,907.0 |
| 26 | spare cells, both grades | SIGNOFF PASS at both grades | +30.1 ps (1.1 GHz), +121.1 ps (1.0 GHz) | +11.8 ps | 2,506; 2,560 worst seed | 35,907.0 |
| 25 | release run of release 1.1 | SIGNOFF PASS at both grades, release bars | +29.4 ps (1.1 GHz), +120.4 ps (1.0 GHz) | +12.0 ps | 2,506; 2,560 worst seed | 35,907.0 |
| 23 | release run of release 1.0 | SIGNOFF PASS, release bars | +34.6 ps | +6.4 ps | 2,506 (0.004418) | 35,907.0 |
| 17 | first whole sign-off, record limit in place | SIGNOFF PASS | +64.2 ps | +6.2 ps | 2,371 (0.00239) | 37,171 |

## What is closed and what is open

Closed in release 2.0: the block period on unfiltered workload draws (no
draw of either sample above 2,560), traced by a cycle account and fixed in
the specification, the reference model and the RTL; release 1.3's flush fix
in the RTL of record; design review S57 (fixed, with a run that reaches it
and a bounded check), S56 (the probe checks the count at a flush) and the
tenth review's S58 to S61; the flush aim as an RTL assertion in every run;
leakage recovery (3.0% SLVT); a drop-in layout judged by the frozen check;
the committed digest of release 2.0's base layers (`eco/release_2g0.digest`);
generator seeds 1 to 201 of every entry (2,412 of 2,412 pass); the hand-off
arc check's miss, traced to the model writer (run 34).

Closed since release 2.0, at the head of the repository: the functional IR
at the specification's peak load, judged at both outlines and grades by
`make peak-ir` (run 40); the interface's account of EPOCH_CAP, which does
not bound the block period, of the period above the threshold workload, and
of seven port rules that it had left open.

Open, and weaknesses that stay listed:

* The aim of 2,432 cycles for the slowest draw is missed: 2,506.8 in the
  first sample and 2,509.5 in the held-out one. The crossing updates, which
  a bank drains at one every two cycles, and where the carry-in ends in a
  phase now set the period (run 32).
* EPOCH_CAP's reset value (2,560 cycles) cuts 2 sweeps in the capped run of
  draw 1073, whose slowest epochs exceed it, and retire stalls timed to the
  carry-in leave errors in 14 of the 100 draws (15 on release 1.3) (design
  review S64). The threshold is specified with `ret_ready` high.
* S61's late flush is now reached by a bench file beside the locked
  testbench (`make review-late-flush`, run 36): the 12 delays that bring the
  flush into the joined phase fail on the RTL before the fix and pass on
  release 2.0's. Only the RTL assertion and the final-sweep monitor see the
  fault, so sign-off's bench never will. The bounded check of the sweep
  control covers 60 steps, not every depth.
* Three mutants survive sign-off's check within the bars (27 of 30 and the
  control bar met). Survivor 26 is not equivalent to the RTL: a miter of the
  sweep control's mask differs at step 56 (run 36), and two review runs with
  retire stalled over every carry-in kill it, through the RTL assertion that
  the target's phase sweeps the target (`make review-runs
  REVIEW_FINDINGS=M26`). Sign-off's mutants check can use neither, so it
  stays a survivor there. Run 32's reasoning that the source always owes the
  next phase a sweep was wrong.
* Portrait outline: no release run yet, so the faults planted only at a
  release have not run on it. Insertion
  from `clk` is 335.1 ps, within 350 ps but over the plan's budget of
  330 ps; the clock trunk ahead of the group cells is about 25 ps longer
  than release 2.0's, and no attempt was made on it. Six passing DRC draws
  on the portrait layout (the default and seeds 2 to 6) checked 212 of its
  384 windows; 145 of the 172 left lie over the macro columns (run 38's
  record has the map). With the chip's bump grid moved, as on abutted
  slices, the functional drop at the peak load rises to 2.75% at 1.25 times
  the bound (run 40, two of the offsets), which leaves the chip 0.25% of
  the 3%; no chip top with slices side by side was routed to show the west
  edge's channel (design review S68, S69).
* The functional IR at the specification's peak load is judged by the
  project's own check (`make peak-ir`), not by sign-off, whose `ir` check
  takes the workload's busiest window at the threshold workload. The peak
  is a bound from one draw of 24 boundaries, the busiest in the RTL of 100
  draws at a rate of 0.0045, with every net at its own busiest window of
  1,500 cycles, because no window has every update queue busy (run 40). It
  has not run within a release run.
* DRC: each sign-off draw checks 77 of the die's 384 windows, chosen by its
  seed. 46 passing draws on release 2.0's layout (the release run's default
  draw and 45 seeds) checked 356 of the 384 windows (run 35). The other 28
  all lie over an SRAM, 18 wholly and 10 partly on the die's north or south
  edge, and no draw checked them after 421 seeds were probed. Run 35's
  record lists them by place.
* The sign-off's layout checks leave out the SRAM's inside (no layout, a
  black box), devices (the kit has no LVS deck) and antennas (no rules). The
  SRAM has a typical view only, so its paths and the functional IR are
  estimates.
* The timing models are up to 1.75 ps more pessimistic than the block's own
  timing on setup arcs whose paths pass a node of high slew (3 of 46 func SS
  arcs, at `u_ingest.epoch_cap[5]`). Run 34 found this in the model writer,
  since OpenSTA's writer gives the block's figure on the same path. The arc
  check allows 5 ps on the safe side and 0.5 ps on the other; the writer was
  not changed.
* The model's flush opens with the newest boundary's parity, the RTL's with
  whichever comes next (reference model document), and the model matches
  the RTL sweep by sweep in 42 of the 101 runs compared, pair by pair in all.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    bash .ci/run

It runs `make ci`: sign-off's lock, design, bench, coverage and mutant checks
of the 1.0 GHz configuration (the 1.1 GHz bench runs only in
`make signoff`), and beside them the
flow through detailed placement with its planted faults, the floorplan and scan
target check, the scan shift simulation, equivalence of the placed netlist with
the RTL, sign-off's early check of the constraints on the placed design at
both grades, the checks that `design_1g1.json` and the sample cases of the
bench are current, and the outline
checks (committed outline and bump sources against the netlist
and the placed straps, with their planted faults). For the portrait outline
it places the same netlist, holds the committed die DEF to its generator,
runs the floorplan and scan target check with its six bad inputs and the
bump source check, and the early sign-off at both grades.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench runs in the simulator (`make bench-verilator` in Verilator) |
| `make unit-test` | unit tests of the locator and the clock, BIST and SRAM wrapper units |
| `make place` | synthesis, floorplan, power grid, scan swap, placement, scan stitching (`OUTLINE=portrait` for the portrait outline, here and in the targets below) |
| `make backend` | clock tree, repair in every mode and corner, routing, fill, leakage recovery, ECO round, GDS |
| `make signoff` | everything to the GDS for both outlines, then the whole sign-off of both grades of each, one run after the other, and the project's own checks (`SIGNOFF_RECORD=1` writes `runs/signoff.csv`, `SIGNOFF_OUTLINES=portrait` takes one outline) |
| `make spare-report` | the spare-cell report of the final database, with the spare check |
| `make metal-eco ECO=eco/NAME` | a metal-only fix on the routed release database; `metal-eco-base`, `metal-eco-equiv`, `metal-eco-differs` and `metal-eco-faults` are its checks |
| `make bench-seeds` | every bench entry of `design.json` at generator seeds 2 to 9 (`BENCH_SEEDS`) |
| `make sample SAMPLE_RTL=DIR SAMPLE_NAME=NAME` | the workload at generator seeds 1001 to 1100 on an RTL folder, 8 at a time, with a table of the block period; `make sample-heldout` the seeds 2001 to 2100 |
| `make account ACCOUNT_RTL=DIR ACCOUNT_CASES=...` | the cycle account of every steady epoch of a workload case |
| `make review-runs REVIEW_RTL=DIR` | the runs of design review S57 to S60, with a final-sweep monitor and a retire stall |
| `make sweep-formal` | the bounded check of the final boundary's successor sweep on the sweep control (60 steps, about 18 minutes) |
| `make peak-ir` | the functional IR at the peak load, both grades (`PEAK_PERIODS_PS`): the workload run on the final netlist with the case `peak`, every net at its own busiest window, the drop at 1.25 times that power against 3%; `make peak-ir-test` its three bad inputs |
| `make peak-screen`, `make peak-activity-report` | the draws at the peak rate ranked by how busy their units and queues are in the RTL; each unit's and queue's busiest window in the peak case |
| `make grade-design` | writes `design_1g1.json`, the 1.1 GHz grade's design description, from `design.json` |
| `make flow-recheck` | the flow from the synthesized netlist through scan stitching in a build of its own, for the planted faults |
| `make model`, `make cases` | the protocol models (outside CI), the reference model's test cases |

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, place-and-route, simulation and equivalence tools that
`tools/README.rst` lists with their versions and the step each one runs. The
kit is ASAP7 with its fakeram macros as the OpenROAD flow scripts install it.
`build/` may be a link to a cache folder.

## Hand-off

`make handoff` makes the views that the chip team takes from the back end's
database, into `build/handoff` (with `OUTLINE=portrait`, the portrait
outline's, named `uaru_fec_portrait*`, into `build/portrait/handoff`), and
checks them: the
constraints must time every port path as the project's own do, and 168 arcs
of the timing models must match the block's own timing of the same paths.
`make signoff` makes them first. The abstract, the timing models and the
constraints are also committed in `handoff/`, and each view names the run and
commit of its database, which `handoff/source.txt` records. The views in
`handoff/` are those of release 2.0's database of run 32 as rebuilt byte for
byte at commit aaad382, whose stage key is 8cd0452addb0, and those of the
portrait database of run 38 (key 5c97d45f9de0, commit aaad382), recorded in
`handoff/source_portrait.txt`. No spare is
used. The constraints are written for both grades, the other views once.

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
