25: Release 1.1, the release run
================================

This run is release 1.1's release run. It changes no input of the build.
Since run 24 the commits add the record and hand-off views of run 24's
database and documents.

How it was run
--------------

The project was cloned into a new folder beside it at the release commit
bd376a1, so that the lock check finds the locked files, and ``build/`` was
linked to the new empty folder ``/var/cache/uaru/r25_release``. Then, one
after the other:

1. ``make signoff THREADS=8``, 71.9 minutes wall clock, 16.9 GB at most;
2. ``signoff run signoff/uaru_fec.toml --release -j 8``, 30.7 minutes,
   17.1 GB at most;
3. ``signoff run signoff/uaru_fec_1g1.toml --release -j 8``, 32.1 minutes,
   16.8 GB at most.

Draws of the sign-off's DRC ran beside all three at 3 threads each, two at a
time (see DRC draws), so the times are those of a shared machine.

========================================== ============ ==========
step of ``make signoff``                   threads      time
========================================== ============ ==========
synthesis                                  8            30 s
floorplan to detailed placement            8            14 s
clock tree                                 8            4 s
repair behind the tree                     8            72 s
routing                                    8            124 s
finish and ECO round                       8            58 s
GDS merge                                  1            6 s
hand-off views                             8            2.6 min
sign-off at 1.0 GHz                        8 (``-j``)   28.1 min
sign-off at 1.1 GHz                        8 (``-j``)   28.7 min
project's own checks                       3 to 8       7.4 min
========================================== ============ ==========

Results
-------

The release runs gave SIGNOFF PASS for both configurations, each with 31
checks passed: ``lock``, ``faults`` (26 of 26), ``record`` (35 of 35) and
every other check, and ``frozen``, ``antenna`` and ``levels`` not
applicable, with the reasons that the configuration freezes nothing, that
the kit has no antenna rules and that no macro is a hardened block. The
check lines are in ``runs/25_release_signoff.txt``.

In step 1 the 1.1 GHz sign-off gave SIGNOFF PASS with 31 checks and every
project check passed (clock-check, scan-shift, x-check, vt-mix, shift-ir,
floorplan, utilization, handoff and the grade description check). The
1.0 GHz sign-off of step 1 gave SIGNOFF FAIL on ``faults`` alone. Four of its
ten copies of the project could not be written, because the disk was full
(``No space left on device``). The clips of 115 probed DRC seeds had taken
74 GB of the same disk. They were removed before step 2, whose fault check
of the same configuration then planted all 26 faults and passed. Step 1 was
not repeated.

The database has the stage key ``49705f7a8597``, that of run 24's rebuilt
layout, and every figure of the record equals run 24's. The hand-off views
of step 1 are the committed ones (``rebuilt``, 11 of 11).

=============================== ================ ================
figure                          1.0 GHz          1.1 GHz
=============================== ================ ================
setup slack, SS                 +120.4 ps        +29.4 ps
hold slack, FF                  +12.0 ps         +12.0 ps
power, busiest window           98.3 mW          103.7 mW
leakage, TT                     1.685 mW         1.685 mW
functional IR, VDD / VSS        1.25 / 1.53%     1.31 / 1.61%
block period, seeds 21/22/24    2,506 / 2,485 /  same
                                2,560
utilization                     52.9%            same
=============================== ================ ================

DRC draws
---------

Every sign-off DRC run checks 77 of the die's 384 windows of 10 um,
chosen by its seed. The windows that a seed chooses depend on the seed and
the layout, and the clips of all 77 are written before the deck runs. To
cover the die with few draws, 115 seeds (2 to 116) were started on this
layout at 2 threads and stopped as soon as their clips were written, before
the deck ran. Those probes are not counted as draws. Their clips gave each
seed's windows (``scripts/drc_windows.py``), and the seeds were then run in
full in the order that adds the most unchecked windows first. 39
full draws ran with ``signoff run signoff/uaru_fec.toml --only drc --seed N
-j 3``, each into a folder of its own, in a worktree at commit bd376a1 whose
build holds the same layout. Every one passed. The seeds, in order, were::

    104 11 2 75 21 32 63 62 99 4 17 33 83 23 28 35 101 113 91 89 19 68 105 77 110 3 18 6 20 22 25 26 66 37 106 107 111 86 116

With the release run's own draw, 40 draws checked 310 of the 384
windows (``scripts/drc_windows.py`` on their folders). No seed among the 115
probed reached the other 74, so they are listed here by place. 36 of them lie
wholly over an SRAM macro, whose GDS cell is empty, 20 partly over one, and
18 on the die's edge rows and columns, mostly in corners. The map shows the
die with north at the top, ``#`` for a checked window and ``.`` for one that no
draw reached::

    ..#.##.###.##.###.##.##.
    .##.##.###.##.###.##.###
    ###.##.###.##.###.##.###
    ###.##.###.##.###.##.###
    ########################
    .######################.
    ########################
    .#######################
    ########################
    .#######################
    ########################
    #####################.#.
    ##..##.###.##.###.##..##
    #.#.##.###.##.###.##...#
    ##..##.#.#.##.#...##.##.
    #.#.##.#.#.##..##.#..#..

Windows that no draw reached, by their lower-left corner in um (each is
9.67 um square)::

    y   0.0 to   9.7: x from 9.7, 29.0, 58.0, 77.4, 96.7, 125.7, 135.4, 164.4, 183.7, 193.4, 212.8, 222.4
    y   9.7 to  19.3: x from 19.3, 29.0, 58.0, 77.4, 96.7, 125.7, 145.1, 154.7, 164.4, 193.4, 222.4
    y  19.3 to  29.0: x from 9.7, 29.0, 58.0, 96.7, 125.7, 164.4, 193.4, 203.1, 212.8
    y  29.0 to  38.7: x from 19.3, 29.0, 58.0, 96.7, 125.7, 164.4, 193.4, 203.1
    y  38.7 to  48.3: x from 203.1, 222.4
    y  58.0 to  67.7: x from 0.0
    y  77.4 to  87.0: x from 0.0
    y  96.7 to 106.4: x from 0.0, 222.4
    y 116.0 to 125.7: x from 29.0, 58.0, 96.7, 125.7, 164.4, 193.4
    y 125.7 to 135.4: x from 29.0, 58.0, 96.7, 125.7, 164.4, 193.4
    y 135.4 to 145.0: x from 0.0, 29.0, 58.0, 96.7, 125.7, 164.4, 193.4
    y 145.0 to 154.7: x from 0.0, 9.7, 29.0, 58.0, 96.7, 125.7, 164.4, 193.4, 222.4

What was not run
----------------

Step 1 was not repeated after its 1.0 GHz fault check failed for lack of
disk space. The 3.85 mW per macro figures are scaled from the sign-off's
drop and were not run. 74 of the 384 DRC windows were checked by no draw.
