38: Portrait outline after its review, signed off
==================================================

The second layout of the portrait outline takes the fixes of the eleventh
design review: the north pair row is flipped (S66), ``test_clk`` stands on
the west edge 5.0 um from the corner (S67), and the floorplan check holds
both (S70). The die DEF was written again from the pin plan, whose order is
still run 37's. ``make backend OUTLINE=portrait THREADS=8`` built it at
commit aaad382 in 7 min 58 s (database key 5c97d45f9de0), and the hand-off
views, the digest of its base layers and the sign-off followed at the same
commit.

Layout
------

Global routing ended with 12 gcell edges over the adjusted capacity, all
with free tracks, the tightest at (60.4, 144.8) um with 101% of what
detailed routing can fill. The router left no violation, after routing and
after the ECO round.

=============================== ================= ======================
figure                          run 38            release 2.0 (run 32)
=============================== ================= ======================
utilization, placed and final   51.0%, 52.4%      --, 52.5%
setup at SS, 909 ps (flow)      +14.53 ps         +15.0 ps
hold at FF (flow)               +11.88 ps         +11.8 ps
SLVT, before and after recovery 6.48%, 3.02%      7.31%, 3.04%
leakage at SS, before and after 2.617, 2.484 mW   2.631, 2.474 mW
insertion from ``clk``          335.1 ps          309.9 ps
insertion through the divider   348.0 ps          329.3 ps
skew, ``clk`` and shift         30.0, 27.0 ps     30.5, 27.5 ps
chains                          16, 646 to 657    16, 647 to 658
spare cells                     59 clusters,      59 clusters,
                                farthest 14.5 um  farthest 15.1 um
=============================== ================= ======================

Flipping the north row brought the farthest macro clock pin from 150.9 to
109.5 um from the group cells, but insertion fell only from 335.8 to 335.1
ps. Every sink of the tree is about 25 ps later than in release 2.0, the
earliest flop too (305.1 against 279.4 ps), and the group cells' inputs see
``clk`` 91 to 122 ps after the pin against 90 to 105 ps. The tree builder put
the trunk's root buffer at (22.7, 57.2) um and stacked eight small buffers
beside the group cells, where release 2.0's trunk has three. The insertion
meets the limit of 350 ps and not the plan's budget of 330 ps. No attempt
was made on the trunk in this run.

Sign-off
--------

``signoff run signoff/uaru_fec_portrait_1g1.toml -j 10 --record``, then the
same for ``signoff/uaru_fec_portrait.toml``, one after the other:

======================== ========================= =========================
figure                   1.0 GHz                   1.1 GHz
======================== ========================= =========================
first run                SIGNOFF PASS, 31 checks   30 checks pass, ``faults``
                                                   fails (below)
repeated run             --                        SIGNOFF PASS, 32 checks
setup at SS              +111.1 ps                 +20.1 ps
hold at FF               +11.8 ps                  +11.8 ps
power, busiest window    99.64 mW                  105.18 mW
IR, VDD and VSS          1.25%, 1.51%              1.31%, 1.59%
worst IR pins            banks 11 and 9            banks 11 and 9
======================== ========================= =========================

The worst IR pins of both rails are macro supply pins in the east column,
bank 11 for VDD and bank 9 for VSS.

The 1.1 GHz run failed ``faults`` on ``portrait_bump_off_strap``: its plant
moved a source in the landscape outline's settings, so the portrait's check
still passed. The plant now edits the settings of the outline that it is
given, and ``signoff run signoff/uaru_fec_portrait_1g1.toml --only faults``
then passed 6 of 6. The 1.0 GHz run, started after that change, passed its
six. The whole 1.1 GHz run was then repeated on the same database at
commit 45797f8 (``signoff run signoff/uaru_fec_portrait_1g1.toml -j 12``)
and gave SIGNOFF PASS with 32 checks, ``faults`` 6 of 6 and ``record`` 35 of
35 against the figures recorded by the first run. The seven faults planted
only at a release did not run. ``frozen``
passed against the new die DEF at both grades. ``drc`` ran the default draw,
77 of the 384 windows.

Hand-off views and own checks
-----------------------------

``make handoff-views OUTLINE=portrait`` and ``make handoff-check
OUTLINE=portrait`` (2 min 28 s and 4 min 30 s): every arc of the four models
lies within the check's tolerance, and the damaged, the short and the
swapped models fail. The views are committed. The own checks of
``scripts/signoff_all.sh`` for the portrait outline were run one by one:

=================================== ===========================================
check                               result
=================================== ===========================================
die DEF and its bad input           pass, the moved ``clk`` fails it
bump sources against the DEF        pass, 32 and 28
Vt mix                              2.9% SLVT
floorplan and scan targets          pass, and the six portrait bad inputs fail
utilization of the final database   52.4%
spare cells and their bad database  pass, farthest cell 14.5 um
base digest and its faults          pass
scan shift on the final netlist     16 chains, no miss
shift IR                            0.441% VDD, 0.413% VSS
clock check                         pass (above)
=================================== ===========================================

Release 2.0 at the head
-----------------------

The portrait outline's branches changed the flow scripts that release 2.0's
stages are keyed on. ``make backend THREADS=8`` rebuilt release 2.0's layout
at the head in 7 min 38 s. Its final DEF is byte-identical to release run
35's, and ``make base-digest-check`` passes on it. Its stage key is now
8cd0452addb0, so ``handoff/source.txt`` names that key, and the landscape
views, made again, differ from the committed ones only in the line that
names their database. The landscape configurations were not run again in
this run.

Metal-only ECO stage on the portrait base
-----------------------------------------

The trial ECO of release 1.2 (``eco/trial``) names that release's netlist
and stops on the portrait base at its first edit of a synthesized gate
(``_081547_ (AO32x1_ASAP7_75t_L) has no pin A``), so it was not used. A
test edit list, ``tests/cases/eco/spare_load``, takes one spare inverter
off its tie and loads it on ``scan_en`` with its output open, a metal change
that changes no logic. ``make metal-eco ECO=tests/cases/eco/spare_load
OUTLINE=portrait`` made it on run 38's database with no router violation,
and ``make metal-eco-base`` held it to the portrait digest (37 of 37 base
layers and every instance equal, PASS). The stage's planted faults then
failed with their own messages on the portrait base: the four bad edit lists
and the moved cell, and the eight bad layouts of the base check. The two
equivalence faults were not run, because this edit list has no RTL change
for them to be proved against.

DRC windows
-----------

Each sign-off draw runs the deck on 77 of the die's 384 windows (16 by 24 on
the portrait die), chosen by its seed. Besides the default draw of the 1.0
GHz run, ``signoff run signoff/uaru_fec_portrait.toml --only drc --seed N
-j 2`` ran seeds 2 to 6 on run 38's layout, 18 to 20 minutes each, and every
draw passed. ``scripts/drc_windows.py --map`` joins them: 212 of the 384
windows were checked, and 172 were not. In the map below north is at the
top and ``#`` marks a checked window. 145 of the 172 windows left lie in
the five window columns at each side, over the macro columns and their
channels, as on release 2.0's layout, where
46 draws still left 28 windows over SRAMs. No seed was probed or chosen for
its windows in this run.

::

   ......##.##.....
   #.....#.###..#..
   ......#####....#
   ......#####..#..
   .#...######.##..
   ...#.#####..###.
   ..#..##.##...#..
   ####.####.###.##
   .###############
   .##########.##..
   .###.######.##..
   #.##.####.#.....
   .###.###.#####..
   ...#.######.#...
   .#############..
   .#####.######..#
   .##########.##..
   ..##..#####.##..
   ..##.#########..
   ..#..######.####
   ..#...###.#....#
   .###.#####.#....
   ##.#..#.#.......
   ................
