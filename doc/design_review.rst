Design review
=============

The plan was reviewed against the requirements before design work started,
and again in a second pass on the ports, the stream rules and the clock cells.
A third review covered the record spill that fixes S1, and its rows continue
the second review's numbering. Each row gives the failing case, its severity,
the fix that the specification now carries (or the reason for none), and the
test or run that covers it. A covering run named here has run on the final
database (runs, record 17) unless the row says otherwise, and what is still
open is kept in the open items list (signoff/pending). The runs that cover
S1, S10 and S11 to S20 belong to the RTL with the record spill, and none of
them has run yet. A fourth review covered the epoch rules of the sweep
control (S21 to S32). Its first five rows come from a review of the first
version of the rules, the others from a second review of the rules with
those five fixed, given only the requirements and the changed chapters. The
last row comes from the testbench's flush run. A fifth review read the
requirements, the constraints of the 1.1 GHz grade and its plan of changes
before the first full layout at 909 ps (S33 to S41). By then only a
placement and a clock tree at 909 ps had been built. A sixth review read the
requirements, the plan of the spare cells and the metal-only ECO, and the
flow, with one placement of the spare cells built (S42 to S51). A seventh
review read the cause of the ``threshold_flush`` miss, the specification's
new flush rule and the RTL fix of release 1.3 (S52 to S54), and an eighth
the second part of the fix that S52 asked for (S55 and S56). A ninth read
the whole fix with its third part, which S55 asked for (S57), and showed no
fault with a bound monitor of its aim over 26 bench runs and 14 runs of its
own with a short cap. A tenth review read the requirements, the window
chapter with epoch rule 5 and the carry-in's wait for a reserved port, the
cycle account of run 31 and the first RTL of that change (S58 to S65). It
ran the 12 sign-off entries and run 31's 100 sample draws with and without
EPOCH_CAP, with retire stalls timed to the carry-in and with late flushes,
on release 1.3, on that RTL and on it with each fix, with a bound monitor of
the final sweeps and of rule 5's joins.

An eleventh review read the requirements and the plan of the portrait
outline (floorplan document, section "Portrait outline") before its second
layout, with run 37's first layout and release 2.0's database to measure on
(S66 to S72). It recomputed the outline, pins, distances, bumps and IR with
scripts of its own and ran no flow or sign-off.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Component 100 of boundary j and component 105 of j+1 share bit
       B_j[100][105]. Both are read before the other's crossing write lands,
       both commit, and the bit is flipped twice.
     - serious
     - Sweeps alternate between even and odd boundaries, and a phase starts
       only after every update of the previous phase is written.
     - Slot protocol model with the rule switched off and on; testbench run
       ``diagonal``; RTL assertion that no boundary is read while a neighbour
       has decodes in flight.
   * - R2
     - The chain after a header (drain, retire, ingest, carry-in, two sweeps)
       takes 2,500 to 3,100 cycles near threshold, against 2,560.
     - serious
     - The epoch schedule bounds the period (Window store and control,
       section Epoch rules): the oldest boundary is swept first and retires
       before the next header, own commits are one-cycle writes, and the
       other boundaries' phase overlaps the ingest. At the threshold
       workload the slowest of 100 draws (seeds 1001 to 1100) takes 2,507
       cycles a boundary, and of a second 100 (seeds 2001 to 2100) 2,510
       (run 32).
     - Reference model epoch timeline at four, six and eight units; testbench
       ``workload`` (FIGURE block_cycles at most 2,560) with the three
       slowest draws in the sign-off bench; ``make sample`` and ``make
       sample-heldout`` for the two samples.
   * - R3
     - Decodes of j in flight when the ingest of j+1 ends apply their update
       to j+1, and the carry-in posts the same entry again, so both cancel.
     - serious
     - j+1 accepts updates from j only after j has drained and the carry-in
       starts.
     - Slot protocol model; testbench run ``inflight``.
   * - R4
     - A flush in mid-stream retires j with its B_j flips, then j+1 arrives
       as j plus one with raw syndromes and corrects the same bits again.
     - serious
     - A flush, BIST or numbering break ends the stream. The first boundary
       of a stream gets no carry-in.
     - Testbench run ``stream`` (flush in mid-stream, new stream, numbering
       break).
   * - R5
     - Group clock muxes switched on an untimed ``scan_en`` give runt pulses,
       and a free-running clk gives an unknown number of capture pulses.
     - serious
     - One cell per group ORs clk and test_clk, each gated by an enable
       latched while its clock is low. Test mode passes clk only as a
       two-pulse burst after ``scan_en`` falls.
     - Clock unit tests (stagger, burst, no glitch); netlist simulation of
       shift, capture and shift again; timing in all three modes;
       four-state simulation after reset.
   * - R6
     - Scanned divider flops stop the shift clocks in shift mode, and no port
       shows the divided clock's phase.
     - serious
     - The ring, the test_rst_n synchronizer and the capture controller stay
       out of scan. ``scan_phase`` shows group 0's phase.
     - Floorplan and scan target script (no clock-control flop in a chain);
       chain-shift simulation on the final netlist.
   * - R7
     - Clock insertion at SS with LVT cells is about 384 ps functional and
       496 ps through the divider, against 350 and 420.
     - serious
     - SLVT on every clock-path cell, and the ring drives enables only.
       Budget 100 ps trunk, 40 ps group cell, 190 ps tree.
     - Insertion and skew script on every routed run.
   * - R8
     - The 2.4% IR limit held at average power is about 3.8% at 1.25 times
       peak.
     - serious
     - Power for IR comes from the workload's busiest window, marked by
       FIGURE lines.
     - Sign-off power and IR over that window.
   * - R9
     - ``ing_ready`` clears one cycle after reset acts, so a beat is lost.
       Registers behind a closed clock gate never see the synchronous reset.
     - serious
     - ``ing_ready`` and ``ret_valid`` are gated by the synchronized reset.
       Every clock-gate enable includes the reset.
     - Testbench reset runs: each reset alone mid-traffic at its minimum
       length, both together from a random start, an access in the first
       cycle after each.
   * - R10
     - Three flips of one decode into one bank write at cycles 15, 16 and 19.
     - minor
     - The 16-cycle bound is stated for updates that find their bank free.
     - RTL assertion on uncontended updates; the reference model counts
       contended ones.
   * - R11
     - The retire output budget seemed to fail by 34 to 89 ps counted from
       the clk pin.
     - not a fault
     - Budgets count from the mean clock arrival at the port registers.
     - Sign-off port timing in func and capture at both corners.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A wrong but valid triple commits on a five-error component and fills
       its record. Neighbours then undo the wrong flips and fix two errors,
       and the merged record for the last three would need six entries, so
       the component is rejected in every later sweep.
     - serious
     - Fixed by the record spill. Rule 2 now limits only held entries,
       which the carry-in has still to read, and free entries leave the
       record on the retire port (Uaru-FEC specification, section Decoding
       rule; Window store and control, section Record spill). The reference
       model put the threshold at 0.00239 with the three-entry rule and at
       0.00440 without a record limit, and the spill rule must come within
       2% of the latter.
       The block period that the spill costs is still open (S12, S13).
     - Testbench runs ``s1_undo``, ``threshold``, ``workload`` and
       ``carry_hold`` (held entries reach the carry-in); reference model
       threshold (30 blocks of errors and 5 zero blocks, seeds 1 to 3, two
       sweeps per epoch, six slots). Run: the spill rule corrects every
       block up to 0.0044043, the same as the unlimited record (0.0023945
       with three entries), and every run passes on the frozen RTL. The
       ``threshold`` case does not tell the two rules apart at the RTL,
       because the RTL before the spill also corrects it in its schedule.
   * - S2
     - After a lost packet or a reset, a live block is taken for the known
       zero block, and correct low-half flips of the first boundary are
       rejected.
     - serious
     - The zero-block rule applies only when the header's zero-block flag is
       set. Without it, the first boundary flips positions below 512 and
       retires them as block k-1.
     - Testbench run ``stream`` with and without the flag.
   * - S3
     - The last block of a stream never becomes final, because no boundary
       k+1 follows.
     - serious
     - The end record carries a last-of-stream flag on the final boundary of
       every flush, which makes the boundary's own block final.
     - Testbench runs ``stream`` and ``workload`` (every stream ends in a
       flush).
   * - S4
     - After a reset in mid-packet, a leftover payload beat is parsed as a
       header and can execute as a command.
     - serious
     - ``ing_first`` marks header beats, and after reset the parser discards
       beats until it sees one.
     - Testbench run ``malformed`` (reset in mid-packet, rest offered).
   * - S5
     - With ``test_clk`` parked high from power-up, the group cells' test
       latches never open, and a random 1 stops a quarter of the registers.
     - serious
     - The test latch is clocked by ``test_clk`` AND ``test_mode``, so it
       sees a low clock in func mode and loads 0.
     - Clock unit test with ``test_clk`` high from time 0; testbench run
       ``test_clock``.
   * - S6
     - A flush could retire the newest boundaries without their final
       sweeps, which leaves correctable errors.
     - serious
     - During a flush every resident boundary keeps its sweeps and gets its
       two final sweeps as the oldest before it retires.
     - Testbench run ``stream`` (flush with correctable errors left).
   * - S7
     - A crossing update still in flight when its target boundary retires
       lands in the next boundary placed in that slot.
     - serious
     - A slot closes only when no update addressed to it is outstanding.
       Updates are queued only into ACTIVE slots or the running carry-in
       target, and the banks of a closed slot hold none.
     - Slot protocol model (found there); RTL assertions in the sweep
       control and the crossbar.
   * - S8
     - After a flush, the next boundary number with the zero-block flag
       clear flips bits of a block that the flush already made final, which
       repeats R4.
     - serious
     - The first boundary of a stream leaves the block before it alone when
       its number is the last retired boundary plus one, as well as with the
       flag.
     - Slot protocol model (found there); testbench run ``stream``.
   * - S9
     - Two units could commit own writes to one bank in the same cycle, when
       one unit had finished its half with decodes still in its locator and
       another took the other half. One write was lost.
     - serious
     - A bank half is handed to a unit only when no other unit reads that
       bank or has decodes of it in flight. The crossbar asserts that two own
       writes never meet on a bank.
     - Testbench run ``inflight`` with seeds 4 to 6 (found there).
   * - S10
     - The plan expects about 1,200 flips per block at the threshold. The
       decoder as specified corrects every block only up to about 626 errors
       per block (0.00239), because of S1.
     - minor
     - Fixed with S1. The workload runs at the threshold that the reference
       model gives for the spill rule.
     - Reference model threshold; testbench run ``workload`` at the new
       threshold. Run: the workload at 0.004418 corrects every block.

Review of the record spill
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S11
     - A spilled flip took its block number from the last walk. With
       boundaries 10 to 15 in slots 4, 5, 0, 1, 2 and 3, after the end
       record of 10 and before the walk of 11, a flip of slot 1 (boundary
       13) at 512 or above goes out as block 12. A new stream spills long
       before its first walk, when there is no walk number at all.
     - serious
     - A flip names the block of the boundary resident in its slot. The
       retire unit takes that number from the newest boundary's number and
       the slot distance, or from an oldest-boundary register loaded at the
       stream's first admission and incremented at every accepted end
       record (Window store and control, section Retire port).
     - Testbench runs ``workload`` and ``threshold``, which check the block
       of every flip record and must show both cases: a spill from a slot
       that is not the oldest between an end record and the next walk, and
       spills of a new stream before its first walk. Run: the frame model
       checks the block of every flip record in every run, and a copy whose
       spilled flips were named without the slot distance failed it.
   * - S12
     - Entries of 512 and above are held until the carry-in, which is 500
       to 565 of about 630 flips per block at 0.00239. Once free, they
       leave the record only when their component is decoded again, so the
       final walk is not about 512 cycles. At 0.0044, with 1,150 to 1,300
       flips per block, 50 to 80% of them left would make it 600 to 1,000.
     - serious
     - Measured and not critical. The walk takes about the larger of 512 cycles
       and the entries left (Window store and control, section Retire port).
       The reference model counts the entries left at the final walk, and
       the testbench measures the block period. If four units miss 2,432
       cycles at the threshold workload, the next step is a schedule change
       with a review of its own, for example a drain of the records of
       carried boundaries. More units are then only the fallback of S14.
     - Reference model count of the entries left at the final walk (389 on
       average, 570 at most); testbench run ``workload`` at the new
       threshold, where the walk takes 954 to 1,054 cycles and ends 505 to
       783 cycles before the next admission (run 18).
   * - S13
     - The final sweeps and the walk of the trial spill (about 1,000 and
       1,500 cycles) do not explain its period of 3,192 cycles. The chain of
       ingest, carry-in and two sweeps each of j and j+1 takes 2,371 cycles
       at 0.00239 and grows with the carry-in's entry count, and neither the
       spill nor more units shorten the carry-in, which is bound by the
       banks.
     - serious
     - Open. The block period is decided by the testbench's
       workload run at the new threshold, against a target of 2,432 cycles
       (limit 2,560) at four units with no cut sweep. The run prints the
       epoch timeline (admission, final sweeps done, walk start and end,
       last phase end) as notes.
     - Testbench run ``workload`` at the new threshold, with its timeline
       notes. Measured: 2,910 cycles at four units on the frozen RTL, after
       two changes that shortened the carry-in (run 18). The chain of
       ingest, carry-in and the single-slot sweeps of j and j+1 sets it,
       and the miss is listed in the sign-off's open items.
   * - S14
     - A fallback to five to eight units adds about 8,100 cells per unit,
       against an outline fixed at RTL freeze from the measured cells at
       52%, and it would not speed up the carry-in or the retire port.
     - serious
     - The spill adds about 200 flops (four spill registers and six carried
       flags) and some hundred cells of logic. The outline is sized again
       from the synthesis of the RTL with the spill when that RTL is frozen.
       More units stay a fallback that changes the outline and is sized as
       such.
     - Synthesis and outline sizing of the RTL with the spill. Run: 57,525
       cells and 10,267 flops at 435cade, and a die of 232.092 x 154.710 um
       sized from them (run 19).
   * - S15
     - With spills ahead of the walk and the lowest unit first, units 0 to
       2 can keep the port busy after a carry-in. Unit 3 then waits on a
       mandatory spill, and the oldest boundary's walk, which the next
       admission needs, gets no cycles.
     - minor
     - The port serves a held unit's spill register first, then the walk,
       then the other spill registers, and the units take turns within each
       class. The walk gives way to the third class only while its end
       record waits for spills of its slot (Window store and control,
       section Retire port).
     - Testbench runs ``workload`` (block period) and ``retire_stall``; RTL
       assertion that a unit is held only while its mandatory spill waits.
       Run: both pass, and the walk is never starved (run 18).
   * - S16
     - A long ``ret_ready`` stall fills the spill registers, a unit is held
       and its phase stops. With a non-zero cap the sweep chain slips, and
       an admission by the cap cuts a sweep that the same input with
       ``ret_ready`` high would not cut. The interface row that said sweeps
       go on while retire is held off was no longer true.
     - serious
     - The epoch timer skips every cycle in which a unit is held for a
       mandatory spill (Window store and control, section Final sweeps,
       retire and the epoch). The interface row now says that sweeps go on
       until a unit needs a mandatory spill, and the checked outcome is each
       block's XOR of the flip records before the end record that makes it
       final (Uaru-FEC interface, section Retire records).
     - Testbench run ``retire_stall``; RTL assertion that the epoch timer
       does not count while a unit is held. Run: ``retire_stall`` passes,
       and a copy whose epoch timer counted held cycles failed its cut-sweep
       comparison.
   * - S17
     - A reset while flips are spilled leaves tentative flips in up to seven
       blocks, among them flips whose undo was never sent. Before the spill
       a reset left partial flips only in blocks k-1 and k, and all of them
       final.
     - minor
     - The interface states the outcome (Uaru-FEC interface, section Where
       requests meet). The frame buffer must treat every block that no end
       record has made final as unknown, and the neighbour restarts the
       stream with the zero-block flag clear. The integration notes say so
       (section Syndrome generator and frame buffer).
     - Testbench run ``spill_reset``. Run: it passes, and a copy whose
       spill registers survived ``rst_n`` failed it.
   * - S18
     - The retire port no longer streams only the oldest boundary's flips,
       as the requirements describe it. Flips of blocks k-1 to k+5
       interleave and a position can be sent twice, so the frame buffer
       must handle young blocks and a flip followed by its undo.
     - minor
     - The interface records the changed contract (Retire records, and the
       rows of Where requests meet on spilled flips and the order rule per
       block). The integration notes tell the chip team that the frame
       buffer must hold every block that is not final and may apply flip
       records in any order (section Syndrome generator and frame buffer).
     - Testbench runs ``workload``, ``threshold`` and ``s1_undo`` (each
       block's XOR and the order rule), ``spill_flush``, ``spill_bist`` and
       ``spill_break`` (no spill left behind an end record or a stream's
       end). Run: all pass.
   * - S19
     - A miscorrection that is spilled at once and undone by the next decode
       of its component costs two port records and a record entry, where
       the undo used to cancel inside the record.
     - note
     - The reference model counts the pairs of a flip and its undo per
       block, and the port budget of S12 and S13 includes them.
     - Reference model threshold run (pair count); testbench run
       ``s1_undo``. Run: the model counts 137 pairs per block with the
       spill against 45 without, and the workload run sent 1,386 positions
       more than once over its 24 boundaries.
   * - S20
     - The locator had no ports for the carried flag, the spill register's
       state or the spilled entries, and the eager choice and the written
       record must come from one decision. The worst path of the flat trial
       synthesis is already inside the locator (-83 ps before placement).
     - note
     - New ports ``in_carried``, ``in_spill_free``, ``out_spill_count`` and
       ``out_spill_position`` (Uaru-FEC specification, section Unit
       interfaces). Stage 7 marks entries held or free, so stage 8 only
       selects, and ``advance`` falls while a mandatory spill waits for a
       loaded register.
     - RTL assertions (no held entry spilled, at most three entries kept, a
       register loaded only when empty); testbench runs ``s1_undo`` and
       ``threshold``; timing of the synthesis with the spill. The locator's
       own testbench checks the new ports, rule 2 and the spill per item.
       Run: the assertions hold in every run, and stage 8's merge came from
       -174 to -7 ps in the trial synthesis.

Review of the epoch rules
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S21
     - A slot counted without reads rejects nothing, so the end record's rejected
       count depends on whether a neighbour wrote the slot. On the first
       version, ``zero_block``'s first end record counted 1,024 rejected
       decodes where every decode of a flagged first boundary is rejected in
       every sweep (4,095, saturated).
     - minor
     - Every slot keeps the rejects of its last real sweep, and a sweep
       counted without reads adds them again (Window store and control,
       section Epoch rules). The field keeps its meaning in the interface.
     - ``zero_block`` with its original check; the probe compares every end
       record's count with the rejects at the unit outputs plus the repeats
       (it fired on a copy with the repeats forced to zero). Run: all pass
       on the RTL of run 22.
   * - S22
     - The carry-in target's second sweep moves into the next epoch. A flush or
       a numbering break ends the stream first, so the last shared block gets
       one alternation less than before the rules.
     - serious
     - During a flush the target owes two sweeps again, so the deferred
       sweep runs before the stream ends.
     - Reference model case ``flush_tail``, which the model corrects only with
       the deferred sweep, and the testbench's run ``threshold_flush`` on it
       (Verification). Run: it fails on a copy without the deferred sweep
       and passes on the RTL of run 22.
   * - S23
     - An admission that falls in the middle of a phase (3 of 23 in the
       ``inflight`` run) gave the epoch's first phase the wrong parity, so the
       carry-in read a source changed since its last sweep.
     - serious
     - The parity is taken at the next phase start, and the carry-in starts
       only after a sweep of its source in the epoch with no write since.
     - Probe checks on the first phase's parity and on the carry-in's source;
       they fired on copies with the old parity rule and with the carry-in
       started without the source's sweep. Run: silent on all runs, 5
       mid-phase admissions in ``inflight``.
   * - S24
     - The cut-sweep count of the first version followed the target's preset
       count, not the sweeps actually cut. ``three_flips`` expected cut sweeps
       at EPOCH_CAP's reset value and the rules cut none.
     - minor
     - A slot owes two sweeps, or one as the carry-in target, and a cap
       admission counts owed sweeps that did not run.
     - Probe check on every cap admission's count (fired on a copy that counts
       two less the count for every slot); ``three_flips`` sets EPOCH_CAP by
       a configuration packet to a value that cuts (Verification).
   * - S25
     - The specification, the window chapter and the reference model's epoch
       steps described the schedule before the rules, and an RTL comment named
       a zero-start flag that the code did not track.
     - note
     - All three rewritten; the RTL tracks the zero-start flag of every slot
       in its changed flags.
     - Reference model self-tests of the pair order and the sweeps an epoch;
       probe check that a skipped slot's carried and zero-start flags are
       unchanged.
   * - S26
     - Two phases of one parity in a row (rules 2 and 3) make the second count
       its slots as swept without reads, so "two sweeps an epoch" overstates
       what a slot gets.
     - minor
     - The two phases act as one. The window chapter gives the phases of an
       epoch as the workload run shows them, and the reference model runs
       the order as built.
     - Reference model threshold under the order as built; probe figure of
       skipped sweeps (89 in ``workload``).
   * - S27
     - At a cap admission the sweeps of the running phase were counted as cut
       and then credited to the new epoch.
     - minor
     - A phase running at an admission belongs to the old epoch, so its sweeps
       are neither cut nor counted again.
     - Probe check of the cut count at the end of such a phase (3 of 6 cap
       admissions in ``inflight``).
   * - S28
     - The first version held the epoch's first phase until the carry-in
       started. A payload with gaps (``ing_valid`` low inside it) then stopped
       every sweep, and the cap turned the wait into cut sweeps.
     - serious
     - The hold is gone. The carry-in follows a sweep of its source, which is
       swept again in a phase of its parity if a neighbour changed it while
       the carry-in waited.
     - ``zero_block`` (a payload beat held back 1,500 cycles), ``inflight``;
       probe check on the carry-in's source.
   * - S29
     - The specification still gave the frozen RTL's block period, and the
       rules give no bound on it.
     - note
     - The specification gives the measured period of the RTL with the rules
       and the chain that sets it (ingest, the source's sweep, the carry-in
       and three phases).
     - Testbench ``workload`` on three cases (runs, record 22).
   * - S30
     - The interface said that neither j nor j+1 is swept until the carry-in
       is written, but j is swept right before it.
     - minor
     - Reworded: from the carry-in's start to its end neither is swept.
     - Text only.
   * - S31
     - The text counted a phase running at the designation as a final sweep,
       but the RTL counts phases that end after it.
     - note
     - Text aligned with the RTL, which errs toward one more sweep.
     - Text only.
   * - S32
     - With the carry-in free to follow a repeated sweep of its source, the
       source could spend both its sweeps of the epoch before its carry-in,
       so only the target was swept after it. A flush then left 11 to 99
       errors in each of blocks 0107 to 010B of ``threshold_flush``.
     - serious
     - The carry-in source owes exactly one sweep after its carry-in, so
       every pair is decoded j, carry-in, j+1, j. The block period rose from
       2,349 to 2,506 cycles, still under the limit.
     - Testbench run ``threshold_flush`` (fails on the RTL before the fix,
       passes after); the probe's cut-count check counts the source's
       sweeps the same way.

Review of the 1.1 GHz grade
---------------------------

At 909 ps, with 30 ps of setup uncertainty, the ingest inputs, ``ing_ready``
and the BIST outputs have 429 ps inside the block (520 ps at 1.0 GHz), and
the retire outputs and ``ret_ready`` have 329 ps (420 ps). Budgets count
from the mean clock arrival at the registers, so the insertion itself is
not charged to the ports.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S33
     - ``make signoff``, the release steps and the early check named only
       the 1.0 GHz configuration, so a path with 50 ps of slack at 1000 ps
       and -40 ps at 909 ps would still have given SIGNOFF PASS.
     - serious
     - ``make signoff`` runs both configurations, one after the other, and
       the early check in CI runs both.
     - Run 24 (both verdicts); CI's early step.
   * - S34
     - The path from the reset synchronizer to ``ret_valid`` crosses the die
       and had +34.1 ps at placement with ideal clocks, before the port
       buffer and routing.
     - minor
     - Watched as a class of its own in the path reports at every stage.
       No change was needed.
     - Setup at SS in func of the 1.1 GHz configuration (run 24).
   * - S35
     - Useful skew bounded by the 80 ps skew limit would run into the 350 ps
       insertion limit first, since the latest sink sat at 336 ps.
     - minor
     - No useful skew is used. The tree is built as for release 1.0.
     - Clock check and the clocks item of both configurations (run 24).
   * - S36
     - The macro's 10% derate was set on its cell delay only, so its setup
       time at SS kept the typical figure.
     - minor
     - A late derate of 1.10 on the macro's timing checks, in the shared
       constraints. Hold keeps the typical figure, because an early derate
       would shorten it.
     - Slack items of both configurations (run 24).
   * - S37
     - Scaling the functional drop by total power for 3.85 mW per macro
       gives about 4% more, but the drop next to a macro can rise by up to
       the macros' own 10%.
     - note
     - The integration notes give both the scaled figure and the bound at
       1.10 times the sign-off drop, each marked as an estimate.
     - IR item of the 1.1 GHz configuration (run 24).
   * - S38
     - The ECO repaired hold with 2 ps of margin, so a touched path could end
       near +2 ps, and the 909 ps tree already read +5.5 ps at FF.
     - note
     - Hold is repaired with 8 ps of margin after the tree and 10 ps after
       routing and in the ECO.
     - Hold items at FF in every mode (run 24).
   * - S39
     - With the period in the synthesis key, views for 1.0 GHz built by
       setting the period would synthesize and route a second layout.
     - minor
     - The hand-off makes constraints for both grades from one database,
       with the period set only for their sessions. Models and chain views
       come from the 909 ps set.
     - Hand-off SDC check at both grades (run 24).
   * - S40
     - The clocks check's window for port registers might shrink with the
       period (5% of it, or 30 ps), and the reset synchronizer sits near the
       clock root.
     - note
     - None planned. The check of the 1.1 GHz configuration decides.
     - Clocks item of the 1.1 GHz configuration (run 24).
   * - S41
     - The workload case of seed 24 runs at 2,560 cycles, exactly the
       limit, so the new goal on the worst of three seeds has no margin.
     - note
     - None, since the count does not depend on the grade. The release notes
       say that the goal has no margin.
     - Goals item of both configurations (run 24).

Review of the spare cells and the metal-only ECO
------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S42
     - A late fix that delays the crossbar's grant by a cycle takes the
       nearest spare flop, c28, which the stitch stage put on group 2,
       while the crossbar runs on group 0. The equivalence checker finds no
       relation between registers on different group cells, and the
       spare's name matches no RTL register.
     - serious
     - The spare report gives the group of every spare flop. A fix takes a
       spare flop of its unit's group, or moves the spare's clock pin onto
       a leaf net of that group, which is a metal-only edit. The ECO's
       equivalence job pairs the spare flop with the RTL register.
     - Spare report (run 26); equivalence of the trial ECO (run 27).
   * - S43
     - The check that the ECO netlist differs from the unchanged RTL passes
       on any failing exit of the checker, so a time-out or a crash would
       read as proof that the fix is in.
     - serious
     - The check passes only on the checker's verdict of not equivalent.
       A time-out, a crash or an undecided point fails it.
     - The stage's planted cases, one of them a one-second budget (run 27).
   * - S44
     - Spare flops in the gaps at the die corners lie up to 170.8 um from the
       group cells, against 158.0 um for the farthest design flop, so the
       tree must reach further with 39 ps of insertion headroom.
     - minor
     - None. The latest sinks stay macros in the north row. Insertion from
       ``clk`` rose from 311.2 to 323.9 ps and skew from 32.9 to 41.0 ps, of
       which the first placement of the spares took 5.4 and 0.9 ps and the
       later placements the rest.
     - Clock check on the spare database (run 26).
   * - S45
     - The spare cells are 0.33 points of the core, so counting them puts
       the final 52.9% over the 53% ceiling. The clock and hold buffers of
       the spare flops carry no spare name and count as design cells.
     - note
     - Utilization counts the design's own cells, as the floorplan chapter
       says, and the floorplan check prints the figure with spares beside
       it. The README gives both.
     - Final utilization check (run 26).
   * - S46
     - The plan's mix table gave one and two TIELO cells, but a logic
       cluster has 41 inputs to tie and a small one 19, which need three
       and two at 16 pins a tie. The areas were 2.45 and 1.18 um2 against
       2.48 and 1.35.
     - minor
     - The table now gives the counts and areas that the stage builds.
     - Spare report (run 26).
   * - S47
     - The middle cluster of the grid stood on the rows where the clock tree
       stage puts the four group cells, so the legalizer moved the group
       cells off their column.
     - minor
     - A cluster within 6 um by 3 um of the die centre moves 6 um south.
     - Group cell places after the tree (run 26).
   * - S48
     - The ECO stage destroys the wires of every net that an edit touches, so
       a cut reset or enable net is routed again end to end, and its other
       loads get new parasitics that no buffer can be added for.
     - minor
     - None in the stage. Its timing reports at both grades and sign-off's
       timing on the ECO layout judge every path, and a fix that touches a
       clock net needs the clock check on the ECO database.
     - Timing of the trial ECO at both grades (run 27).
   * - S49
     - The base check compares the ECO layout with a release layout rebuilt
       in the same folder. If a tool version or a setting changed the
       rebuild, both would differ from the masks that were made, and the
       check would still pass.
     - serious
     - A committed digest of every base layer of release 1.2's GDS and of
       every instance's master, place and orientation
       (``eco/release_1g2.digest``, written by ``scripts/base_digest.py``
       from release 1.2's database). The rebuilt base and the ECO layout are
       both held to it. Closed in release 1.3.
     - ``make base-digest-check`` in the release run, and the planted faults
       ``base_digest_vt`` and ``base_digest_component`` (an extra LVT shape
       and a moved component, which the comparison with a rebuild passed).
   * - S50
     - A rerouted wire can fall in a DRC window that sign-off's draw leaves
       out (74 of 384 on release 1.1), and the stage did not stop on router
       or antenna violations.
     - minor
     - The stage prints the router's violation count, and the record lists
       the DRC windows that hold changed shapes and whether the draw
       checked them.
     - Trial ECO record (run 27).
   * - S51
     - Detailed placement warns of 149 tie outputs that hold too many pins.
       These are exactly the spare ties, so a real tie fault would be lost
       among them.
     - note
     - None in the flow. The spare check fails on a tie that drives anything
       but spare inputs.
     - Spare check's planted case (run 26).

Seventh and eighth reviews
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S52
     - A flush that starts while a carry-in waits or runs, in a window of
       three boundaries: the carry-in's source is the final boundary's
       successor and cannot be swept, so the final boundary takes both final
       sweeps with only an empty phase between them, and a chain through its
       rows is left unfinished (3 misses), with the first part of the fix as
       without it.
     - serious
     - During a flush no boundary is made final while a slot is in INGEST or
       CARRY. A full window already has its final boundary, whose successor
       is never the source.
     - Testbench run ``short_chain``, in the sign-off bench of release 1.3.
   * - S53
     - The specification cited a verification section on the flush sweeps
       that did not exist.
     - minor
     - Written (Verification, section Flush sweeps).
     - None.
   * - S54
     - The specification said that every pair keeps alternating until the
       older one retires, which S52's case broke.
     - minor
     - True with S52's fix, and the text says how.
     - Testbench run ``short_chain``.
   * - S55
     - A flush in a window of three or five boundaries whose carry-in ends
       in the first cycles of a phase of the oldest boundary's parity: the
       designation of S52 comes in that phase, which then counts as the first
       final sweep, and the phase after it takes the target's parity, which
       is the oldest's again. The pair stops alternating (3 misses with 14
       single errors added to ``short_chain``).
     - serious
     - During a flush no boundary is made final before the phase that the
       carry-in's end sets has started. From there the phases alternate.
     - Testbench run ``short_chain_late``, in the sign-off bench of release
       1.3.
   * - S56
     - The end records of a flush count every skipped phase of a slot
       again, and their number grows with the carry-in's length: 274 against
       79 in the review's case. The sentence that the count does not depend
       on a neighbour's writes no longer holds at a flush.
     - minor
     - None in the RTL. The specification and the integration notes say
       what the count means at a flush.
     - The probe's check of every end record's rejected count (rejects at
       the unit outputs plus the repeats of skipped sweeps) covers records
       formed at a flush: 5 of 12 in ``threshold_flush`` and in
       ``flush_chain`` at seed 1, one of them with repeats of skipped flush
       phases. A copy of the RTL that does not count skipped phases during a
       flush fails it once in each of those runs and three times in
       ``stream``. The probe is in the project's bench builds only.
   * - S57
     - With EPOCH_CAP set, an admission that fills the window can come while
       a phase that sweeps the oldest boundary still runs. That phase
       belongs to the old epoch but counts as the first final sweep, and the
       next phase has the same parity, so the oldest retires with no sweep of
       its successor between its final sweeps. This holds in release 1.2
       too, outside flushes, and no run reached it.
     - serious
     - Release 2.0: a phase that ran at the admission (``phase_stale``) is
       no final sweep, and an admission while a boundary is final (after a
       malformed packet) restarts its count of final sweeps. The RTL asserts
       that the final boundary's ACTIVE successor is swept between its two
       final sweeps.
     - ``capped_workload`` with EPOCH_CAP at its reset value on the sample
       draw of seed 1020 (``+case=sample_1020``, in the sign-off bench of
       release 2.0) reaches it on release 1.3, as do draws 1049, 1066, 1073
       and 1085 (S63); the bounded check of the sweep control
       (``make sweep-formal``) fails at step 39 on release 1.3's rule and at
       step 40 with the first part of the fix alone (the malformed packet),
       and finds no violation in 60 steps on release 2.0. It is bounded, not
       a proof for all depths. The assertion fires on release 1.2's flush
       rule in ``threshold_flush`` at seed 3 and in ``flush_chain``.

Tenth review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S58
     - The join mask was formed in the same ``always_comb`` loop as the
       parity mask and read a neighbour's bit before the loop had written it,
       so slot 0 joined the phase after the target's although slots 5 (the
       final boundary) and 1 were swept. The assertion that neighbours are
       never swept together failed (sample draw 1002, retire stall in
       epoch 11). Synthesis would have built the intended logic, so RTL
       simulation and the netlist differed.
     - serious
     - The join mask has its own ``always_comb`` after the parity mask.
     - Workload run of draw 1002 with ``ret_ready`` held low from the
       carry-in start in epoch 11 (``tb/uaru_fec_retire_stall.sv``): fails
       on the first RTL, passes with the fix. With the stall in epochs 6 to
       18, 92 of the 100 draws hit the assertion on the first RTL and none
       with the fix.
   * - S59
     - The carry-in started and ended inside the epoch's first phase,
       because a retire stall held units for mandatory spills, and the
       final boundary took its first final sweep there. The target's phase
       left out the final boundary's successor, which the next phase could
       not take since it swept the final boundary, so the final boundary
       retired with no sweep of its successor between its final sweeps
       (draw 1001, stall in epochs 6 to 18, block 0108 left with 4 errors).
     - serious
     - Rule 5 leaves a boundary out of the target's phase only when neither
       neighbour owes a sweep or final sweeps to the next phase, so it always
       joins (``due_next``).
     - Draw 1001 with the stall in epochs 6 to 18: the final-sweep monitor
       (``tb/uaru_fec_final_monitor.sv``) fires and 0108 keeps errors on the
       first RTL; passes with the fix. Over the 100 draws with that stall the
       monitor fires in 82 with only S58's fix and in none with both.
   * - S60
     - The joined phase is the last of an epoch, so with EPOCH_CAP at its
       reset value an admission often came while it ran (97 of 100 draws in
       ``capped_workload``). The joined boundary, now the oldest, was made
       final, the joined phase counted as its first final sweep and the next
       phase had its parity. S57's case, which left blocks with errors in
       draws 1035, 1049, 1064, 1073 and 1097.
     - serious
     - As S57: a phase that runs at the admission is no final sweep.
     - ``capped_workload`` on the 100 draws: five leave blocks with errors on
       the first RTL, none with the fix (99 pass, draw 1073 cuts 2 sweeps,
       S64).
   * - S61
     - A flush that arrived while the joined phase ran (``flush_chain`` with
       its flush 2,050 to 2,600 cycles after the last payload) made the
       joined boundary final at once. The joined phase counted as its first
       final sweep and the next phase, of its parity, as its second, so
       0107 retired with its successor last swept two phases before. No
       block was left with errors.
     - serious
     - A final sweep is a phase of the final boundary's own parity
       (``final_slot[0] == parity`` in ``final_swept``).
     - ``make review-late-flush``: ``flush_chain`` with its flush 1,000 to
       2,950 cycles after the last payload beat in steps of 50
       (``tb/uaru_fec_late_flush.sv``, bound into the locked testbench). At
       2,050 to 2,600 cycles the flush comes in the joined phase of the next
       final boundary. On a copy of the RTL without the fix these 12 delays
       fail with the final-sweep monitor's error and the RTL assertion of
       S57, and with the fix all 40 pass (runs, record 36). The bench's own
       checks pass in both, and the sign-off bench does not run the case.
   * - S62
     - Rule 5 did not say what happens to a boundary that cannot join, that
       it does not apply in a flush, or that an admission in the target's
       phase ends it, so "rule 5 changes no decode" was not true as written.
     - minor
     - Rule 5 rewritten. The RTL clears ``target_phase`` at an admission.
     - Monitor counts over the 100 draws: 1,546 boundaries left out, all
       1,546 joined.
   * - S63
     - S57's case on release 1.3: ``capped_workload`` at EPOCH_CAP's reset
       value reaches it in draws 1020, 1049, 1066, 1073 and 1085, with no
       block left with errors. Release 1.3 also cuts sweeps in 18 of the 100
       draws, where the sign-off run on the workload case cuts none.
     - note
     - Closed by S60's fix. With release 2.0, 99 of the 100 draws cut
       nothing.
     - ``capped_workload`` on the 100 draws, release 1.3 and 2.0.
   * - S64
     - EPOCH_CAP's reset value (2,560 cycles) still cuts 2 sweeps in draw
       1073 of the sample under release 2.0, whose slowest epochs exceed it.
       With ``ret_ready`` held low from each carry-in start to its end in
       epochs 6 to 18, release 1.3 leaves blocks with errors in 15 of the
       100 draws and release 2.0 in 14, with the final sweeps paired in
       both. The decoding margin at the threshold depends on the retire
       port's stalls.
     - note
     - None in this change. The threshold is specified with ``ret_ready``
       high, and the cap is the integrator's.
     - Stall and capped runs on the 100 draws.
   * - S65
     - Looked at without a fault: the carry-in's wait for a reserved port
       (a read waits at most two cycles and only in-flight hits are still
       refused), the repeat sum of a joined phase, unit classes from six
       units on, and ring adjacency of the oldest and newest slots, which
       only blocks a join.
     - note
     - None.
     - The 12 sign-off entries with the probe, and the 100 draws with the
       same period on every draw as the first RTL.

Eleventh review
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S66
     - Every macro stood upright, and a macro's ``clk`` pin sits at the top
       of its pin edge, so the north pair row's clock pins were at the far
       end of their macros from the group cells at the die centre. In run
       37 the farthest macro clock pin (bank 11) lay 150.9 um from the group
       cells against 114.1 um in release 2.0, and insertion from ``clk``
       was 335.8 ps against 309.9 ps, over the plan's budget of 330 ps,
       which the plan said would hold.
     - serious
     - The north row is flipped (R180 and MX, on a multiple of 48 nm plus
       24 nm), as release 2.0's north row is. The farthest macro clock pin
       is now 109.5 um away. Insertion stayed at 335.1 ps, because every
       sink is about 25 ps later than in release 2.0, the nearest too. The
       extra delay sits in the ``clk`` trunk ahead of the group cells, where
       the tree builder stacked more small buffers (floorplan document,
       section "Units"). It meets the limit of 350 ps, and the plan now says
       that it misses the budget.
     - Run 38: ``make clock-check OUTLINE=portrait``, 335.1 ps from
       ``clk`` and 348.0 ps through the divider. The floorplan check holds
       the north row flipped and fails on a copy with it upright.
   * - S67
     - The targets put ``test_*`` on the west edge and ``test_clk`` within
       10 um of the southwest corner. The plan put ``test_clk`` on the south
       edge, and the floorplan check accepted it only there.
     - serious
     - ``test_clk`` stands on the west edge on M4, 5.0 um from the corner,
       and the test pins start at 7 um. The die DEF was written again from
       the pin plan before the second layout.
     - Run 38, with ``frozen`` against the new die DEF in both portrait
       configurations. The floorplan check fails on a copy with
       ``test_clk`` on the south edge.
   * - S68
     - The IR verdict holds for a slice whose origin lies on the chip's
       bump grid. Slices side by side at a pitch of 154.818 um see the grid
       moved along x by 54.818 um a slice, with VDD and VSS swapped every
       50 um. A sheet model of the grid gave up to 1.91% on VSS at other
       offsets against 1.58% at the sign-off's.
     - serious
     - Sign-off's IR was run with the bump grid moved (``make ir-offsets
       OUTLINE=portrait``). Every offset measured meets 2.4%, the worst
       being VSS at 2.07% for the fourth slice of an abutted row. The
       integration notes give these figures, the chip's smaller share that
       follows from them, and the placement on the grid's period that keeps
       the sign-off's figure.
     - Run 39, five offsets. The other five offsets of an abutted row were
       not run.
   * - S69
     - The abstract closes M1 to M7 over the die, and all 49 test, BIST and
       scan pins stand on the west edge. Slices abutted side by side would
       leave them no way in.
     - minor
     - The integration notes ask the chip for a routing channel along each
       slice's west edge.
     - None. No chip top with two slices was routed.
   * - S70
     - The portrait branches of the floorplan check (2:3 die, macro
       columns, pair rows and their spacing, the portrait's pin sides) were
       never seen to fail, and the Checks section described only the 3:2
       outline.
     - minor
     - ``make check-floorplan-portrait-faults OUTLINE=portrait`` makes six
       bad copies of the placed DEF, each of which must fail with its own
       message, and CI runs it. The Checks section describes the portrait
       checks.
     - Run 38 and CI.
   * - S71
     - The plan's distance table gave no end points and two of its figures
       could not be reproduced, and the power section named M8 where
       release 2.0's M9 carries the current.
     - note
     - The table gives its end points and figures measured on run 38's and
       release 2.0's databases. The layers are named correctly.
     - None.
   * - S72
     - Looked at without a fault: the outline arithmetic (851 rows, 2,827
       sites, 35,906.9 um2), utilization, pin counts and pitches, macro
       snapping (channels 14.98 um, gaps 25.92 to 25.97 um, pins on M4
       tracks), taps, spare reach (14.4 um against a limit of 20 um), chain
       balance, port wires, macro read-data wires, SLVT share, routing and
       the flow's timing at 909 ps, bumps at the sign-off's offset, and the
       time of CI with the portrait steps.
     - note
     - None.
     - Sign-off of both portrait configurations (run 38).
