40: Functional IR at the peak load
==================================

The specification sets the functional IR limit at 1.25 times the peak power,
with input just above the decoding threshold and every unit and update queue
busy. Sign-off's ``ir`` check takes the busiest 1,500 cycles of the
testbench's workload at the threshold workload (0.004418, below the
reference model's threshold of 0.0044863), where the units issue in about
72% of the cycles and 8 to 10 queues take updates, and the README's target
row named only that load. This run measured the required load on the final
databases of both outlines, with ``make peak-ir`` and its bad inputs.

The landscape database is release 2.0's layout rebuilt in this session
(stage key 8cd0452addb0, as in ``handoff/source.txt``), the portrait one run
38's (key 5c97d45f9de0). Both were built with ``make backend THREADS=8`` from
commit e757399, before this run's changes, which touch no flow script. The
base layers of both equal their committed digests (``make base-digest-check``,
PASS for each outline).

Input
-----

The rate is 0.0045, the first rate of the threshold bisection at which the
model in the RTL's sweep order leaves a block with errors. ``make
peak-screen`` ran the workload on the RTL, with the activity monitor bound
in, for the 100 draws at that rate with seeds 1001 to 1100, and summed each
unit's and queue's busiest window of 1,500 cycles:

==== ================== ============ ===============
seed busiest-window sum block period testbench
==== ================== ============ ===============
1090 8,879              2,450        every block corrected
1025 8,821              2,431        every block corrected
1019 8,806              2,442        every block corrected
1062 8,783              2,466        a block left with errors
1052 8,777              2,433        every block corrected
==== ================== ============ ===============

The sums run from 8,292 to 8,879 with a median of 8,509, and 22 of the 100
draws leave a block with errors, which the testbench reports as a miss. Seed
1090 is the busiest and corrected in full, and it became the case ``peak``.
A first try used the workload case's seed 21 at the same rate. Its bound
was 107.73 mW at 1 GHz on the landscape database, against 108.83 mW for seed
1090.

``make peak-activity-report`` on seed 1090:

.. code-block:: text

   ACTIVITY unit 0 issues in 80% of cycles at most, from cycle 47166
   ACTIVITY unit 3 issues in 84% of cycles at most, from cycle 47166
   ACTIVITY queue 2 takes updates in 25% of cycles at most, from cycle 1016, occupied in 44% at most, bank accessed in 56% at most
   ACTIVITY queue 9 takes updates in 17% of cycles at most, from cycle 7866, occupied in 26% at most, bank accessed in 57% at most
   ACTIVITY in the best window for it, the least busy queue takes 1 updates in 1500 cycles, from cycle 23016

So no window has every queue busy, and the check bounds the peak instead:
each net of the final netlist takes the toggle count of its own busiest
window of 1,500 cycles, from cycle 100 to the end of the netlist run.

Results
-------

``make -j2 peak-ir`` and ``make -j2 peak-ir OUTLINE=portrait``, with the
check as committed in eaa7731, estimates:

=========== ======= =========== ============ ======= =======
outline     grade   power bound judged power VDD     VSS
=========== ======= =========== ============ ======= =======
landscape   1.0 GHz 108.83 mW   136.04 mW    1.754%  2.053%
landscape   1.1 GHz 119.55 mW   149.44 mW    1.926%  2.255%
portrait    1.0 GHz 108.73 mW   135.91 mW    1.798%  2.102%
portrait    1.1 GHz 119.43 mW   149.29 mW    1.975%  2.309%
=========== ======= =========== ============ ======= =======

The judged power is 1.25 times the bound, and the drops are those at the
judged power, against 3%. The netlist run of the peak case takes 55,858
cycles and passes the testbench. The peak dump holds 14,337 toggles a
cycle, 1.664 times the 8,617 of the run's busiest single window (from cycle
42,800). The power from the activity is 66.8 mW at 1 GHz, against 58.1 mW in
the sign-off's workload window, and the macros add 42 mW (3.5 mW each) or
46.2 mW (3.85 mW each at 1.1 GHz). The worst pins are the supply pins of
bank 4 (VDD) and bank 9 (VSS) on the landscape outline, and of bank 0 (VDD)
and bank 9 (VSS) on the portrait outline.

The method was checked against sign-off on the landscape database at 1 GHz:
the netlist run of the sign-off's workload (draw 1073) read raw over the
window that the testbench marks (32,088 to 33,588 ns) gave 100.06 mW, VDD
1.353% and VSS 1.576%, against sign-off's 99.62 mW, 1.26% and 1.52% (run 35).

With the chip's bump grid moved (run 39's settings, written by
``scripts/size_outline.py --bump-x``), the portrait peak dump at 1.1 GHz
gave VDD 2.691% and VSS 1.884% at 32 um, and VDD 2.557% and VSS 2.747% at
64.454 um. Both pass, and the chip keeps 0.25% of the 3%. The other offsets and the 1.0 GHz grade were not run with the grid
moved.

Bad inputs
----------

``make peak-ir-test``, landscape:

.. code-block:: text

   pass peak-ir fails on bad-case: MISS 17 ns: case tests/cases/ir/bad_peak.err word 5 is fc0400039d
   pass peak-ir fails on short-dump: FAIL the dump ends after 7131 clock cycles, before the run's 55858
   pass peak-ir fails on cut-vias: FAIL VDD drops 55.500% of the supply, over 3.0%
   peak-ir-test: 3 passed, 0 failed

On the portrait database the same three failed as planned: the bad case at
the testbench's miss, the short dump after 7,133 cycles, and the cut grid at
VDD 22.316% while VSS passed (3 passed, 0 failed).

The ranking script fails on a draw without its figures: given seeds 1095 to
1101, of which 1101 was never run, it printed ``FAIL seed 1101: [Errno 2] No
such file or directory`` and exited 1.

The first form of the short-dump input did not fail: the first tenth of the
dump still held 7,131 cycles, more than a window, and the count took the
peak of that part alone. The count now requires the dump to reach the
cycle count that the testbench prints at the end of the run. The first
count also cut windows by time at the grade's period, while the simulator
runs the 909 ps clock at 910 ps (a half period of 454.5 ps rounds to 455 ps
at its 1 ps precision), so each 1.1 GHz window held 0.1% fewer cycles. It
now counts rising edges of ``clk``, and both grades give the same toggles a
cycle. The 1.1 GHz landscape bound moved from 119.46 to 119.55 mW.

Not run
-------

Draws other than seed 1090 were not run on the netlist, so the bound rests
on the RTL ranking of the draws. No rate above 0.0045 was taken. No IR map
was drawn of the peak load. ``make peak-ir`` has not run within a release
run.
