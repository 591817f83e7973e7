35: Release run of release 2.0
==============================

The second release run of release 2.0 started from a clean clone of commit
b491638 beside the project, with ``build/`` linked to a new empty folder
(``/var/cache/uaru/rel20b_build``), at 10:40 UTC. The commit holds run 34's
change of the hand-off arc check and nothing else beside run 33's candidate
a1f78a8 and its record.

=========================================================== ========== ==========================================
step                                                        time       result
=========================================================== ========== ==========================================
``make signoff THREADS=8 SIGNOFF_JOBS=10``                  84.1 min   every step PASS, both grades SIGNOFF PASS
``signoff run signoff/uaru_fec.toml --release -j 10``       29.2 min   SIGNOFF PASS, 32 passed
``signoff run signoff/uaru_fec_1g1.toml --release -j 10``   26.4 min   SIGNOFF PASS, 32 passed
=========================================================== ========== ==========================================

``make signoff`` rebuilt the back end from ``rtl/``. The base layers passed
the check against the committed digest and the DEF is byte-identical to run
32's (sha256 667305e7...), so this is run 32's database, key 352a209a6e9b,
with 58,951 cells at synthesis. The hand-off views were made from it, and
every own check passed (grade-design, clock-check, scan-shift, x-check,
vt-mix, shift-ir, floorplan, utilization, spare-cells, spare-cells-faults,
base-digest-faults, handoff). The arc check read the same figures as in run
34::

   build/handoff/uaru_fec_func_ss.lib: 46 of 46 arcs within 5.0 ps pessimistic and 0.5 ps optimistic of the block's own timing
   build/handoff/uaru_fec_func_ff.lib: 46 of 46 arcs within 5.0 ps pessimistic and 0.5 ps optimistic of the block's own timing
   build/handoff/uaru_fec_shift_ss.lib: 38 of 38 arcs within 5.0 ps pessimistic and 0.5 ps optimistic of the block's own timing
   build/handoff/uaru_fec_shift_ff.lib: 38 of 38 arcs within 5.0 ps pessimistic and 0.5 ps optimistic of the block's own timing

Under the release bars both grades judged ``lock``, ``rebuilt`` (12 of 12),
``frozen`` (4 of 4, against ``flow/die_1g3.def``), ``faults`` (29 of 29) and
``record`` (35 of 35). ``antenna`` and ``levels`` were not applicable, with
the sign-off's reasons (the kit has no antenna rules, and no macro is a
hardened block). ``signoff/pending`` was empty. The last lines::

   PASS  faults       29 of 29 items passed, 290 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS uaru_fec: 32 passed; not applicable: antenna, levels

   PASS  faults       29 of 29 items passed, 269 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF PASS uaru_fec_1g1: 32 passed; not applicable: antenna, levels

The figures equal run 32's: setup at SS +110.3 ps (1.0 GHz) and +19.3 ps
(1.1 GHz), hold at FF +11.7 ps, power 99.6 and 105.2 mW, insertion 309.9 ps
from ``clk`` and 329.3 ps through the shift divider, skew 30.5 and 27.5 ps,
16 chains of at most 658 flops, SLVT 3.0%, shift IR 0.35% (VDD) and 0.46%
(VSS). The bench's workload entry read 2,507 cycles (sample draw 1073).

Release 2.0 is commit b491638.

Deviations
----------

The two ``--release`` runs used ``-j 10`` and the DRC draws below ran beside
them at ``-j 2``, so the times above are longer than on an idle machine.
``bash .ci/run`` with an empty HOME passed 4 of 4 in a clean clone of
b491638 (872 s, beside the release run). A first try of that CI run failed
in synthesis because it was started with an emptied environment, which
dropped the flow's installation path; that was a fault of how it was
started, not of the checkout.

DRC draws
---------

Each DRC draw checks 77 of the die's 384 windows, chosen by its seed. The
draws ran on a copy of run 32's GDS and DEF (the same files that this run
rebuilt, sha256 d012933e... and 667305e7...), from 10:53 to 15:20, beside
the release run. Seeds 121 to 420 were probed as in run 33: each draw was
started and stopped once its clips were written, so 421 seeds (1 to 420 and
the default) have known clips. Seeds that added the most windows not yet
checked were then run in full with ``signoff run signoff/uaru_fec.toml
--only drc --seed N -j 2``, six at a time. Each took 20 to 26 minutes, and
every one passed (``PASS drc 3 of 3 items passed``).

``scripts/drc_windows.py --map`` on the release run's own draw (default
seed) and the 45 seeds run in full (run 33's nine, then 83, 93, 110, 113,
122, 129, 218, 234, 229, 34, 1, 2, 347, 4, 86, 21, 160, 164, 209, 211, 260,
231, 242, 403, 13, 66, 35, 91, 56, 125, 169, 191, 144, 263, 277 and 408)::

   distinct windows: 356 of 384
   ###.###.###.####.#######
   ##########.##.###.##.###
   ###.##.#############.###
   ######.######.##########
   ########################
   ########################
   ########################
   ########################
   ########################
   ########################
   ########################
   ########################
   ###.#########.###.##.###
   ###.##.######.##########
   #######.#####.######.###
   ######.###.##.##.###.###

The 28 windows that no draw checked all lie over an SRAM, 18 wholly (S) and
10 partly (s), those on the die's north or south edge marked e. They are
listed by lower-left corner in um, each window 9.67 um square. A ``*``
marks a window that no probed seed chose either. Probes were placed with
the script's earlier rule, which errs next to the SRAMs, so that mark is
approximate::

   y 145.0: 29.0se* 67.7se 106.4se 154.7se
   y 135.4: 96.7S* 125.7S* 164.4S* 193.4S*
   y 125.7: 29.0S* 58.0S* 193.4S*
   y 116.0: 58.0S* 125.7S*
   y  29.0: 29.0S* 125.7S* 164.4S* 193.4S*
   y  19.3: 29.0S* 58.0S* 125.7S*
   y   9.7: 67.7s 125.7S* 193.4S*
   y   0.0: 58.0se* 96.7se* 125.7se* 154.7se 193.4se*

So not every window was checked. The 28 were listed after 421 probed
seeds and 46 full draws.
