23: Release 1.0, the release run
================================

This run is release 1.0's release run. It changes no RTL, constraint or
layout input. Since run 22 the sign-off configuration lists the project's
planted faults as ``[[fault]]`` entries, the clock check also requires SLVT
clock drivers, the testbench reports the longest ingest stall as a figure,
and ``make signoff`` compares its figures with the committed record instead
of writing them.

How it was run
--------------

In the project's checkout at the release commit ed67a86, every
untracked and ignored file was removed (``git clean -xdf``, which left the
committed locked limits), and ``build/`` was linked to the new empty folder
``/var/cache/uaru/r23_release``. Then, one after the other:

1. ``make signoff THREADS=8``, 45.5 minutes wall clock, 16.4 GB at most;
2. ``signoff run signoff/uaru_fec.toml --release -j 8``, 34.9 minutes
   wall clock, 16.6 GB at most.

A CI run of the same commit (``bash .ci/run`` in a clean clone with an
empty ``HOME``) ran beside the first 15 minutes of step 1 and passed its
three steps in 14.9 minutes, and two more draws of the sign-off's DRC ran
beside the rest (see DRC draws), so the times are those of a shared machine.

========================================== ============ ==========
step of ``make signoff``                   threads      time
========================================== ============ ==========
synthesis                                  8            27 s
floorplan to detailed placement            8            18 s
clock tree                                 8            5 s
repair behind the tree                     8            75 s
routing                                    8            80 s
finish and ECO round                       8            53 s
GDS merge                                  1            12 s
hand-off views                             8            1.8 min
whole sign-off                             8 (``-j``)   32.9 min
project's own checks                       3 to 8       6.3 min
========================================== ============ ==========

Results
-------

``make signoff`` ended with exit 0. Its sign-off gave SIGNOFF PASS with 31
checks passed (``faults`` with the 10 faults of every run, ``record`` with 35
figures), and every one of the project's own checks passed: clock-check,
scan-shift, x-check, vt-mix, shift-ir, floorplan, utilization and handoff.

The release run gave SIGNOFF PASS with 31 checks passed: ``lock`` 2 of 2,
``faults`` 26 of 26 (267 s), ``record`` 35 of 35, and every other check as
in the first step. ``frozen``, ``antenna`` and ``levels`` were not
applicable, with the reasons that the configuration freezes nothing, that
the kit has no antenna rules and that no macro is a hardened block. Its check
lines are in ``runs/23_release_signoff.txt``.

The database has the stage key ``787007591540``, the key of run 22, and
every figure of the record equals run 22's. The hand-off views that ``make
signoff`` wrote are byte for byte the committed ones (the sign-off's
``rebuilt`` check, 8 of 8). Global routing ended with an overflow of 2 and
the router with no violation, in detailed routing and after the ECO round.

=============================== ===============
figure                          run 23
=============================== ===============
block period, workload case     2,506 (2,287 to 2,725)
ingest stall, workload case     2,491 cycles
setup slack, SS                 +34.6 ps
hold slack, FF                  +6.4 ps
insertion from clk / shift      336.0 / 338.3 ps
skew clk / shift                34.1 / 32.4 ps
longest scan chain              654
SLVT share                      4.3%
functional IR VDD / VSS         1.24 / 1.51% at 98.3 mW
shift IR VDD / VSS              0.41 / 0.40% at 29.0 mW
power at the workload           98.3 mW
synthesized / placed cells      58,158 / 66,450
mutants, all / control          28/30, 19/20
=============================== ===============

DRC draws
---------

The sign-off's DRC checks 77 of the die's 384 windows of 10 um in a run, and
``--seed`` draws others. Beside the release run, ``signoff run
signoff/uaru_fec.toml --only drc --seed N`` ran on the release database for
seeds 2 to 5, each into a folder of its own, at 3 or 4 threads. Each passed
(3 of 3 items, 15 to 19 minutes) with no violation in the judged rules, and
108,519, 109,598, 108,302 and 106,629 markers in the 13 rules that the
kit's stock blocks break too (110,733 in the release run's draw).
``scripts/drc_windows.py`` counts the windows of the five draws from their
GDS clips: 196 distinct windows of the 384, 51% of the die, checked with no
violation. The other 188 windows were not checked by any draw.

What was not run or not met
---------------------------

* The decoding threshold is not remade by a sign-off run; 0.0045000 is run
  22's reference-model figure.
* The workload cases of seeds 22 and 24 are not sign-off runs. In Verilator,
  with the release commit's testbench, they gave 2,485 and 2,560 cycles on
  average, 2,770 and 2,708 at most, and ingest stalls of 2,513 and 2,533
  cycles.
* The misses and weaknesses of run 22 stand unchanged, as the release notes
  list them.
