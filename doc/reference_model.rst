Reference model
===============

The reference model in ``model/`` is a Python model of the decoder, written
from the specification (sections Code, Bank word and Decoding rule) and from
the plan's rules for the window, the epoch and the carry-in. It has two levels.
The component decoder is bit-exact to the bank word and to the outputs of
``uaru_locator``. The window runs at transaction level: every sweep phase is
decoded as one batch, and a cycle model of the bank ports, the update queues
and the locator units gives its length. The model needs Python 3.11 and NumPy
only.

The model is the reference for which error patterns are decodable and for the
figures below. The testbench computes its syndromes from the case files on its
own.

Component decoder
-----------------

A word with a zero syndrome (bits 30:0) is not decoded. Otherwise Peterson's
solution for three errors gives the locator polynomial from S1, S3 and S5, and
a Chien search over all 1023 locators finds its roots. The candidate set is
kept only when its roots are distinct and its recomputed syndromes equal the
word's exactly. The parity bit then decides position 1023: a set of the wrong
parity gets 1023 added when it has fewer than three positions, and is dropped
otherwise. The result is the unique set E of at most three positions, or none.

The merge, rules 2 and 3, the spill and the crossing updates follow the
specification (Uaru-FEC specification, section Decoding rule). The decoder
takes the carried flag of the word's boundary and whether the unit's spill
register is free, and counts the held entries of the merged set M for rule 2.
Where the specification leaves an output open, the model decides as follows.

========================= =====================================================
output                    value in the model
========================= =====================================================
``out_record``            the merged record less the spilled entries on a
                          commit, otherwise bits 63:32 of the word read
``out_flip_position``     E in ascending order on a commit, otherwise zero
``out_flip_count``        size of E on a commit, otherwise zero
``out_spill_position``    the spilled entries in M's order on a commit,
                          otherwise zero
``out_spill_count``       number of spilled entries on a commit, otherwise
                          zero
``out_update_previous``   the update word for position 512 + r, on every
                          decode, committed or not
``out_update_next``       the update word for position r, likewise
reject reason             no solution, more than three held entries, or zero
                          start, counted in that order of precedence
========================= =====================================================

A decode that fails both rule 2 and rule 3 is counted under rule 3. Bit 31 is
ignored.

Two other forms of rule 2 are kept for study only, selected by the window's
``rule`` option. The three-entry record rejects a decode whose M holds more
than three entries, held or free, which was the rule before the spill. The
record without limit has no rule 2 at all. Neither of them spills.

Window
------

Each header starts an epoch, and the model runs these steps in it.

1. The boundary is written into the lowest free slot from the raw syndromes of
   its two blocks (ingest, 257 cycles), and its slot's carried flag is
   cleared. The block before the first boundary of a stream with the
   zero-block flag is taken as zero.
2. When the previous boundary j is resident, the carry-in walks j's records
   and posts one crossing update into the new boundary for every entry
   p >= 512. At its end j is carried.
3. When the window now holds six boundaries, the oldest gets its two final
   sweeps, alone, starting with the header. It is then retired.
4. After the carry-in and the oldest's sweeps, every other resident boundary
   is swept twice in phases that alternate between the new boundary's parity
   and the other.
5. The next header is accepted when those sweeps and the retire are done, or,
   with the cap on and the retire done, when the cap expires. Components not
   read by then are skipped, and each boundary whose sweep was cut or never
   started counts one cut sweep.

A flush, or a boundary number that is not the previous plus one, retires every
resident boundary oldest first without further sweeps. Crossing updates into an
absent or retiring boundary are dropped. Because a phase decodes only one
parity and its updates go only to the other, the decodes of a phase cannot
interact, so the batch gives the same result as any order within the phase.

The model does not know when a unit's spill register is free, so the
``spill`` option says how it is taken:

========== ====================================================================
spill      spill register at every commit
========== ====================================================================
eager      always free, so every commit spills up to three free entries (the
           default, and what the figures below use)
mandatory  always loaded, so only what does not fit into three entries is
           spilled
random     free or loaded at random, from a seed
keep       no spill at all, and the record grows as far as it needs to
========== ====================================================================

Held entries are never spilled, so decodes, rejects and the flips of every
block must come out the same under all four. A self-test checks this on a
stream in which rule 2 rejects a decode. A spilled entry goes to the frame
buffer in the phase that spills it. The model keeps every flip record and end
record in the order sent, and the cases check on every run that no flip record
of a block follows the end record that makes the block final.

The model checks after every epoch, when asked (``check=True``), that each
resident word holds exactly the syndrome of the errors still left in its bits,
counting every committed flip. This ties the carry-in and drop rules to the
code itself.

Cycle model
-----------

A bank does one access per cycle. In order of priority these are the write of
a read-modify-write (two cycles after its read), an own write, the read of the
head of the update queue, and a read by a unit. An own write uses the port 3
cycles after its decode leaves the locator, and a crossing update reaches its
queue in the cycle after and is read 2 cycles later at the earliest, so an
uncontended crossing write lands 15 cycles after the bank read. A queue head
whose address has a read-modify-write in flight waits. The crossbar takes at
most one update per bank and cycle, and a unit whose update is not taken is
held with its whole pipeline.

The work of a phase is cut into bank halves of 128 components. A free unit
takes the next half whose bank no other unit is reading, lower halves first.
The carry-in reads the two words at one address per cycle and posts through
the same queues. The walk of the oldest boundary takes the larger of 512
cycles and one cycle per record left, plus 3 cycles of latency. Spilled
entries are counted per epoch but take no cycles of the port in the model.
The port serves the walk ahead of every spill except that of a held unit
(Window store and control, section Retire port), and the model has no held
unit, because the port never stalls. Crossbar conflicts other than the one
grant per bank are not modelled.

The RTL window schedules in more detail than this (see the window
description): it interleaves the oldest boundary's final sweeps with phases of
the other parity, and its carry-in reads one record per cycle. The cases that
the testbench expects to be corrected therefore carry a margin, described
below.

Running the model
-----------------

================== ============================================================
command            what it does
================== ============================================================
make cases         regenerates the eight case files in ``tests/cases/``
                   (about 90 s on four workers)
make model-check   runs the self-tests, regenerates the cases under
                   ``build/model/cases`` and compares them with the committed
                   files, which must be exactly the cases in ``MODEL_CASES``
make model-report  prints the figures below (2 min 39 s on four workers)
================== ============================================================

``make cases`` first runs the threshold bisection of the spill rule and stops
if its first failing rate is no longer the workload rate.

The self-tests decode every single error, 4,000 random double and triple
errors (with position 1023 among them) and 2,500 quadruples that must be
rejected. They compare the decoder with an independent table decoder on 1,500
random syndromes and 750 error patterns of one to five errors, and check the
merge order, the update words, the zero-start rule, the syndrome invariant,
stream start, flush and numbering break, the 15-cycle loop, the queue limit
and the epoch cap.

For the spill they check rule 2 and the spill on 14 words whose outcome is
written out by hand (held and free entries, carried or not, register free or
loaded, a cancelled held entry, four held entries, position 1023), and on
3,000 random words that no held entry is ever spilled and no record keeps
more than three entries. A stream at 0.0044 (seed 21, 8 blocks), in which rule
2 rejects one decode, is run under all four spill settings, two of them
random, and must give the same decodes, rejects, committed flips and flips per
block each time. The output order check must find a flip record that was moved
behind its block's final end record.

These checks are also run once on a bad input, where they must fail: the
decoder checks with a decoder that drops position 1023, the held-entry words
with the three-entry rule and with a decoder that never sees the carried
flag, the spill-timing check with the three-entry rule (whose decodes do
depend on the spill), the record check with a spill of four held entries, and
the syndrome invariant, the zero-block flag rule, the output order and the
case file parser with a corrupted input. The other checks, the 3,000 random
words among them, have no such run.

Test cases
----------

A case file holds one hexadecimal value per line, after ``//`` comment lines
that give the generator, the command, the seed, the rate and what the model
predicts.

====== ==================================================================
line   content
====== ==================================================================
1      first boundary number, 16 bits
2      number of boundaries n
3 on   one 40-bit word per error, {6'b0, block[15:0], row[8:0], col[8:0]},
       sorted by block, row and column
last   ``FFFFFFFFFF``
====== ==================================================================

The stream offers boundaries first to first + n - 1 and then a flush. The first
boundary carries the zero-block flag, so the block before it is zero. The last
block is zero too, because no boundary after it corrects its columns. Errors
lie on blocks first to first + n - 2 at most. Every case starts at boundary
0100.

============ ==== ========== ========== ======= ==================================
case         seed rate       boundaries bytes   the model
============ ==== ========== ========== ======= ==================================
workload     21   0.004418   24         239,939 corrects every block, also with
                                                one sweep less
threshold    1    0.0035     24         193,542 corrects every block, also with
                                                one sweep less; the three-entry
                                                record leaves block 0108
s1_undo      41   (20        8          805     corrects every block, also with
                  errors)                       one sweep less; the three-entry
                                                record leaves block 0102
carry_hold   51   (26        8          833     corrects every block, also with
                  errors)                       one sweep less
retire_stall 61   (1,040     10         11,909  corrects every block, also with
                  errors)                       one sweep less; the three-entry
                                                record leaves blocks 0101, 0103,
                                                0105 and 0107
light        11   0.001      12         29,175  corrects every block
three_flips  21   (0.00313)  16         135,575 corrects every block at 4, 6 and
                                                8 units, cap on or off
diagonal     31   (0.00266)  12         84,809  corrects every block
============ ==== ========== ========== ======= ==================================

One sweep less means three more runs: without the first sweep after a
boundary's carry-in, without its last sweep before its final epoch, and
without its final sweeps. A case passes only when all four runs correct every
block.

``workload`` has errors on its first 19 blocks and 5 zero blocks after them,
so that every block with errors stays in the window for its whole life before
the flush. Its rate is the first rate above the spill rule's threshold on the
bisection grid (see Threshold), and its seed is the first from 1 up that
passes with one sweep less. Seeds 1 to 20 each leave a block with errors in
at least one of the four runs. ``threshold`` is built the same way at 0.0035, between the two
thresholds, and its seed is the first for which the three-entry record also
leaves a block with errors.

The next three cases are built from stall grids. A grid takes four rows of one
block and puts errors into the same three columns of each, and each row gets
two more errors, chosen so that its five errors decode to a wrong triple in
the row's own block. The row components commit the wrong triples while their
boundary is the newest, so the entries are held. After the next carry-in, the
next boundary undoes the triples and corrects the two extra errors, and each
row is left with the grid's three errors on top of its three entries. The
column components see four errors each and wait for the rows. A row can then
commit only if its record may merge six entries, which the spill allows and
the three-entry record does not. The case generator runs the model and checks
these commits for every row.

For example, row 338 of block 0102 in ``s1_undo`` has errors in columns 170,
421 and 434 (the grid) and 261 and 314. Its component in boundary 0102 decodes
them to the triple 166, 235 and 438 and commits positions 678, 747 and 950,
all held. After the carry-in into boundary 0103, components 166, 235, 438,
261 and 314 of 0103 correct one bit each, and component 338 of 0102 decodes
the grid columns. The spill sends 678, 747 and 950 and the record becomes
682, 933 and 946.

================ ==============================================================
case             what it holds
================ ==============================================================
``s1_undo``      one grid in block 0102, the failing case of design review S1
``carry_hold``   entries held through a carry-in. Row 316 of block 0101 has
                 errors in columns 388, 358, 158 and 194, and those rows of
                 block 0102 have two more errors each, so four components of
                 boundary 0102 commit one free entry and two held ones in its
                 first epoch. Eager spills send the free entry and must keep
                 the held ones for the carry-in. Row 407 of block 0102 is a
                 grid row with its wrong triple (172, 371, 425), which stays
                 held until the carry-in and is spilled after it. Its three
                 grid columns have three more errors each in block 0103, so
                 their components wait for the row.
``retire_stall`` 13 grids in each of blocks 0101, 0103, 0105 and 0107. In the
                 first phase of each of these boundaries after its carry-in,
                 52 rows merge six entries and spill three each, 208 such
                 commits in all, with 1,664 entries spilled and 624 left for
                 the walks when every register is free.
================ ==============================================================

``three_flips`` has three errors in every row and every column of every other
block (three disjoint random permutations), so every word of every boundary
starts with exactly three errors. ``diagonal`` has alternately one and two
errors per row and column of each block, all at B[a][b] with a and b in the
same group of eight consecutive indices. Both crossing words of every error
start with at most three errors, so both could decode it, which is the shared
bit of review finding R1. ``light`` has 2 zero blocks at its end. These three
cases are the same files as before the spill, and the model still corrects
them.

Figures
-------

All figures come from one run of ``make model-report`` with the seeds named
here.

Threshold
~~~~~~~~~

A run is 30 blocks of independent errors followed by 5 zero blocks, six slots,
two sweeps per epoch and no cap, for seeds 1, 2 and 3. The error patterns of
one seed are nested in the rate, so the bisection is monotone per seed. It
halves the range from 0.001 to 0.008 nine times, on rates rounded to seven
decimals.

=============================== ============================ ================
decoder                         every block corrected up to  first failure
=============================== ============================ ================
spill rule (as built)           0.0044043 (1,155 errors per  0.0044180
                                block)
three-entry record (study)      0.0023945 (628 errors per    0.0024081
                                block)
record without limit (study)    0.0044043                    0.0044180
=============================== ============================ ================

The spill rule reaches the same threshold as the record without limit. Both
fail first at 0.0044180 with one block of seed 1 and one of seed 2. The
record without limit was 12 entries wide in the runs before the spill, and
now grows as far as a record needs, which moved neither figure.

With the three-entry record the failure is a floor, not a waterfall: from
0.0025 to 0.0029 one block in 90 is left with errors. In the failing run at
0.00275 (seed 2) a word with seven errors miscorrected three positions and
filled its record. The crossing words then repaired those three bits and most
of its true errors, which left one true error whose decode needed a fourth
entry. Its crossing word had also filled its record the same way, so both
rejected the same bit to the end.

Rule 2 and the spill
~~~~~~~~~~~~~~~~~~~~

For each rule, the decodes rejected by rule 2 and the blocks left with
errors, summed over seeds 1, 2 and 3 (90 blocks):

========= ============== ============== ============== ============== ==============
rate      rejects, spill rejects, three left, spill    left, three    left, no limit
========= ============== ============== ============== ============== ==============
0.00239   0              125            0              0              0
0.00300   0              503            0              3              0
0.00350   0              1,662          0              8              0
0.00400   0              4,791          0              17             0
0.00420   2              9,016          0              53             0
0.00440   0              17,451         0              80             0
0.00460   0              25,632         63             88             63
========= ============== ============== ============== ============== ==============

The spill rule's entries in the same runs:

========= ============ ================== ================================
rate      spilled      left for the walks commits that merge more than
                                          three entries
========= ============ ================== ================================
0.00239   7,652        49,391             52
0.00300   16,156       56,571             193
0.00350   29,320       57,846             479
0.00400   52,134       52,075             957
0.00420   67,784       45,933             1,258
0.00440   91,729       36,250             1,634
0.00460   124,673      25,770             1,458
========= ============ ================== ================================

Rule 2 rejects only decodes of a boundary that is not yet carried, and only
2 did so over all these runs. At 0.00460 the spill rule leaves as many blocks
with errors as the record without limit. The entries walked are those left
in the records at the final walks of all 105 boundaries. They are mostly
entries of 512 and above that were held until the carry-in and not decoded
again, and they fall with the rate because fewer entries are committed while
their boundary is the newest (see the carry-in entries below). The oldest boundary's second final
sweep committed nothing in any of these runs. Run alone, it cannot, because
no neighbour is decoded between the two sweeps.

Epoch timeline
~~~~~~~~~~~~~~

Cycles after the header, mean over the 29 epochs with a full window (maximum
in parentheses), for the workload's seed 21 at its rate, with the cap off,
unbounded queues and every spill register free.

==================================== ============ ============ ============
step, rate 0.004418                  4 units      6 units      8 units
==================================== ============ ============ ============
ingest into the empty slot           257          257          257
carry-in entries                     382 (518)    382 (518)    382 (518)
ingest and carry-in end              700 (804)    700 (804)    700 (804)
oldest boundary's two sweeps end     532          532          532
entries spilled in the epoch         937 (1334)   937 (1334)   937 (1334)
records of the final walk            390 (571)    390 (571)    390 (571)
port records, spills and walk        1326 (1718)  1326 (1718)  1326 (1718)
end of the final walk                1049 (1106)  1049 (1106)  1049 (1106)
one sweep phase of the others        413 (712)    357 (712)    357 (712)
their two sweeps end                 2354 (2555)  2131 (2418)  2131 (2418)
next header accepted                 2354 (2555)  2131 (2418)  2131 (2418)
==================================== ============ ============ ============

The records of the final walk count the end record. The walk sends 389
entries on average and 570 at most, so it mostly takes its minimum of 512
cycles. With the record kept whole the same run walks 1,231 entries on
average and 1,327 at most. The port carries 1,326 records per epoch on
average and 1,718 at most, well below the epoch's length.

A position can now be sent twice, as a flip and later its undo. At 0.004418
the run sent 42,827 flip records for the 30 blocks, and 8,206 of them form
4,103 such pairs (137 per block). With the record kept whole, as before the
spill, the same decodes give 1,341 pairs, which are undos by the crossing
component. At 0.00458 (about 1,200 errors per block) the run sent 50,458
records with 7,360 pairs, against 1,888 with the record kept whole, the
final walk sends 286 entries on average against 1,303, and the next header is accepted after 2,311 (2,726) cycles at four units and 2,082
(2,592) at six and eight.

Six and eight units give the same figures, because a phase is then limited by
the bank ports. A phase with three boundaries reads six banks and one with two
reads four, so each needs at least 256 cycles plus the own writes, against
about 170 if the units set the rate. Four units stay within 2,560 cycles here,
but the mean of 2,354 is close to the 2,432 that the window aims at, and some
epochs are longer. These figures use unbounded queues, and a queue of two
entries adds about 200 cycles at four units (see Update queues).

With three errors in every word (``three_flips``, queue depth 16) the heavy
epochs carry in and retire 1,536 entries. Every flip of that case is committed
at 512 or above by the newest boundary and is held, so nothing is spilled.

=========== =========================== ================================
units       cap off: header accepted    cap 2,560: header accepted, cuts
=========== =========================== ================================
4           2578 (3188)                 2281 (2560), 36 cut sweeps
6           2372 (2932)                 2203 (2560), 36 cut sweeps
8           2372 (2932)                 2203 (2560), 36 cut sweeps
=========== =========================== ================================

The carry-in of 1,536 entries alone ends at cycle 1,868, because both of the
new boundary's banks take one read-modify-write every two cycles. The case is
corrected in every one of these runs.

Update queues
~~~~~~~~~~~~~

Updates waiting per bank (arrived and not yet granted, sampled every cycle in
the sweeps on every bank that takes crossing updates), seed 21, unbounded
queues.

======================= ================= ============= =========
load                    99th percentile   99.9th        maximum
======================= ================= ============= =========
0.004418, 4 units       5                 66            77
0.004418, 6 and 8 units 6                 67            77
0.00458, 4 units        8                 53            75
0.00458, 6 units        8                 56            75
======================= ================= ============= =========

The high tail comes from phases in which many decodes commit flips into one
neighbour. Mean epoch length at the workload rate against queue depth:

===== ======================== ========================
depth 4 units: mean (maximum)  6 units: mean (maximum)
===== ======================== ========================
2     2550 (2893)              2351 (2741)
4     2405 (2707)              2187 (2513)
8     2368 (2635)              2143 (2439)
16    2357 (2593)              2133 (2456)
none  2354 (2555)              2131 (2418)
===== ======================== ========================

At this rate the depth matters more than it did at 0.00239. With four units
and a depth of 2 the mean epoch is 2,550 cycles and the longest 2,893, past
the 2,560 limit, while a depth of 8 is within 1% of an unbounded queue. The
carry-in is held by any queue because it posts faster than a bank drains, so
its length is set by the drain rate rather than by the depth.

Limits of the model
-------------------

The model does not cover malformed packets, configuration writes, BIST,
resets, or back-pressure on the retire port. With the port never stalled no
unit is held for a mandatory spill, and with every register free the spill
figures give the most that can be spilled. Spilled entries take no port cycles
in the model. It runs the oldest boundary's final sweeps alone, before the
other boundaries' sweeps, and does not let the other sweeps start during the
carry-in. The threshold rests on three seeds of 30 blocks.
