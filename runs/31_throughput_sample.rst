31: Block period on an unfiltered sample, release 1.3
=====================================================

Release 1.3 met the block period goal on three workload cases, the first
seeds from 21 up that the reference model decodes with one sweep less. This
run measured the period on an unfiltered sample instead, so that a block at
the threshold is known to keep up on workloads in general, and accounted
for the cycles of one epoch to find what sets the period.

Sample
------

The sample is the workload case built the same way (rate 0.004418, errors
on the first 19 blocks, 5 zero blocks) at generator seeds 1001 to 1100.
Every draw counts, whatever the model makes of it. ``model/sample.py``
writes the cases, ``make sample`` runs them 8 at a time on an RTL folder
(``+test=workload``, Verilator, one thread a run) and
``scripts/sample_table.py`` writes the table. A second sample, seeds 2001
to 2100 (``make sample-heldout``), was neither generated nor run.

The RTL was release 1.3's: ``rtl/`` at commit 8c57530, which holds the
flush fix of ``eco/flush_sweep``. The table is
``runs/sample/before_1g3_1001_1100.csv``, written by
``scripts/sample_table.py`` and committed with this record. ``ing_ready_low_longest`` is the longest run of
cycles with ``ing_ready`` low from the seventh admission to the end of the
last loaded ingest, from the bound monitor ``tb/uaru_fec_sample_monitor.sv``;
``ingest_stall_worst`` is the testbench's figure over the whole run.

=============================== ======== ======== ========== ======== ==============
block period over 100 draws     mean     median   90th pct.  worst    above 2,560
=============================== ======== ======== ========== ======== ==============
mean of each draw               2,517.5  2,517.9  2,566.4    2,612.3  14
worst block of each draw        2,708.9  2,711.0  2,779.1    2,845    100
=============================== ======== ======== ========== ======== ==============

Every run ended in BENCH PASS, so the RTL decoded all 100 draws. The model
under release 1.3's schedule leaves blocks with errors in four of them
(1041, 1058, 1066 and 1073), which the RTL decodes. No cut sweep was
counted. The longest ``ing_ready`` low time over the steady part is 2,452
cycles on average and 2,588 at worst. The three slowest draws are 1073
(2,612.3 mean, worst block 2,805), 1009 (2,594.6) and 1064 (2,590.6).

Cycle account
-------------

``tb/uaru_fec_account.sv`` is bound into the design in its own build
(``make account``). For every steady epoch it splits the cycles from one
admission to the next by phase and by cause, and follows the chain
admission, source's sweep, carry-in, rest of the phase running at the
carry-in's end, target's first sweep, source's sweep after it, next
admission. It fails the run when the segments do not add up to the epoch
or the epoch differs from the testbench's admission times. A copy of the
probe that dropped the tail segment reported 20 errors on the workload
case.

==================== ======== ======== ========= ======= ======== =======
mean cycles          period   source   carry-in  tail    target   after
==================== ======== ======== ========= ======= ======== =======
workload (seed 21)   2,506.0  406.2    786.5     142.0   589.5    581.9
sample 1073          2,612.3  424.6    753.5     180.1   672.6    581.5
sample 1009          2,594.6  401.4    781.2     262.2   580.4    569.4
sample 1064          2,590.6  429.5    758.8     147.1   681.8    573.3
==================== ======== ======== ========= ======= ======== =======

The chain covers every cycle of every steady epoch, and the ingest (259
cycles) is never on it, since it ends while the source is still swept. On
the workload case:

* The carry-in takes 786.5 cycles for 512 record reads. About 25 reads a
  carry-in are refused, almost all because the port is taken by the write
  of a crossing update into a source bank from the phases that run during
  the carry-in. Each refusal drops the reads behind it, which costs 111.6
  cycles of waiting for read data.
* The target's phase (589.5) sweeps the target and the two other boundaries
  of its parity. In draws 1073 and 1064 these others have changed, and the
  phase reads 1,378 and 1,497 components against 945.
* The source's sweep after the target's (581.9) sweeps the source alone. Its
  two reading units spend about 465 unit-cycles held while their crossing
  updates wait for the queues of the two neighbours, and the other two
  units have nothing to do.
* The tail (0 to 313 cycles) is the rest of the phase running when the
  carry-in ends.

Units were held for crossing updates in 307.6 cycles of the epoch and no
unit read was refused. The units do not bound the epoch, so LOCATORS stays
at 4.

Not run
-------

The held-out sample. The four-state simulator and the netlists, since the
period is a property of the RTL.
