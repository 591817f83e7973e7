32: Epoch rule 5 and the carry-in's wait, release 2.0's layout
==============================================================

Run 31 found release 1.3's block period above the specification's limit on
14 of 100 unfiltered workload draws, and traced every cycle of an epoch to
one chain: the source's sweep, the carry-in, the rest of the phase running
at its end, the target's phase and the source's sweep after it. This run
changed the schedule at that chain, folded release 1.3's flush fix into the
RTL of record, and laid the design out again as a drop-in for release 1.3.

Attempts
--------

Each attempt ran the 100 draws of run 31 (seeds 1001 to 1100) on a copy of
the RTL with ``make sample``. The first moved the admission into the last
owed phase, so that the ingest overlapped it. On the workload case it gave
2,515.7 cycles against 2,506.0, because the ingest was never on the chain
(the carry-in waits for the source's sweep, which ends after the ingest) and
the earlier admission made the retire walk of the oldest boundary the bound:
each admission came four cycles after an end record. It was dropped.

The account then pointed at two parts of the chain. The carry-in lost about
25 reads an epoch to the write of an RMW on a source bank, each dropping the
reads behind it, and the target's phase swept two other boundaries while the
source's phase after it left two units idle.

==================================== ======== ======== ========== ======== ===========
RTL                                  mean     median   90th pct.  worst    above 2,560
==================================== ======== ======== ========== ======== ===========
release 1.3 (run 31)                 2,517.5  2,517.9  2,566.4    2,612.3  14
carry-in read waits a reserved port  2,452.8  2,447.2  2,523.4    2,581.5  4
epoch rule 5                         2,483.0  2,481.9  2,518.9    2,562.7  2
both                                 2,416.0  2,412.0  2,464.4    2,506.8  0
both, with the review's fixes        2,416.0  2,412.0  2,464.4    2,506.8  0
==================================== ======== ======== ========== ======== ===========

The RTL decoded all 100 draws in every row, with no cut sweep. The bar of
2,560 cycles is met by every draw. The aim of 2,432 for the worst draw is
missed by 75 cycles. The account of the final RTL on the three slowest
draws (1073, 1093 and 1064) gives the source's sweep 425, the carry-in 660,
the tail 217 to 256, the target's phase 586 to 605 and the source's phase
580 cycles. The tail grew from about 150 because the shorter carry-in now
ends earlier in the phase that runs during it, and the target's and source's
phases are held by crossing updates, which a bank drains at one every two
cycles. The units never bound the epoch, so LOCATORS stays at 4.

The reference model with rule 5 and two phases of the others during each
carry-in leaves every decode of release 1.3's order unchanged on the
workload case and on the 100 draws, corrects all 100 (release 1.3's order
in the model's default steps: 96), and keeps the threshold at 0.0044863.

Held-out sample
---------------

The second sample, seeds 2001 to 2100 built the same way, was generated and
run only after the RTL of commit 227ece1 was final, once on release 1.3's
RTL and once on that RTL (``make sample-heldout``). No schedule was tried on
it. The RTL decoded all 100 draws both times.

==================== ======== ======== ========== ======== ===========
held-out sample      mean     median   90th pct.  worst    above 2,560
==================== ======== ======== ========== ======== ===========
release 1.3          2,519.4  2,518.4  2,562.9    2,610.0  13
release 2.0          2,411.9  2,412.1  2,458.1    2,509.5  0
==================== ======== ======== ========== ======== ===========

The model leaves errors in 8 of these draws under release 1.3's order in
its default steps and in none under release 2.0's. The tables of both
samples are in ``runs/sample/``, written by ``scripts/sample_table.py``.
Commit 2573bc5 later added assertions to the RTL, which change no run.

Review
------

A fresh review of the plan and of the first RTL (design review S58 to S65)
found four serious faults: the join mask read a neighbour's bit before it
was formed (S58), a left-out boundary that could not join (S59), a joined
or running phase counted as a final sweep at a cap admission (S60, S57's
case) or at a flush (S61). Each has its fix in the RTL and, but for S61, a
run in ``make review-runs`` that fails without it. The fixes change no
figure of the sample.

Layout
------

The floorplan reads release 1.3's die, rows, tracks and pins from
``flow/die_1g3.def``, and the new leakage recovery stage returns SLVT cells
with slack to LVT after routing. Database key 0e9bc4dbfb31, built at commit
da0511b with THREADS=8.

=================================== =========== ==========
figure (flow's own reports)         before      after
                                    recovery    recovery
=================================== =========== ==========
SLVT cells                          4,952       2,060
SLVT share                          7.31%       3.04%
leakage at SS, mW                   2.631       2.474
leakage of the cells at SS, mW      1.084       0.927
setup at SS, func, 909 ps           +23.2 ps    +15.0 ps
=================================== =========== ==========

After the ECO round setup at SS is +15.0 ps at 909 ps and hold at FF
+11.8 ps, with no router violation. The netlist has 58,951 cells at the
first synthesis.

Seeds, coverage and mutants
---------------------------

The twelve sign-off entries passed at generator seeds 1 to 201 (2,412 runs
in Verilator, commit da0511b). Lines and branches are covered to 100% in the
sign-off's coverage check. The mutant check met both bars with three
survivors. One of them (26) is in the new target-phase mask: it inverts a
bit of the target's slot in the compare, and changes nothing that a run can
see, because the target's other term, a neighbour due in the next phase,
always holds it, the source being that neighbour. An assertion added for
the rule (the target's phase sweeps the target) did not catch it either,
so it stays listed.

What went wrong
---------------

A ``make layout-picture`` without ``THREADS=8`` ran the back end again at
the default of 4 threads, whose stage keys differ, while the first sign-off
run of this layout was reading it. That run was stopped, the back end was
built again at 8 threads, and its DEF matched the first 8-thread build byte
for byte (sha256 667305e7...). The Makefile's default is now 8 threads.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_RECORD=1`` in the project's
checkout on the database with key 352a209a6e9b (commit 2573bc5):

======================== ========================= =========================
figure                   1.0 GHz                   1.1 GHz
======================== ========================= =========================
verdict                  SIGNOFF PASS, 31 checks   SIGNOFF PASS, 31 checks
setup at SS              +110.3 ps                 +19.3 ps
hold at FF               +11.7 ps                  +11.7 ps
power, busiest window    99.6 mW                   105.2 mW
IR, VDD / VSS            1.26% / 1.52%             1.33% / 1.60%
leakage at TT            1.668 mW                  1.668 mW
======================== ========================= =========================

The own checks passed but the hand-off arc check, which failed on 3 of 46
func SS arcs by 1.73 to 1.75 ps against its 1.5 ps::

   FAIL setup ing_valid rise    model  89.30  block  87.56  +1.74 ps  clk at u_ingest.epoch_cap[5]$_SDFFE_PP0P_/D
   FAIL setup ing_data[0] fall  model 111.82  block 110.07  +1.75 ps  clk at u_ingest.epoch_cap[5]$_SDFFE_PP0P_/D
   FAIL setup ing_last rise     model  96.59  block  94.86  +1.73 ps  clk at u_ingest.epoch_cap[5]$_SDFFE_PP0P_/D

The model is the pessimistic side. It stands in ``signoff/pending`` as
``handoff_arcs``. Clock insertion is 309.9 ps from ``clk`` and 329.3 ps
through the shift divider, skew 30.5 and 27.5 ps, chains 647 to 658 flops,
SLVT 3.0%, utilization 52.5%, shift IR 0.35% and 0.46%. A first sign-off of
this RTL's layout (key 0e9bc4dbfb31) failed ``electrical`` on one pin,
``rebuffer48/A`` at 321.7 ps against 320 ps on the scan enable tree, which
the flow's timing never saw under its case analysis. The ECO round now
repairs that tree with ``scan_en`` free. The release run has not run.

