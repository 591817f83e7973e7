36: Late flush of S61 and mutant 26
===================================

Two open items of release 2.0's review were taken up on release 2.0's RTL
(commit 1ebafaf, the RTL of record since 2573bc5): a committed run of
design review S61's late flush, and survivor 26 of run 32's mutants check.
Every run here used Verilator 5.046 in the build folder, four threads at
most, apart from one cross-check in the four-state simulator. Nothing in the RTL, the testbench or the sign-off changed.

Late flush
----------

S61 was found with ``flush_chain`` flushed 2,050 to 2,600 cycles after its
last payload beat, when the next final boundary runs joined to the phase
after its target's phase. The testbench is locked and sends that flush
after 3,000 cycles. ``tb/uaru_fec_late_flush.sv`` is bound into the
testbench and, given ``+late_flush_delay=N``, drives a flush packet on the
falling edge N + 1 after the last payload beat is taken, as the testbench's
own wait of N cycles would. It drives the testbench's ingest variables, so
the testbench's scoreboard sees the packet as its own and ends the stream
there. The testbench's own flush then waits for the empty window and ends
nothing. The module fails the run when the delay is outside 1 to 2,997 or
when a ``flush_chain`` run did not take its flush, and both were seen to
fail (``+late_flush_delay=5000``, and ``+test=threshold_flush`` with a
delay). ``tb/uaru_fec_late_flush_watch.sv``, bound into the design in this
build only, notes whether the flush came while a slot ran joined.

``make review-late-flush LATE_FLUSH_RTL=<rtl folder> LATE_FLUSH_NAME=<label>``
builds the bench with the probe, the final-sweep monitor and these two
files, and runs the 40 delays of ``LATE_FLUSH_DELAYS`` (1,000 to 2,950 in
steps of 50) four at a time. A delay fails on a time-out, on a last line
other than ``BENCH PASS``, or on any ``MISS``, ``ERROR`` or ``%Error``
line. An RTL assertion does not stop the run, so that the monitor and the
bench still give their verdicts. The target also fails when no delay brings
the flush into the joined phase of the next final boundary.

The copy before the fix is release 2.0's RTL with the term
``& (final_slot[0] == parity)`` taken out of ``final_swept`` in
``uaru_sweep.sv``, in ``rtl_before_s61`` of the build folder.

=================== ============================ ============================
delays              release 2.0's RTL            copy without S61's term
=================== ============================ ============================
1,000 to 2,000      21 pass, flush outside the   21 pass
                    joined phase
2,050 to 2,600      12 pass, flush in the joined 12 fail
                    phase of boundary 0107
2,650 to 2,950      7 pass                       7 pass
=================== ============================ ============================

Each of the 12 failures gives the same two lines::

   ERROR final monitor 27130 ns: boundary 0107 (slot 1) takes its second final sweep in phase 508 with its successor's last sweep in phase 505, before or in its first final sweep in phase 507 (flushing 1)
   [27130000] %Error: uaru_sweep.sv:971: Assertion failed in uaru_fec_tb.dut.u_sweep: 'assert' failed.

Line 971 of the copy is the assertion that the final boundary's ACTIVE
successor is swept between its two final sweeps. The joined phase 507 counted as 0107's
first final sweep and phase 508, of its parity, as its second. The bench
itself ends in ``BENCH PASS`` with no miss on that copy, as S61 says (no
block left with errors). The four-state simulator gave the same flush time
(26,265 ns) and the same monitor error at delay 2,100.

Sign-off
^^^^^^^^

The bench file keeps to the sign-off bench rules: it reaches into the
testbench, not into ``dut``, writes no file and uses no DPI. It could be
given to the sign-off as another bench of the same top, which
``signoff validate`` accepts in a copy of the 1.0 GHz configuration:

.. code-block:: toml

   [[extra_bench]]
   top = "uaru_fec_tb"
   files = ["tb/models/AND2x2_ASAP7_75t_SL.sv", "tb/models/AO22x1_ASAP7_75t_SL.sv",
            "tb/models/DLLx1_ASAP7_75t_SL.sv", "tb/models/ICGx1_ASAP7_75t_SL.sv",
            "tb/models/fakeram_256x64.sv", "tb/uaru_fec_tb.sv", "tb/uaru_fec_late_flush.sv"]
   plusargs = ["+test=flush_chain +late_flush_delay=2050", "+test=flush_chain +late_flush_delay=2300",
               "+test=flush_chain +late_flush_delay=2600"]
   timescale = "1ns/1ps"

Built from exactly these files, the three runs pass on release 2.0's RTL in
1.4 to 1.8 s each. On the copy without the fix they fail at the RTL
assertion, and pass with ``+verilator+noassert``. By its help the sign-off
counts an extra bench for coverage and mutants, not at a release, and it
simulates mutants without assertions, so the entry would not catch S61's
term stuck at 1. It would add a build of the bench to each of the two
checks (the mutants bench took about 7.5 minutes to build in run 32) and,
at the speed of run 32's mutant runs, about 0.5 s a run per mutant. The
entry was not added and no sign-off was run with it.

Mutant 26
---------

Run 32's mutants folder lists survivor 26 as
``rtl/uaru_sweep.sv:319: u_sweep.carry_target[2] inverted in '3'(s) ==
carry_target', in the logic of u_sweep.sweep_mask (Yosys's $eq, pin B, bit 2
of 3)``. Its netlist (``3'h5 == {carry_target[2] ^ on[26],
carry_target[1:0]}``) puts it in slot 5's term, so in the target's phase
slot 5 counts as the target when ``carry_target`` is 1 instead of 5. The
private copy ``rtl_mutant26`` of the build folder has that line as
``(3'(s) == ((s == 5) ? {~carry_target[2], carry_target[1:0]} :
carry_target))``.

``tests/sweep/make_miter.py`` builds the miter. The original copy carries
the ingest environment of the bounded check without its successor check,
the mutant copy has no assertions, and every output of the two is compared
outside reset. The readers' free outputs are shared, one free word per unit
and step. With ``--mask`` the miter is formed in one copy on the block that
forms ``sweep_mask``. That block is read only at a phase start, so the full
miter's copies hold the same state until the two masks differ there and
``swept`` differs one step later. The replay below drove the full miter in
Verilator with the counterexample's inputs and free reader words, from a
scratch testbench in the build folder. A copy of the full miter with the mask's
else-branch ``|`` changed to ``&`` fails at step 6, so the comparison is
seen to fail.

=============================================== ==========================================
run                                             result
=============================================== ==========================================
``make sweep-miter-mask`` (60 steps, 2 min)     FAIL at step 56
``make sweep-miter`` (60 steps)                 no difference through step 28, stopped
                                                after 43 minutes, bounded only
``make sweep-miter-prove`` (property-directed)  undecided, stopped after 43 minutes
step 56's inputs replayed on the full miter     ``swept`` 101000 against 001000 at step 57
=============================================== ==========================================

In the counterexample the sixth boundary goes to slot 5 and slot 0 is made
final. Slot 0 takes its second final sweep in the phase that sweeps slot 4
again, the carry-in into slot 5 starts and ends inside that phase, and the
phase ends after it. Slot 4 then has both its sweeps and slot 0 has
retired, so neither neighbour of slot 5 is due in the next phase. The
original keeps slot 5 in its target's phase by the target's own term, and
the mutant leaves it out. Run 32's reading, that the source is always due,
misses this case.

The case was then looked for in bench runs with a scratch monitor of the
two masks and a scratch stall, in the build folder only:

=============================================== ==========================================
runs                                            result
=============================================== ==========================================
the 12 sign-off entries                         45 target's phases in slot 5, slot 4 due
                                                in every one, no difference
draws 1001 to 1100, ``ret_ready`` low from a    300 in slot 5, no difference
carry-in start in an epoch's first phase
(S59's stall, epochs 6 to 18)
draws 1001 to 1100, ``ret_ready`` low over      differences in 37 draws; on the mutant
every carry-in of epochs 6 to 18                (no assertions) every one of them gives
                                                the same verdict and the same misses, and
                                                a block period 2 cycles shorter to 77
                                                cycles longer
=============================================== ==========================================

That stall is now ``tb/uaru_fec_carry_stall.sv``, which also counts the
target's phases that keep the target by its own term alone and fails the
run when there is none. Two draws where that happens and the run passes on
the RTL became review runs of their own, selected with
``REVIEW_FINDINGS=M26``:

=========================================== =============== =================================
run                                         release 2.0     copy with mutant 26
=========================================== =============== =================================
workload, draw 1007, stall epochs 6 to 18   PASS            FAIL, ``uaru_sweep.sv:947``
                                                            (target's phase sweeps the target)
workload, draw 1082, stall epochs 6 to 18   PASS            FAIL, same assertion
=========================================== =============== =================================

With ``+verilator+noassert`` both pass on the mutant, with block periods of
3,337 and 2,944 cycles against 3,330 and 2,867. The seven runs of S57 to S60
still pass with the stall file in the build.

So mutant 26 is not equivalent to the RTL. It delays the target's sweep by
one phase, and no run was found whose ports show the difference. The M26
runs catch it in the make builds only, through the stall timed inside the
design and the RTL assertion, which sign-off's mutants check cannot use. It
stays a survivor there, and the RTL and the mutant are as they were.

Times
-----

================================================ ======================================
target                                           wall time
================================================ ======================================
``make review-late-flush`` (build and 40 delays) 2.3 min, of which 17 s of runs
``make review-runs``, S57 to S60 and M26         2.3 min, build and 9 runs, 2 at a time
``make sweep-miter-mask``                        2 min (fails at step 56)
``make sweep-miter``                             stopped at 43 minutes (step 28 took 9)
================================================ ======================================

Not done
--------

No sign-off was run, with or without the extra bench. The full miter was
not run to 60 steps, and the property-directed proof did not finish, so
neither is a result beyond what the table says. No bench run that fails at
the ports on mutant 26 was found, and none was tried with a stall that the
bench could time from the ports alone. Survivors 24 and 27 of run 32 were
not looked into again. The bounded check of the successor sweep was not
changed: its ``setundef`` on the reader stub matches nothing that is used,
since the front end drives the stub's free word with unknown values, which
the solver then frees bit by bit at each use. That makes its environment
looser than one reader per unit, so its pass still holds.
