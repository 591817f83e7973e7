Release notes
=============

Each release is named by its commit. A clean checkout of that commit, with
``build/`` linked to an empty folder, rebuilds every view and figure of the
release with the commands that its section gives.

Release 2.0
-----------

Release 2.0 is a new layout of the RTL of record, placed in release 1.3's
die with its rows, pin shapes and pin order, so it takes release 1.3's place
in the chip. Every mask layer is new. Its RTL holds release 1.3's flush fix
and a change of the epoch schedule that keeps the block period under the
specification's limit on unfiltered workloads. Its record is run 32
(``runs/32_epoch_schedule.rst``), and run 31 measured release 1.3 first
(``runs/31_throughput_sample.rst``).

Block period at the threshold workload
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.3 met the goal on three workload cases, the first seeds that the
reference model decodes with a sweep to spare. Run 31 drew 100 workloads the
same way at generator seeds 1001 to 1100 and kept every draw: 14 were above
2,560 cycles. A probe that accounts for every cycle of an epoch found one
serial chain of the source's sweep, the carry-in, the rest of the phase in
which the carry-in ends, the target's phase and the source's phase after
it. Two changes act on that chain (Window store and control, section
Epoch rules and Carry-in):

* A carry-in read that would meet the write of an RMW on a source bank
  waits a cycle in the carry-in's request register, where the bank used to
  refuse it and the carry-in dropped every read behind it.
* Epoch rule 5: the target's phase leaves out the boundary three before the
  source, which joins the source's phase after it, where two of the four
  units were idle. That boundary has no neighbour swept in either phase, so
  no decode changes.

================================== ============= ========== =========== ========== ============
sample                             RTL           mean       90th pct.   worst      above 2,560
================================== ============= ========== =========== ========== ============
seeds 1001 to 1100                 release 1.3   2,517.5    2,566.4     2,612.3    14
seeds 1001 to 1100                 release 2.0   2,416.0    2,464.4     2,506.8    0
seeds 2001 to 2100 (held out)      release 1.3   2,519.4    2,562.9     2,610.0    13
seeds 2001 to 2100 (held out)      release 2.0   2,411.9    2,458.1     2,509.5    0
================================== ============= ========== =========== ========== ============

The second sample was generated and run only once the schedule was final,
once on each RTL. The RTL decodes every draw of both samples, where the
reference model with release 1.3's order in its default steps leaves errors
in 4 and 8, and with release 2.0's order (rule 5, two phases during each
carry-in) in none. With two phases of the others during each carry-in, the
order that the sweep control runs, the model's threshold is 0.0044863 with
rule 5 as without it, within 2% of the specification's 0.00440. The aim of 2,432 cycles for the
slowest draw is missed by 75 cycles. The longest time with ``ing_ready`` low
in the steady part of a run fell from 2,588 to 2,475 cycles (integration
notes, section Syndrome generator and frame buffer). The sign-off's bench
now runs the three slowest draws of the first sample (1073, 1093 and 1064)
beside the three workload cases of earlier releases, and the 1.1 GHz grade's
goal takes the worst of them.

Function
^^^^^^^^

* The flush fix of release 1.3 (``eco/flush_sweep``, which stays as release
  1.3's record) is in ``rtl/``.
* Design review S57: a phase that runs at an admission is no final sweep, an
  admission while a boundary is final restarts its final sweeps, and a final
  sweep must be a phase of the final boundary's own parity (S60, S61). The
  capped run of sample draw 1020 reaches S57 on release 1.3 and is in the
  sign-off bench, and the bounded check of the sweep control finds the fault
  on release 1.3's rule and none in 60 steps on release 2.0's.
* An RTL assertion checks in every run that the final boundary's ACTIVE
  successor is swept between its two final sweeps. It fires on release
  1.2's flush rule.
* S56: the probe checks every end record's rejected count at a flush too,
  and a copy that drops the repeats of skipped flush phases fails it.
* The tenth design review (S58 to S65) found four serious faults in the
  first RTL of rule 5, each fixed, three of them with a run in ``make
  review-runs`` that fails without the fix.
* The twelve entries pass at generator seeds 1 to 201 (2,412 runs), lines
  and branches are covered to 100%, and the mutant bars are met.

Layout and sign-off
^^^^^^^^^^^^^^^^^^^

The floorplan reads release 1.3's die, rows, tracks and pins from
``flow/die_1g3.def`` (written by ``scripts/die_def.py`` from release 1.3's
final DEF, with its macros, which the frozen check needs), so ports, pins,
pin order and outline are release 1.3's, and the sign-off judges them with
``[frozen]`` in both grade configurations. The cell area leaves the
utilization in its band, so the outline was not drawn again. Spare cells are
placed as in release 1.2. A new stage after routing, leakage recovery,
returns SLVT cells with setup slack to their LVT twins while setup at SS
keeps 15 ps at 909 ps and hold does not get worse, and the ECO round now
also repairs the design rules of the scan enable tree, which the case
analysis of every mode hid from the flow (run 32).

==================================== ================================= ========================== ==========================
target                               specification                     1.0 GHz grade              1.1 GHz grade
==================================== ================================= ========================== ==========================
setup at SS                          at least 0, aim +10 ps at 1.1     +110.3 ps                  +19.3 ps
                                     GHz
hold at FF, every mode               at least 6 ps, aim 10 ps          +11.7 ps                   +11.7 ps
insertion from ``clk``               at most 350 ps                    309.9 ps                   same
insertion through the shift path     at most 420 ps                    329.3 ps                   same
skew                                 at most 80 ps                     30.5 ps (``clk``), 27.5    same
                                                                       ps (shift)
chains                               16, within 5%                     647 to 658 flops           same
utilization                          51 to 53%                         52.5% of the core          same
SLVT share                           at most 35%, aim 4.8%             3.0% (7.3% before the      same
                                                                       recovery)
leakage at TT                                                          1.668 mW (release 1.3:     same
                                                                       1.725 mW)
power, busiest window                                                  99.6 mW                    105.2 mW
functional IR, busiest window        2.4% per rail                     1.26% VDD, 1.52% VSS       1.33% VDD, 1.60% VSS
shift IR                             3% per rail                       0.35% VDD, 0.46% VSS       same
==================================== ================================= ========================== ==========================

The flow's own reports of the leakage recovery give 4,952 SLVT cells
before and 2,060 after, leakage at SS of 2.631 and 2.474 mW (of the cells
alone 1.084 and 0.927 mW) and setup at SS of +23.2 and +15.0 ps at 909 ps.
The IR figures are estimates, since they rest on an assumed SRAM power.
Both grades gave SIGNOFF PASS in run 32 with 31 checks each, in the
project's checkout, and ``make signoff`` passed every own check but the
hand-off arc check, where 3 of 46 func SS arcs were 1.7 ps more pessimistic
than the block's own timing against the check's 1.5 ps either way. The
first release run (run 33, ``runs/33_release_2g0.rst``) rebuilt the same
layout and ``make signoff`` passed both grades with the record compared, but
the 1.0 GHz ``--release`` run failed ``faults``, since the three planted
faults of the hand-off arc check cannot be judged while that check fails on
a clean copy. Run 34 (``runs/34_handoff_arcs.rst``) traced the 1.7 ps to the
model writer, which an independent writer does not share, and the check now
takes up to 5 ps on the safe side and 0.5 ps on the other ("Integration
notes", section "Port budgets and timing models"). The views are unchanged.
The second release run (run 35, ``runs/35_release_2g0.rst``), of commit
b491638, rebuilt the same database, passed every step and own check of
``make signoff``, and gave SIGNOFF PASS at both grades under the release
bars, with ``lock``, ``rebuilt``, ``frozen``, ``faults`` (29 of 29) and
``record`` (35 of 35) judged. Release 2.0 is commit b491638. Beside it, 46
passing DRC draws on the release layout checked 356 of the die's 384
windows. The other 28 all lie over an SRAM, and run 35's record lists them.

From a clean checkout of the release commit with ``build/`` linked to an
empty folder, on 8 threads, the release run is::

    make signoff THREADS=8
    signoff run signoff/uaru_fec.toml --release -j 8
    signoff run signoff/uaru_fec_1g1.toml --release -j 8

Release 1.3
-----------

Release 1.3 fixes a decoding failure of release 1.2 at the end of a stream
as a metal-only change of release 1.2's masks. The outline, floorplan,
placement, clock tree, ports and every layer below M1 are release 1.2's,
and the RTL change is the patch ``eco/flush_sweep/rtl.patch`` on the RTL
frozen for release 1.2. The release commit is ab2e481. Its release run is
run 30 (``runs/30_release_1g3.rst``), and the figures below are run 29's,
whose database run 30 rebuilt (``runs/29_flush_fix.rst``).

The failure, its cause and the fix
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2 failed the testbench run ``threshold_flush`` at 42 of the
generator seeds from 2 to 201, with rows of the last two blocks left wrong.
The flush swept only the final boundary and the newest one's deferred
sweep, so the final boundary took both final sweeps with no sweep of its
successor between them, and a chain of decodes that still needed the two in
turn was cut off. The specification's rule had the same fault, and the
reference model failed the same way. During a flush every ACTIVE boundary
is now swept in each phase of its parity, and no boundary is made final
while a carry-in waits or runs (Window store and control, section Stream
start, flush and BIST, and Verification, section Flush sweeps). The block
period is unchanged, since the fix acts only during a flush.

For blocks built from release 1.2 the syndrome generator ends each stream
with one boundary of a zero block before the flush (integration notes,
section Syndrome generator and frame buffer).

The metal-only ECO
^^^^^^^^^^^^^^^^^^

=============================== ==================================================================
item                            release 1.3
=============================== ==================================================================
spare cells used                cluster c05 (group 0, beside the sweep control): ``spare_c05_or2``
                                (sweep mask, flushing or admission), ``spare_c05_ao22``,
                                ``spare_c05_nand2`` and ``spare_c05_inv`` (the final boundary held
                                while a carry-in waits, runs or has just set the parity)
nets added                      ``eco_sweep_open``, ``eco_final_hold``, ``eco_final_wait``,
                                ``eco_filling_low``
pins moved                      six mask inputs from the admission (``_104646_`` C, ``_104689_``
                                A1, ``_104647_`` C, ``_104685_`` C, ``_104734_`` B2, ``_104682_``
                                A1) and ``_088854_`` B, the designation's not-ready input
nets routed again               14 (4 new, 10 existing), 0 router markers, 0 antenna violations
wire                            486,571 to 486,689 um in the router's total (+118 um)
cells                           171,151, each with its master, place and orientation
changed masks                   M2 59, V1 34, V2 83, M3 62, V3 48, M4 34, V4 25, M5 17, V5 12,
                                M6 7, V6 2, M7 1 polygons; M1 and below unchanged (digest)
equivalence                     equal to the patched RTL; different from release 1.2's netlist
                                register by register (``u_sweep.changed``, ``final_active``,
                                ``final_sweeps``, ``last_rejected``)
new logic, setup at SS          +45.1 ps (1.1 GHz) and +136.1 ps (1.0 GHz) through the OR2,
                                +93.9 / +184.9 ps through the AO22, +131.7 / +222.7 ps through
                                the NAND2 and the inverter (flow timing, run 29)
new logic, hold at FF           +131.3 ps (OR2), +75.3 ps (AO22), +83.0 ps (NAND2), +108.1 ps
                                (inverter)
=============================== ==================================================================

The sweep control's registers and the spare flops are untouched, so the
scan chains and the clock tree are release 1.2's.

Targets against the release run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==================================== ================================= ========================== ========================== =====================
target                               specification                     1.0 GHz grade              1.1 GHz grade              from
==================================== ================================= ========================== ========================== =====================
setup at SS                          at least 0, aim +10 ps at 1.1     +121.1 ps                  +30.1 ps                   sign-off ``slack``
                                     GHz
hold at FF, every mode               at least 6 ps, aim 10 ps          +11.8 ps                   +11.8 ps                   sign-off ``slack``
base layers and placement            release 1.2's                     equal to the digest, 0     same                       ``metal-eco-base``,
                                                                       cells changed                                         sign-off ``frozen``
insertion from ``clk``               at most 350 ps                    323.9 ps                   323.9 ps                   ``make clock-check``
insertion through the shift path     at most 420 ps                    346.5 ps                   346.5 ps                   ``make clock-check``
skew                                 at most 80 ps                     41.0 ps (``clk``), 31.2    same                       ``make clock-check``
                                                                       ps (shift)
SLVT share                           at most 35% of cells              10.2%                      10.2%                      ``make vt-mix``
utilization                          51 to 53%, design's own cells     52.3% (52.7% with spares)  same                       ``make check-outline-final``
spare cells                          about 1%, within about 20 um      114.8 um2, 1.18%, 15.2     same                       ``make spare-check``
                                                                       um, 4 used
chains                               16, within 5%                     647 to 656 flops           same                       ``make scan-shift``
block period, three seeds            at most 2,560 cycles              2,506, 2,485 and 2,560     the same                   sign-off ``bench``
functional IR, busiest window        2.4% per rail                     1.24% VDD, 1.51% VSS       1.30% VDD, 1.59% VSS       sign-off ``ir``
                                                                       at 98.5 mW                 at 104.0 mW
shift IR                             3% per rail                       0.35% VDD, 0.40% VSS       same                       ``make shift-ir``
==================================== ================================= ========================== ========================== =====================

The IR figures are estimates, since they rest on an assumed SRAM power.

SLVT cells
^^^^^^^^^^

Release 1.2 raised the SLVT share from 4.8% to 10.2%, and release 1.3
keeps it, since Vt layers are base layers. The delay cells of hold repair
made none of them. Both releases reach about 10% SLVT at the clock tree
(10.2% and 10.7%). In release 1.1 the setup repair after the tree then
swapped cells back to LVT: it started at -16.8 ps and resized 20,442 cells,
and on the global routes it started at +6.8 ps and resized 5,839 more in a
whole-design sizing pass, 2,458 of them SLVT to LVT. In release 1.2 the
setup repair after the tree started at -1.6 ps and moved slightly towards
SLVT (+67), and on the global routes it found no violation (+18.8 ps) and
resized nothing. The route stage gives 61% of the difference and the stage
after the tree 27%, and placement around the spare cells 10%. The larger
slack at global route probably comes from the delay cells, which cost less
setup than release 1.1's hold buffers (+28.2 against +13.3 ps after hold
repair), but no run changed the hold repair alone to show it. These counts
come from replays of release 1.1's and 1.2's repair steps on their stage
databases.

Rebuilding
^^^^^^^^^^

From a clean checkout of commit ab2e481 with ``build/`` linked to an empty
folder, on 8 threads::

    make signoff THREADS=8
    signoff run signoff/uaru_fec_eco.toml --release -j 8
    signoff run signoff/uaru_fec_eco_1g1.toml --release -j 8

``make signoff`` builds release 1.2's base, holds it to the committed
digest, makes the fix with ``make metal-eco``, checks it and signs it off at
both grades. In run 30 ``make signoff`` took 58.7 minutes with
``SIGNOFF_JOBS=12``, and each release run 21.9 minutes at ``-j 12``, one
after the other. Both gave SIGNOFF PASS under the release bars with
``lock``, ``record`` (35 figures), ``faults`` (29) and ``frozen`` judged.

Known limits
^^^^^^^^^^^^

* The fix's final form came from two reviews that found cases its first
  forms left open (design review S52 and S55). A third review showed no
  fault. No committed assertion checks that the final boundary's successor
  is swept between its final sweeps.
* At a flush the end records' rejected counts grow with the number of
  phases (S56). A cap admission in a phase that sweeps the oldest boundary
  can still give it two final sweeps in a row (S57), as in release 1.2.
* The ECO's new M5 to M6 vias add markers of V5.M6.AUX.2, a stock rule
  that the deck does not judge.
* The limits of release 1.2 below still hold, except those that this
  section closes: ``threshold_flush`` passes at every seed from 1 to 201,
  the base check holds a committed digest (S49), and the ECO runs the
  sign-off bench in ``gatesim``.

Release 1.2
-----------

Release 1.2 adds spare cells to the base layers and a metal-only ECO flow.
The RTL is still the one frozen at commit 906c20b, the outline is unchanged,
and one database is signed off at 1.0 and 1.1 GHz as in release 1.1. The
release commit is 3862de9. Its release run is run 28
(``runs/28_release_1g2.rst``), and the figures below are run 26's, whose
database run 28 rebuilt (``runs/26_spare_cells.rst``).

What changed
^^^^^^^^^^^^

* Spare cells. 59 clusters (31 logic, 28 small), 1,046 cells and
  114.8 um2, are placed and fixed before global placement by
  ``flow/spare_cells.tcl``: a 3 x 9 grid over the central band, four more
  around the crossbar, and two clusters in each macro channel and each gap
  beside a pair. Every spare input is tied, every output is open, and each
  cluster's spare flop is stitched into a chain of the shift group around
  it. The floorplan chapter, section "Spare cells", gives the mix and the
  places.
* Utilization counts the design's own cells, as before. The floorplan check
  prints the spares and the utilization with them beside it.
* Hold repair. The hold cells had reached 3% of the cell area, and with the
  spare flops the final utilization came to 53.0%, on its ceiling. Hold
  repair may now use the LVT delay cells, which it frees only for its own
  step, so that no other buffer becomes one. Utilization fell to 52.3% and
  the flow's setup slack rose by 12 ps. SLVT rose from 4.8% to 10.2% of the
  cells, and leakage by 2.4%.
* Metal-only ECO. ``make metal-eco ECO=eco/NAME`` changes connections on the
  routed release database, routes only what changed and writes the GDS,
  netlist, SPEF and timing at both grades. Its base check, its equivalence
  with the changed RTL and its difference from the unchanged RTL are each
  seen to fail on bad inputs. ``signoff/uaru_fec_eco.toml`` and
  ``uaru_fec_eco_1g1.toml`` sign a fix off, with a ``[frozen]`` table that
  keeps the base layers and every cell's place. The trial fix of run 27 is
  not released.
* Sign-off and checks. The spare check (``make spare-check``) and its
  planted database are a fault of both configurations, and the spare report
  is a committed view that the sign-off holds equal to the rebuilt one.
* Review. The plan was reviewed before the first full layout (design
  review S42 to S51).

Targets against the release run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==================================== ================================= ========================== ========================== =====================
target                               specification                     1.0 GHz grade              1.1 GHz grade              from
==================================== ================================= ========================== ========================== =====================
setup at SS                          at least 0, aim +10 ps at 1.1     +121.1 ps                  +30.1 ps                   sign-off ``slack``
                                     GHz
hold at FF, every mode               at least 6 ps, aim 10 ps          +11.8 ps                   +11.8 ps                   sign-off ``slack``
insertion from ``clk``               at most 350 ps                    323.9 ps                   323.9 ps                   ``make clock-check``
insertion through the shift path     at most 420 ps                    346.5 ps                   346.5 ps                   ``make clock-check``
skew                                 at most 80 ps                     41.0 ps (``clk``), 31.2    same                       ``make clock-check``
                                                                       ps (shift)
SLVT share                           at most 35% of cells              10.2%                      10.2%                      ``make vt-mix``
utilization                          51 to 53%, design's own cells     52.3% (52.7% with spares)  same                       ``make check-outline-final``
spare cells                          about 1%, within about 20 um      114.8 um2, 1.18%, 15.2 um  same                       ``make spare-check``
chains                               16, within 5%                     647 to 656 flops           same                       ``make check-floorplan``
block period, three seeds            at most 2,560 cycles              2,506, 2,485 and 2,560     the same                   sign-off ``bench``
functional IR, busiest window        2.4% per rail                     1.24% VDD, 1.51% VSS       1.30% VDD, 1.59% VSS       sign-off ``ir``
                                                                       at 98.5 mW                 at 104.0 mW
                                                                       at 98.5 mW                 at 104.0 mW
shift IR                             3% per rail                       0.35% VDD, 0.40% VSS       same                       ``make shift-ir``
==================================== ================================= ========================== ========================== =====================

Rebuilding
^^^^^^^^^^

From a clean checkout of commit 3862de9 with ``build/`` linked to an empty
folder, on 8 threads::

    make signoff THREADS=8
    signoff run signoff/uaru_fec.toml --release -j 8
    signoff run signoff/uaru_fec_1g1.toml --release -j 8

In run 28 ``make signoff`` took 71.7 minutes and each release run 38
minutes on 7 threads, the two side by side. Both gave SIGNOFF PASS under the
release bars with ``lock``, ``record`` (35 figures) and ``faults`` (27)
judged.

Known limits
^^^^^^^^^^^^

* ``threshold_flush`` fails at generator seeds 3 and 5 (verification
  document, section Generator seeds). Sign-off runs seed 1.
* The base check has no committed digest of the released masks (design
  review S49).
* The trial ECO of run 27 was checked by equivalence and sign-off only, not
  simulated, and 7 of the 13 DRC windows that hold its changed shapes were
  not drawn.
* The limits of release 1.1 below still hold, except the figures that this
  section gives anew.

Release 1.1
-----------

Release 1.1 adds a 1.1 GHz speed grade. The RTL is still the one frozen at
commit 906c20b and the outline is unchanged. The layout is now closed at a
``clk`` period of 909 ps, and the same database is signed off twice: by
``signoff/uaru_fec.toml`` at 1.0 GHz and by ``signoff/uaru_fec_1g1.toml`` at
1.1 GHz. The release commit is bd376a1. Its release run is run 25
(``runs/25_release_1g1.rst``), and the figures below are run 24's, whose
layout run 25 rebuilt (``runs/24_grade_1g1.rst``).

What changed
^^^^^^^^^^^^

Only the constraints, the flow's settings and the sign-off changed. The
worst paths at 909 ps were read at placement and after the tree before any
change (run 24), and the flow's own repair met them with +16.9 ps after the
tree, so no floorplan, Vt or clock tree change was needed.

* Constraints. The ``clk`` period of func, shift and capture mode comes from
  ``CLK_PERIOD_PS`` (1000 or 909 ps), which each sign-off configuration sets
  as a variable of its modes and the build exports, and the reset bound
  follows it. The macro's setup check now gets the same 10% late derate as
  its cell delay (design review S36), which costs its paths about 5 ps.
* Flow. Synthesis and every stage close at 909 ps. Hold is repaired with
  8 ps of margin behind the tree and 10 ps on global routes and in the ECO
  round, and setup with 10 ps in the ECO round, so that the sign-off's hold
  at FF came out at +12.0 ps against +6.4 ps in release 1.0 (S38).
* Vt. No Vt was forced. The repair steps chose SLVT where paths needed it,
  and the share rose from 4.3% to 4.8% of the cells.
* Clock tree. The tree scripts are unchanged. Insertion from ``clk`` fell
  from 336.0 to 311.2 ps with the new placement, and no useful skew is used
  (S35).
* RTL. None.
* Sign-off. The settings that both grades share are in
  ``signoff/uaru_fec_common.toml``. The 1.1 GHz configuration uses a design
  description with the grade's period (``design_1g1.json``, written from
  ``design.json`` by ``make grade-design``), so that its testbench runs at
  909 ps and its IR workload comes from that run. The workload cases of seeds
  22 and 24 are bench entries of both, and ``make signoff`` runs both.
* Hand-off. The constraints are written for both grades from the one
  database.

Targets against the release run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Figures come from run 24's sign-off of each configuration and the project's
own checks on the same database.

==================================== ================================= ========================== ========================== =====================
target                               specification                     1.0 GHz grade              1.1 GHz grade              from
==================================== ================================= ========================== ========================== =====================
setup at SS, 5% OCV, 30 ps           at least 0, aim +10 ps at 1.1     +120.4 ps                  +29.4 ps                   sign-off ``slack``
uncertainty                          GHz
hold at FF, 8 ps uncertainty         at least 6 ps, aim 10 ps          +12.0 ps, every mode       +12.0 ps, every mode       sign-off ``slack``
shift and capture                    close at both corners             pass                       pass                       sign-off ``slack``
insertion from ``clk``               at most 350 ps                    311.2 ps                   311.2 ps                   ``make clock-check``
insertion through the shift path     at most 420 ps                    331.3 ps                   331.3 ps                   ``make clock-check``
skew                                 at most 80 ps                     32.9 ps (``clk``), 29.2    same                       ``make clock-check``
                                                                       ps (shift)
SLVT share                           at most 35% of cells              4.8%                       4.8%                       ``make vt-mix``
die and utilization                  232.092 x 154.710 um, 51 to 53%   35,907.0 um2, 52.9%        same                       ``goals``,
                                                                                                                             ``make check-outline-final``
block period, three seeds            at most 2,560 cycles              2,506, 2,485 and 2,560     the same                   sign-off ``bench``,
                                                                       (worst single 2,770)                                  ``goals``
functional IR, busiest window        2.4% per rail                     1.25% VDD, 1.53% VSS       1.31% VDD, 1.61% VSS       sign-off ``ir``
                                                                       at 98.3 mW                 at 103.7 mW
shift IR                             3% per rail                       0.34% VDD, 0.42% VSS       same                       ``make shift-ir``
mutants, coverage                    within the bars                   28 of 30, 19 of 20; 100%   the same                   sign-off
==================================== ================================= ========================== ========================== =====================

The block period is counted in cycles and does not depend on the grade. The
case of seed 24 sits exactly on the limit of 2,560 cycles, so that goal has
no margin (design review S41).

Power and leakage
^^^^^^^^^^^^^^^^^

Power is the sign-off's, at TT, in the workload's busiest window of the
bench run at each grade's period, with the assumed 3.5 mW per macro.

=============================== ============== ============== ==============
figure                          release 1.0    1.1, at 1.0    1.1, at 1.1
                                (run 23)       GHz (run 24)   GHz (run 24)
=============================== ============== ============== ==============
total power                     98.3 mW        98.3 mW        103.7 mW
macros, with the assumed power  76.0 mW        76.0 mW        79.2 mW
clock network                   5.5 mW         5.3 mW         5.8 mW
leakage, TT                     1.681 mW       1.685 mW       1.685 mW
SLVT share                      4.3%           4.8%           4.8%
=============================== ============== ============== ==============

The SLVT cells that the faster grade needed cost 0.2% more leakage.

The locked 3.5 mW per macro is the requirement's figure for an access every
1.0 GHz cycle. With an access every 909 ps cycle a macro would take about
3.85 mW, 4.2 mW more for the twelve. Static drop is linear in current, so
scaling the 1.1 GHz drop by the total power (107.9 against 103.7 mW) gives
1.36% on VDD and 1.67% on VSS. The worst drop lies next to a macro, whose
own share rises by up to 10%, so 1.44% and 1.77% bound it. Both are
estimates, and both are under 2.4%.

Hand-off views
^^^^^^^^^^^^^^

The views come from the database with stage key ``49705f7a8597``: run 24's
layout, rebuilt at commit 58b3d58 after a change to the floorplan's
cell-area guard, with the same DEF, netlist and SPEF byte for byte and the
same GDS shapes. Each view names run 24, commit 58b3d58 and that key.

=============== ============================================================= =========
view            file in ``build/handoff``                                     committed
=============== ============================================================= =========
layout          ``uaru_fec.gds``                                              no
abstract        ``uaru_fec.lef``, pin map ``uaru_fec_pins.txt``               LEF
timing models   ``uaru_fec_{func,shift}_{ss,ff}.lib``                         yes
netlist         ``uaru_fec.v``, with the scan chains                          no
parasitics      ``uaru_fec_{SS,TT,FF}.spef``                                  no
constraints     ``uaru_fec_{func,shift,capture}_1g0.sdc`` (1.0 GHz) and       yes
                ``_1g1.sdc`` (1.1 GHz)
scan            ``uaru_fec_chains.txt``, ``uaru_fec_groups.txt``              no
IR maps         ``doc/ir_*.png``, func at 1.1 GHz and shift                   yes
=============== ============================================================= =========

The timing models, the chain views and the model checks use the 1.1 GHz
constraints. Their arcs do not depend on the period.

Closed and open
^^^^^^^^^^^^^^^

Closed in release 1.1: every target of the grade, with the aims of +10 ps
of setup at 1.1 GHz and 10 ps of hold at FF met; both configurations under
the release bars on one database; the workload cases of seeds 22 and 24 as
sign-off bench entries.

The weaknesses listed for release 1.0 below still hold, except that hold
now has 12.0 ps in hand and the two further workload cases are sign-off
runs. Also open:

* DRC windows. 40 draws on the release layout checked 310 of the 384
  windows. The other 74 were reached by no draw and no probed seed. 36 lie
  wholly over an SRAM, whose GDS cell is empty, 20 partly over one and 18 on
  the die's edges. Run record 25 lists each by place.
* The ingest inputs are the tightest ports at 1.1 GHz, with +34.4 ps at SS
  in the flow's own timing of the ECO database.
* The 3.85 mW per macro figures are estimates scaled from the sign-off's
  drop. No sign-off ran with that macro power.

Rebuilding from a clean checkout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The times are run 25's, on this machine's 15 cores, with DRC draws beside.

================================================ ========================================================== ============
step                                             command                                                    run 25
================================================ ========================================================== ============
clone the release commit beside the project      ``git clone REPOSITORY rel && cd rel && git checkout
                                                 bd376a1``
link the build folder                            ``ln -s /var/cache/NAME build`` (an empty folder)
synthesis to detailed placement                  ``make place THREADS=8``                                   44 s
clock tree to the GDS                            ``make backend THREADS=8``                                 4.4 min
hand-off views                                   ``make handoff-views THREADS=8``                           2.6 min
both sign-offs and the own checks                (in ``make signoff``)                                      64.2 min
all of the above                                 ``make signoff THREADS=8``                                 71.9 min
release bars, 1.0 GHz                            ``signoff run signoff/uaru_fec.toml --release -j 8``       30.7 min
release bars, 1.1 GHz                            ``signoff run signoff/uaru_fec_1g1.toml --release -j 8``   32.1 min
================================================ ========================================================== ============

The clone must stand beside the folder that holds the locked limits, or the
sign-off's lock check has nothing to compare. ``make signoff`` needed
16.9 GB at most.

Release 1.0
-----------


Release 1.0 is the RTL frozen at commit 906c20b (with the memory BIST on
group clock 3, commit 6bef73d), its layout closed at 1.0 GHz, the hand-off
views and these notes. Its release commit is ed67a86. A clean checkout of
that commit rebuilt every view and every figure below with ``make signoff``
and the sign-off's release bars in run 23. Earlier notes called the commit
tagged ``release-1.0``, but no tag was kept in the repository, so the
release is named by its commit alone. To rebuild it::

    git clone REPOSITORY uaru-1.0 && cd uaru-1.0 && git checkout ed67a86
    ln -s /var/cache/EMPTY_FOLDER build
    make signoff THREADS=8
    signoff run signoff/uaru_fec.toml --release -j 8

The release run
^^^^^^^^^^^^^^^

Run 23 is the release run (``runs/23_release.rst``). In the project's own
checkout at the release commit, with every untracked file removed (``git
clean -xdf``, the locked limits being committed) and ``build/`` linked to a
new empty folder under ``/var/cache``, it ran:

1. ``make signoff THREADS=8``: every stage from synthesis to the GDS, the
   hand-off views, the whole sign-off (``signoff run
   signoff/uaru_fec.toml``, without ``--record``, so that its ``record``
   check compares the run's figures with the committed
   ``runs/signoff.csv``), and the project's own checks;
2. ``signoff run signoff/uaru_fec.toml --release -j 8``: the same checks
   with the release bars, under which nothing may be open, and with every
   planted fault of the configuration.

The first step's sign-off gave SIGNOFF PASS with 31 checks passed, the
release run gave SIGNOFF PASS with 31 checks passed, and every one of the
project's own checks passed. In the release run ``lock`` (the locked limits
equal the project's copies), ``record`` (35 figures within 2% of
``runs/signoff.csv``) and ``faults`` (26 planted faults) were judged, and
three checks were not applicable, with the sign-off's reasons: ``frozen``
(the configuration freezes nothing; the RTL freeze is the project's, at
commit 906c20b), ``antenna`` (the kit has no antenna rules) and ``levels``
(the block holds no hardened block). Nothing is open: ``signoff/pending``
is empty, and there is no ``tb/pending``.

Targets against the release run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every figure in this table is run 23's, from the sign-off's report or the
project's own check named beside it.

==================================== ================================= ===================================== ===========================
target                               specification                     run 23                                from
==================================== ================================= ===================================== ===========================
clock                                1.0 GHz at SS, 5% OCV, 30 ps      setup +34.6 ps (func and capture)     sign-off ``slack``
                                     setup uncertainty
hold                                 at FF too, 8 ps uncertainty       +6.4 ps at FF, every mode             sign-off ``slack``
modes                                func, shift, capture, both        54 of 54 slack items                  sign-off ``slack``, ``sdc``,
                                     corners                                                                 ``constrained``
insertion from ``clk``               at most 350 ps                    336.0 ps                              ``make clock-check``
insertion through the shift path     at most 420 ps                    338.3 ps                              ``make clock-check``
skew                                 at most 80 ps                     34.1 ps (``clk``), 32.4 ps (shift)    ``make clock-check``
outline                              3:2, fixed at the freeze          232.092 x 154.710 um, 35,907.0 um2,   sign-off ``placement``,
                                                                       52.3% utilization                     ``goals``
layers                               signals M1 to M7, power M8, M9    met                                   sign-off ``routing``,
                                                                                                             ``make check-floorplan``
Vt mix                               SLVT at most 35% of cells         4.3%                                  ``make vt-mix``
scan                                 16 chains, four per group         642 to 654 flops                      ``make scan-shift``
unknown control outputs after reset  none                              none                                  ``make x-check``
IR, shift                            3% per rail                       0.41% VDD, 0.40% VSS                  ``make shift-ir``
IR, functional                       2.4% at the busiest window        1.24% VDD, 1.51% VSS at 98.3 mW       sign-off ``ir``
block period                         2,560 cycles at the threshold     2,506 mean, 2,287 to 2,725            sign-off ``bench``,
                                     workload                                                                ``goals``
ingest stall                         (for the syndrome generator)      2,491 cycles                          sign-off ``bench``
cells                                about 50,000                      58,158 synthesized, 66,450 placed     sign-off ``size``,
                                                                                                             ``placement``
function                             bench, coverage, mutants,         16 bench items; 100% lines and        sign-off ``bench``,
                                     netlists                          branches; mutants 28 of 30 and 19 of  ``coverage``, ``mutants``,
                                                                       20; gate-level 24 of 24               ``gatesim``
equivalence, DRC, LVS, views         pass                              pass                                  sign-off ``equiv``,
                                                                                                             ``rtl``, ``drc``, ``lvs``,
                                                                                                             ``rebuilt``
==================================== ================================= ===================================== ===========================

The decoding threshold is the reference model's, not a sign-off figure:
0.0045000 in the order as built (run 22), against the record without limit
of 0.00440. The release run did not remake it.

IR figures are estimates: the SRAM has no power view beyond its Liberty, and
the sign-off adds the assumed 3.5 mW per macro accessed every cycle (0.7 mW
in shift, see "Static IR drop").

Planted faults
^^^^^^^^^^^^^^

The project plants its own faults in the inputs of its own checks, and the
sign-off's ``faults`` check now runs each of them: it plants the fault in a
copy of the project and its build (``make fault-plant-NAME``), and requires
the check to fail with the message named in the configuration while it
passes on a clean copy. 26 faults are listed, 10 run in every sign-off and
16 only in a release run, since they run the flow, a simulation or a layout
session:

======================= ====================================================== ==============================
check                   faults                                                 command
======================= ====================================================== ==============================
outline and bumps       outline stale against the netlist; twice the cells     ``scripts/size_outline.py``,
                        in the fixed outline; a bump source off its strap;     ``make check-outline-final``
                        final utilization outside its band
floorplan and scan      pins off their side; cells in a macro keep-out;        ``scripts/check_floorplan.py``
targets                 breaks in the chains; a clock-control flop in a
                        chain; signal layers above M7
clock                   eight buffers on the ``clk`` trunk; an LVT root        ``make clock-check``
                        buffer
scan and netlist        two chains crossed; a flop on the next group's         ``make scan-shift``,
checks                  clock; the reset of ``bist_done`` cut; LVT cells       ``make x-check``,
                        turned SLVT until 40% are                              ``make vt-mix``
shift IR                VDD's M7 to M8 vias cut outside the west 50 um; a      ``make shift-ir``
                        supply setting the check does not follow
hand-off views          a model arc 20 ps late; the SS model as the FF one;    ``make handoff-check``
                        an ingest budget changed in the func view
the flow's stops        a constraint that matches nothing; the port budgets    ``make flow-recheck``
                        removed after synthesis; overlapping macros; a cut
                        supply pin; the reset synchronizer split over two
                        clocks, under its own names and renamed
======================= ====================================================== ==============================

Three planted cases stay with the project's own tests, with the reason in
the configuration: the IR maps' lowered pin (``make ir-maps``), whose
voltages come from the sign-off's own folder, which a sign-off run empties
first; the chain views' swapped flops and moved group (``make
handoff-test``), since make does not remake those views from a changed chain
file; and the Vt check's unreadable netlist and the third chain fault
(``make scan-checks-test``), which add nothing to the ones above.

Hand-off views
^^^^^^^^^^^^^^

The views come from the ECO database with stage key ``787007591540``, which
run 22 built first at commit bfe81e0 and run 23 built again from an empty
folder, byte for byte the same (the sign-off's ``rebuilt`` check holds the
committed views equal to the ones just built). Each view names run 22 and
commit bfe81e0 in its first lines, as ``handoff/source.txt`` records for
that key. How to use them is in the integration notes.

=============== ================================================ =========================== =========
view            file in ``build/handoff``                        made by                     committed
=============== ================================================ =========================== =========
layout          ``uaru_fec.gds``                                 the GDS merge               no
abstract        ``uaru_fec.lef``, pin map ``uaru_fec_pins.txt``  ``flow/handoff_lef.tcl``    LEF
timing models   ``uaru_fec_{func,shift}_{ss,ff}.lib``            ``flow/handoff_model.tcl``, yes
                                                                 one corner a session
netlist         ``uaru_fec.v``                                   the ECO round               no
parasitics      ``uaru_fec_{SS,TT,FF}.spef``                     the ECO round's extraction  no
constraints     ``uaru_fec_{func,shift,capture}.sdc``            ``flow/handoff_sdc.tcl``    yes
scan            ``uaru_fec_chains.txt``, ``uaru_fec_groups.txt`` ``scripts/handoff``         no
IR maps         ``doc/ir_*.png``                                 ``make ir-maps``            yes
=============== ================================================ =========================== =========

``build/handoff/MANIFEST`` holds the checksum of each view.

Closed and open
^^^^^^^^^^^^^^^

Closed in release 1.0: every limit of the specification that the sign-off
judges, in every mode at both corners; the block period at the threshold
workload (2,506 cycles against 2,560); the decoding threshold with the record
spill; the fixed outline; the project's own checks and their planted
faults; the hand-off views and their checks; CI from a clean checkout.

Nothing is open in the sign-off. The following misses and weaknesses stay
listed:

* The aim of 2,432 cycles (5% in hand) is missed. The workload case runs at
  2,506 cycles on average, and the cases of seeds 22 and 24, run outside the
  sign-off in Verilator, at 2,485 and 2,560, the last one the limit itself.
  The worst single period is 2,725 cycles, and the syndrome generator must
  absorb a stall of 2,491 cycles on ``ing_ready`` (2,513 and 2,533 for seeds
  22 and 24).
* Hold at FF has 6.4 ps in hand, just above the 4 to 6 ps that flat timing
  at the top takes from a block. Insertion from ``clk`` is 336.0 ps, 14 ps
  under its limit.
* Three mutants survive within the bars of the mutants check: the sweep
  control's ``grant_bank`` stuck at 1, which changes only the schedule, and
  two in the locator (unit 2's ``set_size`` bit 0 stuck at 1, unit 3's term
  of entry 2 inverted) that need inputs the bench cannot make
  ("Verification plan", section "Mutants").
* Every bench run uses seed 1; the two further workload cases are separate
  Verilator runs.
* At a flush at the threshold rate the reference model leaves errors in 5 of
  49 streams in the order as built, and its cycle model runs no phases during
  an ingest or a carry-in.
* The hand-off arc check failed on a trial database in run 21 on one
  ``ing_valid`` arc, where the model writer's figure was 2.7 to 4.3 ps above
  static timing of the same path. Its cause inside the model writer was not
  found; on the release database every arc agrees within 1.5 ps.
* The SPEF views are the flow's extraction, about 10% heavier on the wires
  than the sign-off's own (88.9 against 80.9 pF).

What the sign-off's layout checks leave out, as its notes in run 23 say:

* The SRAM ``fakeram_256x64`` has no layout. It is an empty cell in the
  GDS, a black box in DRC and LVS, and taken as its LEF pins.
* The kit has no LVS deck: the sign-off traces the GDS's metal and vias to
  every cell pin and supply, and extracts no device.
* The kit has no antenna rules, so the ``antenna`` check is not applicable.
* DRC runs the flow's KLayout deck on a sample of the die, 77 of its 384
  windows of 10 um in a run. Four more draws on the release database (seeds
  2 to 5, run 23) passed too, and the five together checked 196 of the 384
  windows; the rest of the die was not checked. Markers in 13 rules that the
  kit's stock blocks break too (110,733 in the release run) are counted and
  not judged.
* Nets with a non-default rule (the clock trunks) are held to the LEF's
  spacing, not to the wider spacing of their rule.
* IR is static with ideal supplies at the bump points; power activity comes
  from a run without cell delays, so glitch power is left out.

The SRAM's typical-only view: the macro has one Liberty view, which the
sign-off uses at every corner. The constraints give it twice the cells' OCV
derate (10%) on both corners, so paths into and out of the macros are
estimates. Its power is its Liberty's plus the assumed 3.5 mW per macro
accessed every cycle, which is 76.0 mW of the workload's 98.3 mW, so the
functional IR figures rest mostly on that assumption.

Rebuilding from a clean checkout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``build/`` may be a link to a cache folder; every stage is redone when its
inputs' content changes. The stage keys hold the thread count, so the
release figures come from ``THREADS=8``, and the sign-off's fault check,
which runs ``make`` in copies of the build, expects a build made at that
count. The times are run 23's, on this machine's 15 cores.

================================================ ===================================================== ============
step                                             command                                               run 23
================================================ ===================================================== ============
link the build folder                            ``ln -s /var/cache/NAME build`` (an empty folder)
synthesis to detailed placement                  ``make place THREADS=8``                              45 s
clock tree to the GDS                            ``make backend THREADS=8``                            3.8 min
hand-off views                                   ``make handoff-views THREADS=8``                      1.8 min
the whole sign-off                               (in ``make signoff``), ``-j 8``                       32.9 min
the project's own checks                         (in ``make signoff``)                                 6.3 min
all of the above                                 ``make signoff THREADS=8``                            45.5 min
the release bars                                 ``signoff run signoff/uaru_fec.toml --release -j 8``  34.9 min
the test command                                 ``bash .ci/run``, 8 threads                           14.9 min
================================================ ===================================================== ============

The machine has 15 cores and 48 GB; ``make signoff`` needed 16.4 GB at
most. A CI run and two extra DRC draws shared the machine during parts of
run 23, so these times are upper bounds. ``runs/23_release.rst`` splits
them by stage.

The test command that CI runs is ``bash .ci/run`` (``make ci``); the README
says what it covers.
