29: The flush fix as a metal-only ECO of release 1.2
====================================================

Release 1.2 failed the testbench run ``threshold_flush`` at generator seeds
3 and 5. This run traced the failure, fixed the flush rule in the
specification, the reference model and the RTL, and made the RTL fix on
release 1.2's routed database from spare cells and metal alone. Its
database (stage key ``395898edfd24``, built at commit 4663a2a) is the one
that release 1.3 signs off, and the sign-off of both grades recorded its
figures.

Trace
-----

The sweep of every sign-off entry at seeds 2 to 201 on release 1.2 failed
42 of 2,400 runs, all in ``threshold_flush`` (verification document,
section Generator seeds). A probe bound into the sweep control printed the
phases and the decodes of the chain's components at seed 3. In the epoch of
boundary 010B, row A (component 4 of 010A) saw five errors, because two wrong
three-error decodes of 0109 had flipped column 4 of block 0109. At the
flush, 0109's final sweeps undid them, 010A's first final sweep decoded A,
its second came with no sweep of 010B between them, and 010B's decode of
a1 reached row B only after 010A had left for retire::

   27104 DEC slot 4 comp 4 reject                          A sees five errors
   28745 C516 slot 3 comp 75 n=2 pos=516,616               0109's final sweep undoes 516
   29038 DEC slot 4 comp 4 commit n=3 pos=643,677,740      A, 010A's first final sweep
   29313 PSTART par=0 mask=010000 / PEND skipped=010000    010A's second final sweep
   29447 DEC slot 5 comp 228 commit n=3 pos=273,523,935    a1 fixes (B, 228) too late

The reference model, run on the same errors with two phases of the others
during each carry-in, swept in the same order and left the same blocks. The
specification's flush rule was the cause (verification document, section
Flush sweeps).

The fix
-------

During a flush every ACTIVE slot is swept in each phase of its parity. Two
reviews of the fix found two more ways in which the final boundary took
both final sweeps without its successor (design review S52 and S55), so the
flush also makes no boundary final while a carry-in waits or runs, or
before the phase that the carry-in's end sets has started. The RTL change is
``eco/flush_sweep/rtl.patch``, 11 changed lines in ``rtl/uaru_sweep.sv``.
A third review found no fault.

========================= ===================================================== ==================
part                      RTL                                                   ECO cells
========================= ===================================================== ==================
sweep at a flush          ``| flushing`` in each slot's sweep condition         c05 OR2
wait for the carry-in     ``& ~|is_filling`` in the flush's designation         c05 AO22
wait for the parity       ``& ~parity_override`` in the same term               c05 NAND2, INV
========================= ===================================================== ==================

The nets were found by tracing the release netlist. ``admit_now``
(``_052884_``, buffered as ``net2121``) reaches each slot's mask through
one OR input, and ``admit_now | flushing`` takes its place there, since a
flush and an admission never meet. The designation is the AOI21
``_088854_``. The first form of the second part put an OR2 of cluster c06
on its flushing input, which lost 22 ps on the numbering-break path (stage
setup +6.4 ps at 1.1 GHz), so the change went onto its not-ready input
instead, whose inputs arrive early, and the stage's slack came back to
+28.4 ps, as on release 1.2. The check for a difference from release 1.2
gave no answer against the unchanged RTL, since the checker found no
register relation, so the ECO netlist is held register by register against
release 1.2's netlist instead.

======================================== ============ ============
stage result                             1.0 GHz      1.1 GHz
======================================== ============ ============
setup at SS, the stage's timing          +119.4 ps    +28.4 ps
hold at FF, the stage's timing           +11.8 ps     +11.8 ps
new logic, setup at SS                   +136.1 ps    +45.1 ps
new logic, hold at FF                    +75.3 ps     +75.3 ps
======================================== ============ ============

The stage made 40 edits on 14 nets (4 new), with 0 router markers and 0
antenna violations. Every one of the 171,151 instances kept its master,
place and orientation. The base check found every layer below M1 equal and
held them to the digest of release 1.2, and its XOR changed M2 to M7 and
V1 to V6 only (release notes, section Release 1.3).

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_RECORD=1`` ran in a clone of commit
4663a2a with ``handoff/source.txt`` naming this database, on a build folder
that held release 1.2's stages (key ``66df74a356af``, so the back end did
not run again). The 1.1 GHz sign-off ran beside it in a second clone on the
same build folder, so that the two grades took about 50 minutes together
on a machine shared with the seed sweep. Every step of the base and the fix
passed: the digest check of the base, the stage, its base check, its
equivalence with the patched RTL and its difference from release 1.2's
netlist. Both grades failed only ``rebuilt``, since the committed views were
release 1.2's, and the views made from this database were committed next.

.. code-block:: text

   SIGNOFF FAIL uaru_fec_eco (not signed off): 29 passed; failed: rebuilt; not applicable: lock, antenna, levels, record
   SIGNOFF FAIL uaru_fec_eco_1g1 (not signed off): 29 passed; failed: rebuilt; not applicable: lock, antenna, levels, record

============================== ============== ============== ===============
figure                         1.0 GHz        1.1 GHz        release 1.2
============================== ============== ============== ===============
setup at SS                    +121.1 ps      +30.1 ps       same
hold at FF                     +11.8 ps       +11.8 ps       same
power                          98.5 mW        104.0 mW       same
functional IR, VDD / VSS       1.24 / 1.51%   1.30 / 1.59%   same
frozen                         0 changes      0 changes      (new)
nets routed again (sign-off)   15             15             (new)
wire                           486,690 um     486,690 um     486,571 um
mutants                        28/30, 19/20   28/30, 19/20   same
============================== ============== ============== ===============

The own checks all passed on the fix's database: clock insertion 323.9 ps
from ``clk`` and 346.5 ps through the shift divider, skew 41.0 and 31.2 ps,
16 chains of 647 to 656 flops shifting through the fix's netlist, SLVT
10.2%, shift IR 0.35% VDD and 0.40% VSS, utilization 52.3%, the spare check
on release 1.2's base, the spare faults, the digest faults and the hand-off
checks. The planted faults of a plain run (10) failed their checks; the 21
that run only at a release are judged in run 30, and two of them (a hand-off
arc and the digest) were tried by hand on a copy of this build first.

DRC draws. Sign-off's own draw checked window (15, 5), one of the four
windows of the die's 24 x 16 grid that hold changed shapes, (14, 5),
(15, 5), (16, 4) and (16, 5), all within (141.0, 46.1) to (156.3, 56.6) um.
Full draws of seeds 1 and 3 (``--only drc --seed N``) on this database
checked the other three, and both passed with no violation of a judged rule.
The new M5 to M6 vias carry markers of V5.M6.AUX.2, a stock rule that the
deck does not judge: 6 more than release 1.2's draw of the same windows.

What did not run or failed
--------------------------

* The first sweep of the second part's RTL was stopped after 1,341 of
  2,412 runs, all passing, when the third part was added, and the first
  record run was stopped when the third part changed the database.
* A DRC draw of seed 1 on the second part's database was lost (its process
  was ended with another run's), and was run again.
* The ECO netlist ran the sign-off bench in ``gatesim``, and no seed other
  than 1 ran on a netlist.
* No committed assertion checks the flush's aim; reviews' monitors did.
