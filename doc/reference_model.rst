Reference model
===============

The reference model in ``model/`` is a Python model of the decoder, written
from the specification (sections Code, Bank word and Decoding rule) and from
the rules for the window, the epoch and the carry-in (Window store and
control). It has two levels.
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

Each header starts an epoch. By default the model follows the epoch rules of
the sweep control (Window store and control, section Epoch rules) in these
steps, which we call the source-first steps. The order of the sweep
control as built differs around the ingest and is given after them.

1. The new boundary n is written into the lowest free slot from the raw
   syndromes of its two blocks (ingest, 257 cycles), and its slot's carried
   flag is cleared. The block before the first boundary of a stream with the
   zero-block flag is taken as zero.
2. When the window now holds six boundaries, the oldest is made final.
3. The first phase has the parity of the carry-in source n-1 and sweeps
   every resident boundary of that parity. The final boundary n-5 has this
   parity, so this is its first final sweep.
4. The carry-in then walks the records of n-1 and posts one crossing update
   into n for every entry p >= 512. At its end n-1 is carried. Crossing
   updates into n before that are dropped, because the flips they stand for
   are held entries of n-1, which the carry-in posts.
5. Phases then alternate, starting with the parity of n, until every
   boundary has the sweeps it owes to the epoch. n owes one, and every other
   resident boundary owes two, the first phase included. The final boundary
   retires after its second final sweep, and crossing updates into it are
   dropped from then on.
6. The next header is accepted when those sweeps and the retire are done,
   or, with the cap on and the retire done, when the cap expires. Components
   not read by then are skipped, and every owed sweep that was cut or never
   started counts as a cut sweep. The final boundary's sweeps are never cut.

A boundary that is unchanged since its last sweep is counted as swept
without decoding, as in the sweep control. Unchanged means that no crossing
update or carry-in update was written into it and its carried flag stayed
as it was. Such a sweep would reject the same words as the last one and
commit nothing, so it changes no decode. The model counts these sweeps and
the rejects that they repeat apart from the decodes (``skipped_sweeps`` and
``repeated_rejects``), and with ``check=True`` it decodes them anyway and
checks both.

With the window full, epoch n runs these steps:

========== ========================================================
step       boundaries
========== ========================================================
phase 1    n-1, n-3 and n-5 (final)
carry-in   n-1 into n
phase 2    n, n-2 and n-4
phase 3    n-1, n-3 and n-5, which then retires
phase 4    n-2 and n-4
========== ========================================================

Two neighbours j and j+1 have different parities, so no phase sweeps both,
and a decode of one reaches the other only through crossing updates that a
later phase reads. In the epoch of j+1, phase 1 sweeps j right before the
carry-in, phase 2 sweeps j+1 and phase 3 sweeps j again. j+1 owes nothing
more, so phase 4 leaves it out, and the next epoch opens with the second
sweep of j+1 as the source. From there phases 2, 3 and 4 alternate between
the two. Phase 1 of every epoch has the parity of phase 4 of the epoch
before, and every boundary that it sweeps besides the source was swept in
that phase 4 with no phase of the other parity since. It is therefore
unchanged and decodes nothing. Each pair is thus decoded in the order j,
carry-in, j+1, j, j+1, j and so on until j retires. The final boundary
keeps this order too. Phase 1 finds it unchanged, phase 3 decodes it after
phase 2 has swept its successor, and the updates of phase 4 into it are
dropped. The cases check this order on every run without a margin, timing
or study switch (``check_pair_order``).

A flush, or a boundary number that is not the previous plus one, starts
after the last epoch's sweeps. Each flush phase sweeps every resident
boundary of its parity, and a boundary unchanged since its last sweep is
counted without reads, as in an epoch. The first flush phase has the newest
boundary's parity, so it opens with the newest boundary's deferred sweep. In
the default steps the other boundaries of that parity were swept in the
epoch's last phase and are unchanged. The oldest is made final, gets two
final sweeps in phases of its parity and retires, then the next, until the
window is empty. Phases of the two parities alternate, so every pair keeps
being decoded in turn through the flush, and j+1 is swept between the two
final sweeps of j. The newest pair is decoded n-1, carry-in, n, n-1, n (the
deferred sweep), n-1, n and so on. In the sweep control the first flush
phase has the parity that the empty phases before the flush leave, and a
flush can also start during the last epoch. From then on every phase sweeps
all boundaries of its parity there too.

Release 1.2's flush (``flush_sweeps_all=False``) swept only the final
boundary and the boundaries that still owed sweeps, and the newest owed its
deferred sweep again. The newest pair was then decoded n-1, carry-in, n,
n-1, n (the deferred sweep), n-1 (final), n (final), and the other
boundaries got their final sweeps as a wave from the oldest, with no sweep
of a neighbour between the two final sweeps of a boundary. A relay chain
that needs j and j+1 to take turns more than once after the flush has
started is then left with errors. The testbench's run ``threshold_flush``
draws such a chain at seeds 3 and 5, and ``flush_chain`` holds the one of
seed 3 (see Test cases).

Crossing updates into an absent or retired boundary are dropped. Because a
phase decodes only one parity and its updates go only to the other, the
decodes of a phase cannot interact, so the batch gives the same result as
any order within the phase.

The window takes these options, which change the order only. The first
gives the order of the sweep control as built, and the others are for
study:

============================ =====================================================
option                       steps
============================ =====================================================
``ingest_phase=True``        after phase 1 a phase of n's parity without n runs
                             while the ingest runs, and the source's parity is
                             swept again before the carry-in. The source owes
                             one sweep after the carry-in.
``source_owes_one=False``    with ``ingest_phase``, the source owes no sweep
                             after its carry-in when it had both before it.
``schedule="oldest_first"``  the steps before the epoch rules. The oldest
                             boundary gets its two final sweeps alone, starting
                             with the header, and retires. The carry-in follows
                             the ingest, every other boundary is swept twice in
                             phases that alternate from the parity of n, and a
                             flush retires every boundary without sweeps.
``carry_phases=k``           k phases of the other boundaries run while the
                             carry-in runs. They leave out n-1 and n, and the
                             phase of n's parity follows them.
``flush_deferred=False``     a flush without the newest boundary's deferred
                             sweep. The newest boundary sits out the first flush
                             phase of its parity.
``flush_sweeps_all=False``   release 1.2's flush, which sweeps only the final
                             boundary and the boundaries that still owe sweeps.
``target_phase_pair=True``   rule 5 of Epoch rules. The phase of n's parity after
                             the carry-in sweeps only n, n-2 and the final
                             boundary, and the others of that parity that owe a
                             sweep join the next phase when neither neighbour
                             is swept there.
============================ =====================================================

The sweep control does not keep the default order. The model gives the
order of the sweep control as of commit 906c20b with ``ingest_phase=True``.
The carry-in there follows any sweep of its source, so the phase of n's
parity runs while the ingest runs, and the source is swept again right
before its carry-in because that phase changed it. At the end of the
carry-in the source owes exactly one sweep, whatever it had before. With the
window full, epoch n runs these steps:

========== ========================================================
step       boundaries
========== ========================================================
phase 1    n-1, n-3 and n-5 (final)
phase 2    n-2 and n-4, while the ingest runs
phase 3    n-1, n-3 and n-5, which then retires
carry-in   n-1 into n
phase 4    n, n-2 and n-4
phase 5    n-1
========== ========================================================

Every pair therefore starts j, carry-in, j+1, j, as in the default steps,
and at a flush the newest boundary's deferred sweep follows the sweep of n-1
in phase 5. The final boundary gets its second final sweep before the
carry-in, so every boundary retires two phases earlier than in the default
steps, and the source is swept three times in the epoch of its carry-in.
Phase 5 can change n and n-2, so phase 1 of the next epoch decodes them
again when it did, and n-2 is then decoded in phase 4 and in the next
phase 1 with no sweep of n-3 in between. The later sweeps of a pair are
thus not strictly in turn. Under this option the report's runs check the
pair order only up to the sweeps after the carry-in
(``check_pair_order(alternate=False)``).

With ``source_owes_one=False`` the model gives the order of the sweep
control at commit 6833987, before that rule. There phase 5 is missing, so
the source is not swept after its carry-in, and the deferred sweep at a
flush follows the newest boundary's own sweep and decodes nothing.

The sweep control also runs phases of other boundaries while the carry-in
runs, so how many phases fall between two sweeps of the other pairs depends
on the carry-in's length (``carry_phases``). The model does not combine this
with ``ingest_phase``. On the testbench's run ``threshold_flush`` at seed 3
(the case ``flush_chain``), the model with ``carry_phases=2`` gives the same
order of sweeps and carry-ins for every pair of neighbours as the trace of
the sweep control of release 1.2. That run has no phase during the ingest,
and the one epoch with a third phase during its carry-in only splits a phase
of the model into two. With release 1.2's flush the model then leaves blocks
010A and 010B with the same errors as the RTL, 3 and 9. With the flush that
sweeps every boundary it matches the trace of the fixed sweep control once
its first flush phase is given the parity that the RTL's empty phases left,
and both correct every block. The measured effect of each order is given
under Threshold and Test cases.

Rule 5 of Epoch rules (``target_phase_pair=True``) is written for the order
with two phases during the carry-in. With the window full, epoch n then runs
these steps, and release 1.3's order differs only in that n-4 is swept in
the target's phase:

========== ========================================================
step       boundaries
========== ========================================================
phase 1    n-1, n-3 and n-5 (final)
carry-in   n-1 into n, while phases 2 and 3 run
phase 2    n-2 and n-4
phase 3    n-3 and n-5, which then retires
phase 4    n and n-2
phase 5    n-1 and n-4
========== ========================================================

n-3 and n-5 have no sweep left after phase 3, so n-4 reads the same words in
phase 5 as it would in phase 4, and every decode is that of release 1.3's
order. ``sample.py`` runs this order as schedule ``release_2g0``. Release
1.3's order stays the model's default, because rule 5 does not fit the
default steps. There no phase runs during the carry-in, so phase 3 sweeps
n-3 and n-5 and n-4 can never join it. n-4 then takes both sweeps of the
epoch after phase 3 with no neighbour swept between, so the second reads
nothing, and the model leaves errors in 81 of the 100 sample draws that release 1.3's order leaves in 4
(run 31's seeds 1001 to 1100).

A copy of the sweep control with rule 5 was given a trace of every phase
start (its swept and skipped slots) and of the carry-ins, and was run on
the workload case and those 100 draws. With ``carry_phases=2`` the model
gives the same order of real sweeps and carry-ins for every pair of
neighbours in all 101 runs. Three phases give the same pair orders with fewer
phases alike, and one phase gives neither. Of the 2,323 epochs before the
last, 2,230 have the same real sweeps in every phase. In
90 the carry-in was long enough for a third phase, which swept n-2 on its
own before the target's phase, so a phase of the model is split in two. In
3 that phase also swept n-4, which the model sweeps in phase 5, with no
sweep of a neighbour between the two places. The last epoch differs only
in that the RTL's flush starts while its carry-in waits.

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
A boundary counted as unchanged takes no reads, and a phase that reads
nothing takes 4 cycles. The carry-in reads the two words at one address per
cycle and posts through the same queues. The walk of the final boundary
takes the larger of 512 cycles and one cycle per record left, plus 3 cycles
of latency. Spilled entries are counted per epoch but take no cycles of the
port in the model. The port serves the walk ahead of every spill except that
of a held unit (Window store and control, section Retire port), and the
model has no held unit, because the port never stalls. Crossbar conflicts
other than the one grant per bank are not modelled.

The phases run one after another. The carry-in starts at the later of the
ingest's end and the end of phase 1, and phase 2 starts when the carry-in
has ended. The walk of the final boundary starts after its second final
sweep and runs while phase 4 runs. The model does not run phases of other
boundaries while the carry-in or the ingest runs, as the sweep control does,
and in the sweep control the carry-in starts as soon as the source's banks
are written, not at the end of the phase. The model's epochs are therefore
long when the carry-in is long. With ``ingest_phase`` set, phases 1 to 3 run
from the header, and the carry-in starts at the later of the ingest's end
and the end of phase 3. With ``carry_phases`` set, those phases run
from the carry-in's start, and the next phase starts at the later of their
end and the carry-in's end, without the bank ports that the two share. The
carry-in of the sweep control also reads one record per cycle. The cases
that the testbench expects to be corrected therefore carry a margin,
described below.

Running the model
-----------------

================== ============================================================
command            what it does
================== ============================================================
make cases         regenerates the twelve case files in ``tests/cases/``
                   (70 s on four workers)
make model-check   runs the self-tests, regenerates the cases under
                   ``build/model/cases`` and compares them with the committed
                   files, which must be exactly the cases in ``MODEL_CASES``
make model-report  prints the figures below (11 min 29 s on four workers)
================== ============================================================

``make cases`` first runs the threshold bisection of the spill rule and stops
if its threshold has moved more than two grid steps from the workload rate.

The self-tests decode every single error, 4,000 random double and triple
errors (with position 1023 among them) and 2,500 quadruples that must be
rejected. They compare the decoder with an independent table decoder on 1,500
random syndromes and 750 error patterns of one to five errors, and check the
merge order, the update words, the zero-start rule, the syndrome invariant,
stream start, flush and numbering break, the 15-cycle loop, the queue limit
and the epoch cap under both schedules.

For the epoch steps they run a stream of the kind of ``flush_tail`` (seed 1,
twelve boundaries at the workload rate) with ``check=True``. It must be
corrected, its pairs must be decoded in the order given under Window (after
each carry-in its epoch sweeps the target and then the source), every
epoch must sweep the newest boundary once after its carry-in and every other
boundary twice, and every boundary must get two final sweeps, at the flush
too. The pair order is checked through the flush for every pair, and from
the flush on neighbours must be swept in turn, sweeps without reads
included, until one of them retires. Release 1.2's flush must keep the pair
order and the sweep counts and fail the turns at the flush. In the order as
built the same stream must keep the pair order up to the sweeps after each
carry-in, and its strict alternation must fail, as described under Window.
On another stream every sweep counted as unchanged must commit nothing and
reject as many decodes as the last real sweep. The cycle model must start
the carry-in after the ingest and phase 1 and the walk after the second final
sweep. ``flush_chain`` must be corrected, also with two phases during each
carry-in, and must keep errors in both orders under release 1.2's flush.
With rule 5 and two phases during each carry-in, the stream of the kind of
``flush_tail`` must sweep only the target and n-2 in the target's phase,
every boundary left out that owes a sweep must join the next phase unless a
neighbour is swept there, and the decodes, rejects and flips must equal
those of release 1.3's order.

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
case file parser with a corrupted input. The pair order must fail without the
deferred sweep at the flush under either flush rule, with two phases of the
others during the carry-in and with the oldest-first steps, its part up to
the sweeps after each carry-in with ``source_owes_one=False``, the sweep
count with the oldest-first steps, the turns at the flush with release
1.2's flush, the correction of ``flush_chain`` with release 1.2's flush, and
the unchanged sweeps with a window that forgets every change after each
phase. The check of rule 5 must fail on release 1.3's order and on a window
whose left-out boundaries never join the next phase. The other checks, the
3,000 random words, the cap and the cycle model's timeline among them, have
no such run.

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
boundary carries the zero-block flag, so the block before it is zero. Errors
lie on blocks first to first + n - 1. No boundary after the last one
corrects the columns of the last block, so only the row components of the
last boundary can correct its errors, and every case but ``flush_chain``
keeps it zero. Every case starts at boundary 0100.

============ ==== ========== ========== ======= ==================================
case         seed rate       boundaries bytes   the model
============ ==== ========== ========== ======= ==================================
workload     21   0.004418   24         239,913 corrects every block, also with
                                                one sweep less
workload_b   22   0.004418   24         242,245 corrects every block, also with
                                                one sweep less
workload_c   24   0.004418   24         241,728 corrects every block, also with
                                                one sweep less
flush_tail   1    0.004418   12         139,845 corrects every block, also with
                                                one sweep less; with release
                                                1.2's flush not with one sweep
                                                less, and without the deferred
                                                sweep it leaves block 0109
flush_chain  1    0.004418   12         140,390 corrects every block, also with
             and  and a                         one sweep less; with release
             3    chain                         1.2's flush it leaves blocks
                                                0109, 010A and 010B, with two
                                                phases during the carry-in
                                                010A and 010B
peak         1090 0.0045     24         248,051 corrects every block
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

One sweep less means three more runs: without the newest boundary's sweep in
the epoch of its carry-in, without a boundary's second sweep in the epoch
before its final one, and without the final sweeps, at the flush too. A case
passes only when all four runs correct every block.

``workload`` has errors on its first 19 blocks and 5 zero blocks after them,
so that every block with errors stays in the window for its whole life before
the flush. Its rate is the specification's threshold workload. It was the
first failing rate of the spill rule's bisection with the oldest-first steps,
and with the source-first steps the model corrects it (see Threshold).
``workload_b`` and ``workload_c`` are built the same way for more figures of
the block period. The three seeds are the first from 21 up that pass with one
sweep less, which gives 21, 22 and 24. The scan starts at 21, the first seed
from 1 up that passed with the oldest-first steps, so that ``workload`` stays
the case that the block period is measured on. With the source-first steps seeds
3, 8, 11, 12, 13, 15 and 19 pass too. ``threshold`` is built the same way at
0.0035, between the two thresholds, and its seed is the first from 1 up for
which the three-entry record also leaves a block with errors. That is still
seed 1, where the three-entry record leaves block 0108 and the spill rule
corrects every block in all four runs.

The seeds and comment lines of every case but ``flush_chain`` were found
under release 1.2's flush, and the generator still runs their searches and
predictions under it, so that the files stay as they are. It also checks
that the flush that sweeps every boundary corrects every case. The table
gives what the model does with the current flush, and release 1.2's where
it differs. Every case was run with both flushes, with one sweep less, with
the three-entry record and without the deferred sweep, and only
``flush_tail`` and ``flush_chain`` came out differently.

``peak`` is the input of the functional IR at the peak load ("Static IR
drop", section "Functional drop at the peak load"). It is built as
``workload`` at 0.0045, the first rate of the threshold bisection at which
the model in the RTL's order leaves a block with errors, and its seed is the
draw of 1001 to 1100 whose units and update queues are busiest in the RTL
(``make peak-screen``). Unlike the other cases, the generator does not
require it to be corrected, since it lies above the threshold. It is not one
of the testbench's sign-off runs.

``flush_tail`` ends with a flush while errors remain in its newest blocks. It
has errors on blocks 0100 to 010A, and only its last block is zero. Its seed
is the first from 1 up that the model corrects and that leaves a block with
errors without the newest boundary's deferred sweep at the flush
(``flush_deferred=False``), both with release 1.2's flush. When the flush
starts, 110 errors are left in blocks 0107 to 010A, and without the deferred
sweep block 0109 keeps some. With release 1.2's flush the case has no margin,
since with one sweep less the model leaves blocks 0107 to 010A.

``flush_chain`` is ``flush_tail`` with the relay chain that the testbench's
generator drew at seed 3 in run ``threshold_flush``, typed into the generator
as constants. Row A (4) of block 010A has errors in columns 211, 228, 131
and 165, and row B (273) in columns 228, 37, 105 and 107. Row 228 of block
010B has two more errors and rows 131, 165, 37, 105 and 107 three each, so
their components of 010B wait for the rows. Component 211 of 010B corrects
(A, 211) first. Then A decodes in 010A, component 228 of 010B decodes (B,
228) and its own two, B decodes in 010A, and the last three components of
010B follow. After two wrong decodes of components 75 and 336 of 0109, A
decodes only after the flush has started, so the rest of the chain needs
010A and 010B to be swept in turn during the flush. Release 1.2's flush
sweeps 010A twice as final and retires it before 010B's final sweeps, and B
is never decoded. The case is the only one with errors in its last block.

The end of a stream is sensitive to the order. The report runs every
committed case and the streams of seeds 1 to 49 built like ``flush_tail``
under each order, with both flushes:

=================================== ============== ========= ==================== ===========
order                               committed cases left     streams of seeds 1 to 49
                                    with errors              left with errors
----------------------------------- ------------------------ --------------------------------
flush                               every          release   every boundary       release 1.2
                                    boundary       1.2
=================================== ============== ========= ==================== ===========
as built (``ingest_phase``)         none           chain     none                 5 (1 block
                                                                                  each)
source first                        none           chain     none                 3 (1 block
                                                                                  each)
without the deferred sweep at the   none           tail,     none                 24
flush                                              chain
one phase during the carry-in       none           tail,     none                 28
                                                   chain
two phases during the carry-in      none           chain     none                 11
a phase during the ingest, source   none           tail,     8 (1 to 3 blocks     49 (2 to 9
not swept after its carry-in                       chain     each)                blocks each)
rule 5, two phases during the       none           chain     none                 11
carry-in
=================================== ============== ========= ==================== ===========

Rule 5 with two phases during the carry-in leaves the same blocks as release
1.3's order with two phases, case by case and seed by seed.

Under release 1.2's flush ``flush_tail`` (tail) keeps block 0109 without
the deferred sweep, 0107 and 0108 with one phase during the carry-in and
0107 to 010A with a phase during the ingest. ``flush_chain`` (chain) keeps
0109, 010A and 010B in the source-first steps and without the deferred
sweep, 010A and 010B as built and with two phases during the carry-in, and
0107 to 010B in the other two orders. Every other case is corrected under
every order and both flushes. With release 1.2's flush, in the order as
built, the newest boundary's deferred sweep at the flush follows a sweep of
n-1 (see Window), so ``flush_tail`` is corrected and 44 of the 49 streams
are, where the order before that rule left errors in all 49. The five that
keep errors (seeds 6, 27, 34, 37 and 47) each leave block 0108, as seeds 6,
16 and 30 do under the source-first steps.

The flush that sweeps every boundary corrects all of these streams except 8
in the order before the source's sweep after its carry-in (seeds 2, 5, 6,
18, 23, 30, 44 and 47). They keep errors in blocks 0100 to 0106, which are
final, or whose other boundary has retired, before the flush starts. Their
errors come from the epochs of that order, which leave the source unswept
after its carry-in, and no flush can reach them. The cases are chosen under
the source-first steps, and the generator does not run the order as built.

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

All figures come from the model report at commit d3ebbd4 with the changes of
this work (one run of ``make model-report``), with the seeds named here. It
runs the flush that sweeps every boundary, and the flush rows under Test
cases with both flushes. Against the figures that the report gave at
d3ebbd4 with release 1.2's flush, only those rows and the sweeps counted as
unchanged under Rule 2 and the spill have changed.

Threshold
~~~~~~~~~

A run is 30 blocks of independent errors followed by 5 zero blocks, six slots,
two sweeps per epoch and no cap, for seeds 1, 2 and 3. The error patterns of
one seed are nested in the rate, so the bisection is monotone per seed. It
halves the range from 0.001 to 0.008 nine times, on rates rounded to seven
decimals. One bisection took 10 to 33 s on four workers.

=========================================== ========================= =============
epoch steps and decoder                     every block corrected up  first failure
                                            to
=========================================== ========================= =============
as built (``ingest_phase``), spill rule     0.0045000 (1,180 errors   0.0045136
                                            per block)
as built, record without limit (study)      0.0045000                 0.0045136
source first, spill rule                    0.0044317 (1,162)         0.0044453
source first, three-entry record (study)    0.0023945 (628)           0.0024081
source first, record without limit (study)  0.0044317                 0.0044453
oldest first (study), spill rule            0.0044043 (1,155)         0.0044180
oldest first (study), record without limit  0.0044043                 0.0044180
one phase during the carry-in (study)       0.0044317                 0.0044453
two or three phases during the carry-in     0.0044863 (1,176)         0.0045000
(study)
phase during the ingest, source not swept   0.0043906 (1,151)         0.0044043
after its carry-in (study)
rule 5, two phases during the carry-in      0.0044863 (1,176)         0.0045000
rule 5, no phase during the carry-in        0.0043359 (1,137)         0.0043496
(study)
=========================================== ========================= =============

The study rows below the record without limit use the spill rule, and each
gave the same figures with the record without limit. In the order of the
sweep control as built the spill rule corrects every block up to 0.0045000,
which is 1.5% above the record without limit of the source-first steps
(0.0044317) and equal to the record without limit in the same order. Its
first failure is one block of seed 1 at 0.0045136. That is 2.5% above the
order before the source's sweep after its carry-in (0.0043906), which
differs from it in that sweep alone. The workload rate 0.004418 passes on all
three seeds in both the default and the as-built order.

With the source-first steps the spill rule reaches the record without
limit, at 0.0044317, which is 0.6% above the figure of both with the
oldest-first steps (0.0044043). With one phase of the others during the
carry-in the figure stays, and with two or three it rises by 1.2%.

Rule 5 with two phases during the carry-in, the order that the sweep
control runs with it, gives 0.0044863 as release 1.3's order with two
phases does, and every step of the two bisections left as many blocks per
seed. Without a phase during the carry-in the rule falls to 0.0043359, 2.2% below
the source-first steps and below the workload rate. The two rule 5 rows come
from one run of ``make model-report`` at commit f89a549 with the
``target_phase_pair`` option added.

With the three-entry record the failure is a floor, not a waterfall: at
0.00275, 0.0025312 and 0.0024218 one block of seed 2 is left with errors. In
the failing run at 0.00275 with the oldest-first steps, a word with seven
errors miscorrected three positions and filled its record. The crossing
words then repaired those three bits and most of its true errors, which left
one true error whose decode needed a fourth entry. Its crossing word had
also filled its record the same way, so both rejected the same bit to the
end.

Rule 2 and the spill
~~~~~~~~~~~~~~~~~~~~

For each rule, the decodes rejected by rule 2 and the blocks left with
errors, summed over seeds 1, 2 and 3 (90 blocks), with the source-first steps.
The rejects of sweeps counted as unchanged are not in these counts.

========= ============== ============== ============== ============== ==============
rate      rejects, spill rejects, three left, spill    left, three    left, no limit
========= ============== ============== ============== ============== ==============
0.00239   0              74             0              0              0
0.00300   0              334            0              3              0
0.00350   0              1,145          0              8              0
0.00400   0              3,552          0              17             0
0.00420   2              6,661          0              52             0
0.00440   0              12,961         0              80             0
0.00460   0              17,703         53             88             53
========= ============== ============== ============== ============== ==============

The spill rule's entries in the same runs, and how many of their 1,140
sweeps were counted as unchanged. With release 1.2's flush the report at
d3ebbd4 gave the same figures with 39 sweeps fewer in the flushes, all
counted as unchanged, 1,101 in all:

========= ============ ================== ================ ================
rate      spilled      left for the walks commits that     sweeps counted
                                          merge more than  as unchanged
                                          three entries
========= ============ ================== ================ ================
0.00239   7,652        49,391             52               803
0.00300   16,156       56,571             193              742
0.00350   29,320       57,846             479              682
0.00400   52,134       52,075             957              609
0.00420   67,784       45,933             1,258            555
0.00440   91,735       36,236             1,633            463
0.00460   123,741      25,687             1,447            329
========= ============ ================== ================ ================

Rule 2 rejects only decodes of a boundary that is not yet carried, and only
2 did so over all these runs. At 0.00460 the spill rule leaves as many blocks
with errors as the record without limit. The entries walked are those left
in the records at the final walks of all 105 boundaries. They are mostly
entries of 512 and above that were held until the carry-in and not decoded
again, and they fall with the rate because fewer entries are committed while
their boundary is the newest (see the carry-in entries below). At the
workload rate more than a third of all sweeps find their boundary unchanged,
most of them in phase 1 and the final boundary's first final sweep.

Epoch timeline
~~~~~~~~~~~~~~

Cycles after the header, mean over the 29 epochs with a full window (maximum
in parentheses), for the workload's seed 21 at its rate, with the cap off,
unbounded queues and every spill register free. The last column is the
oldest-first steps at four units.

===================================== ============ ============ ============ ============
step, rate 0.004418                   4 units      6 units      8 units      oldest first
===================================== ============ ============ ============ ============
ingest into the empty slot            257          257          257          257
source's phase ends, carry-in starts  311 (331)    311 (331)    311 (331)    257
carry-in entries                      382 (518)    382 (518)    382 (518)    382 (518)
carry-in ends                         754 (870)    754 (870)    754 (870)    700 (804)
final boundary's sweeps end           1650 (2084)  1559 (2079)  1559 (2079)  532
entries spilled in the epoch          945 (1641)   945 (1641)   945 (1641)   937 (1334)
records of the final walk             390 (571)    390 (571)    390 (571)    390 (571)
port records, spills and walk         1335 (1981)  1335 (1981)  1335 (1981)  1326 (1718)
end of the final walk                 2167 (2599)  2077 (2594)  2077 (2594)  1049 (1106)
one sweep phase                       365 (905)    342 (907)    342 (907)    413 (712)
sweeps end                            1928 (2403)  1837 (2398)  1837 (2398)  2354 (2555)
next header accepted                  2167 (2599)  2077 (2594)  2077 (2594)  2354 (2555)
===================================== ============ ============ ============ ============

With the source-first steps the final walk sets the epoch. It starts after the
second final sweep in phase 3, which the model runs after the carry-in, and
it takes at least 515 cycles. The sweeps end earlier, at 1,928 cycles on
average at four units against 2,354 with the oldest-first steps, since
phase 1 mostly sweeps the source alone and every sweep counted as unchanged
takes no reads. In the sweep control, phases of the other boundaries run
while the carry-in runs, so the second final sweep and the walk can start
earlier than here (see Cycle model).

The records of the final walk count the end record. The walk sends 389
entries on average and 570 at most, so it mostly takes its minimum of 512
cycles. With the record kept whole the same run walks 1,231 entries on
average and 1,327 at most. The port carries 1,335 records per epoch on
average and 1,981 at most, below the epoch's length.

A position can now be sent twice, as a flip and later its undo. At 0.004418
the run sent 42,827 flip records for the 30 blocks, and 8,206 of them form
4,103 such pairs (137 per block), the same as with the oldest-first steps.
With the record kept whole, as before the spill, the same decodes give 1,341
pairs, which are undos by the crossing component. At 0.00458 (about 1,200
errors per block) the run sent 50,438 records with 7,351 pairs, against
1,883 with the record kept whole, and the final walk sends 286 entries on
average against 1,303. The next header is then accepted after 2,183
(2,612) cycles at four units and 1,980 (2,492) at six.

Six and eight units give nearly the same figures, because a phase is then
limited by the bank ports. A phase with three boundaries reads six banks and
one with two reads four, so each needs at least 256 cycles plus the own
writes, against about 170 if the units set the rate. Four units stay within
2,560 cycles here on average, and the longest epoch takes 2,599. These
figures use unbounded queues, and a queue of two entries adds about 215
cycles at four units (see Update queues).

With three errors in every word (``three_flips``, queue depth 16) every
other epoch carries in and retires 1,536 entries. Every flip of that case is
committed at 512 or above by the newest boundary and is held, so nothing is
spilled. The carry-in alone ends at cycle 1,868, because both of the new
boundary's banks take one read-modify-write every two cycles. With the
source-first steps the walk of 1,537 records starts after the second final
sweep, which follows that carry-in, so the heavy epochs end at up to 3,940
cycles with the walk and no phase starts after a cap of 2,560.

=========== =========================== ================================
units       cap off: header accepted    cap 2,560: header accepted, cuts
=========== =========================== ================================
4           2859 (3940)                 2859 (3940), no cut sweep
6           2859 (3940)                 2859 (3940), no cut sweep
8           2859 (3940)                 2859 (3940), no cut sweep
=========== =========================== ================================

With the oldest-first steps the same case took 2,578 (3,188) cycles at four
units with the cap off and cut 36 sweeps at the cap. The case is corrected in
every one of these runs. A self-test takes a cap of 2,000 to see the cut
with the source-first steps.

Update queues
~~~~~~~~~~~~~

Updates waiting per bank (arrived and not yet granted, sampled every cycle in
the sweeps on every bank that takes crossing updates), seed 21, unbounded
queues, source-first steps. A sweep counted as unchanged takes no cycles, so
fewer quiet cycles are sampled than with the oldest-first steps.

======================= ================= ============= =========
load                    99th percentile   99.9th        maximum
======================= ================= ============= =========
0.004418, 4 units       16                119           135
0.004418, 6 and 8 units 29                154           169
0.00458, 4 units        10                88            101
0.00458, 6 units        19                108           124
======================= ================= ============= =========

The high tail comes from phases in which many decodes commit flips into one
neighbour. Mean epoch length at the workload rate against queue depth:

===== ======================== ========================
depth 4 units: mean (maximum)  6 units: mean (maximum)
===== ======================== ========================
2     2382 (2902)              2310 (2851)
4     2245 (2775)              2180 (2766)
8     2190 (2690)              2117 (2706)
16    2171 (2649)              2087 (2670)
none  2167 (2599)              2077 (2594)
===== ======================== ========================

With four units and a depth of 2 the mean epoch is 2,382 cycles and the
longest 2,902, past the 2,560 limit, while a depth of 8 is within 1% of an
unbounded queue. The carry-in is held by any queue because it posts faster
than a bank drains, so its length is set by the drain rate rather than by
the depth.

Limits of the model
-------------------

The model does not cover malformed packets, configuration writes, BIST,
resets, or back-pressure on the retire port. With the port never stalled no
unit is held for a mandatory spill, and with every register free the spill
figures give the most that can be spilled. Spilled entries take no port cycles
in the model. It runs its phases one after another and lets no phase run
during the carry-in except with ``carry_phases``, so its epochs are not those
of the sweep control (see Cycle model). The epoch timeline, record and queue
figures are for the source-first steps and were not run in the order as
built. A flush starts after the last epoch's sweeps and opens with the
newest boundary's parity, where the sweep control starts it at once with
the parity that its empty phases leave. The threshold rests on three seeds
of 30 blocks.
