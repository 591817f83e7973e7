Verification
============

The top-level testbench, ``uaru_fec_tb`` in ``tb/uaru_fec_tb.sv``, drives
Uaru-FEC only through its ports and judges only what leaves them. It was
written from the specification, the interface description and the window
store description, not from the RTL. The bench makes its own error patterns or
reads the reference model's cases, computes every boundary's syndromes from
the code's definition (Uaru-FEC specification, section Code), sends them as
syndrome packets and checks the retire stream against the injected errors.

In the make builds a probe, ``uaru_fec_probe`` in ``tb/uaru_fec_probe.sv``, is
bound into the design. It watches signals inside the block, adds a few checks
that the ports cannot make and prints the activity figures for power. The
sign-off bench is the same testbench without the probe, because sign-off runs
the bench on the flat netlists too and allows no reach inside the design.

How the bench works
-------------------

An error pattern is a set of (block, row, column) positions. For boundary k
the bench adds the single-error syndrome of every error of block k-1 at
position row into component column, and of every error of block k at
position 512 + column into component row, with the field tables built from
x^10 + x^3 + 1. The 512 words go out as 256 payload beats behind a header.

A scoreboard follows the block through the ports alone. It parses every
accepted ingest beat as the interface description says a packet is parsed,
so it knows which boundaries were admitted, which packets were malformed,
where a stream ends and what EPOCH_CAP holds. Each admitted boundary joins a
queue of resident boundaries.

The frame buffer is modelled per stream as the set of positions where the
flips received so far and the injected errors differ. Every flip record
toggles its position, in whatever order the records come, and a position
may come twice (a spilled flip and its later undo). When an end record makes
a block final, the set must hold nothing of that block. This is the outcome
that the interface description defines (Uaru-FEC interface, section Retire
records): each block's XOR of the flip records that arrive before the end
record that makes it final. The checks that the walk alone once allowed, that
a component's flips come in component order, are distinct and number at most
three, were dropped with the record spill, since spilled flips interleave
with the walk and a flip and its undo repeat a position.

Each flip record must name a block from k-1 to the newest resident boundary,
with k the oldest. A flip of a block that an end record has already made
final breaks the one rule on order and is a miss. Block b gets flips from
boundary b at positions of 512 and above, which stay held until the carry-in
from b into b+1 has ended, and from b+1 below 512, which is swept only after
that carry-in. The carry-in reads 512 records at one per cycle from the end
of b+1's ingest, so the bench counts a flip of block b as a miss when it
comes within 512 cycles of the last payload beat of b+1, or when b has no
successor and is not the last boundary of an ended stream in its walk. The
only exception is block k-1 of a stream's first boundary, whose flips below
512 are free from its first sweep.

Inputs change on the falling edge of ``clk`` and every check samples on the
rising edge. Idle ingest cycles carry random data, header bits that the
interface description says are ignored carry random values, and ``scan_in``
carries noise in func mode. Half the headers of other types than
configuration write carry register address 0 and a small register value in
their ignored bits, which must not change EPOCH_CAP. Every random draw comes
from the bench's own generators, one per process and one draw per statement,
so a run gives the same stimulus in every simulator.

Runs are selected by ``+test=NAME``, and a comma-separated list runs them in
order. Each run resets the block, reseeds the generators from its own name
and clears the scoreboard's counts, so it drives and judges the same alone
or in a list. Sign-off allows twelve entries, so its list in ``design.json``
joins the twenty-three runs into twelve, and ``make bench`` runs that same list.

Timing a trigger into a spill
-----------------------------

The spill runs must reset, flush or break the stream while the spill
registers hold entries, which the ports do not show. The bench waits until a
flip of a block above the oldest boundary's has been taken, which can only be
a spill because the walk sends only blocks k-1 and k. It then holds
``ret_ready`` low, so the output stage stops and the units' next spills stay
in their registers, and sends the trigger 300 cycles later. In the make
builds the probe checks at each such trigger that a spill register or the
spill head is loaded. Every trigger of the runs below found two of the four
registers and the head loaded.

The spill runs use streams of four-error rows in every other block, each
column of such a block holding one of them. Boundary k cannot decode such a
row, so the columns of boundary k+1 take the errors below 512 after their
carry-in and spill each of them at once. In sparse random streams every error
is taken by the first boundary that sees it, as a held entry, and almost
nothing is spilled.

Checks
------

These checks run in every cycle of every run, from the first reset on. In
the tables, *specification*, *interface*, *window store* and *clocking* stand
for the Uaru-FEC specification, the Uaru-FEC interface, Window store and
control, and Clocking, test modes and resets.

================================================ =============================================
check                                            source
================================================ =============================================
Flips of a block, XORed, equal its injected      interface, Retire records
errors when an end record makes it final
A flip names a block from k-1 to the newest      interface, Retire records and Where requests
resident boundary, and never a block that an     meet (a spilled flip of block k and the end
end record has made final                        record that makes k final)
No flip of block b within 512 cycles of the      interface, Where requests meet (carry-in and
end of b+1's ingest, nor while b has no          sweeps); window store, Record spill
successor, unless b is walking as the last
boundary of an ended stream
The first boundary of a stream flips nothing in  specification, Decoding rule (rule 3)
the block before when its header has the
zero-block flag or it follows the last retired
boundary
End records come in admission order, with the    interface, Retire records
boundary's number
The last-of-stream flag is set exactly on the    window store, Retire port and Stream start
newest boundary of a stream ended by a flush,
a BIST packet or a numbering break
Malformed counts never run ahead of the packets  interface, Ingest packets
sent, and add up to exactly that number
Cut sweeps are zero while EPOCH_CAP is zero      interface, Configuration registers
Rejected decodes are zero where every component  specification, Decoding rule
sees at most three errors
Unused record bits are zero, kinds are 1 or 2    interface, Retire records
``ret_data`` and ``ret_valid`` hold while the    interface, Ports
record waits
A payload beat is taken only with a free slot    interface, Where requests meet (ingest and
(at most five boundaries resident)               retire on one slot, retire held off)
``ing_ready`` and ``ret_valid`` are low from the interface, Resets at the ports
third clock rise after ``rst_n`` falls until
the synchronized reset is released
A beat offered in the first cycle after reset is interface, Resets at the ports
accepted
``bist_done`` and ``bist_fail`` are low after    interface, Resets at the ports; Memory
reset, hold between runs and show the expected   BIST, Timing
mask when a run ends
No output is unknown outside reset, and          interface, Ports; clocking, Shift ring
``scan_phase`` is low in func mode
================================================ =============================================

The probe adds these checks in the make builds:

* No flip of block b is taken at the port before the carry-in from b has
  ended, as the sweep control's own carry-in end shows it, unless b+1 starts
  a stream or b is walking as the last boundary of its stream.
* A trigger that the bench times into a spill stall finds a spill register
  or the spill head loaded.
* In ``retire_stall`` some unit is held for a mandatory spill while the
  bench holds ``ret_ready`` low.

Runs
----

Each run has a watchdog on its cycle count. ``+period_ns=N`` sets the
``clk`` period (1.0 ns by default), ``test_clk`` has 1.25 ns and ``+seed=N``
changes the random draws. The case files come from the reference model
(Reference model, section Test cases).

.. list-table::
   :header-rows: 1
   :widths: 12 40 28 20

   * - run
     - drives
     - checks beyond the common ones
     - covers
   * - workload
     - The case ``workload`` (rate 0.004418, 24 boundaries, the last five
       blocks zero), back to back, with EPOCH_CAP off by a configuration
       packet, ``ret_ready`` always high, ending in a flush.
     - Prints the block period (mean, least and worst in steady state), the
       cut sweeps, the rejected decodes, the positions sent more than once
       and the busy window for power, with a timeline note per boundary.
     - window store, Final sweeps, retire and the epoch, and Record spill;
       R2, S10, S11, S12, S13
   * - three_flips
     - EPOCH_CAP written to 1,700 and then ``rst_n`` pulsed, then nine
       boundaries whose blocks alternate between three errors in every row
       and column and none, so every word starts with three errors. After a
       flush, EPOCH_CAP is written to 1,700 and the same kind of stream runs
       again.
     - No cut sweep in the first stream, which shows EPOCH_CAP back at its
       reset value, and at least two in the second.
     - R2; interface, Resets at the ports (EPOCH_CAP after reset) and
       Configuration registers
   * - capped_workload
     - The case ``workload`` with EPOCH_CAP at its reset value, back to back,
       ending in a flush.
     - No cut sweep. Prints the block period as a note and
       ``capped_cut_sweeps``.
     - R2; specification, Sizing and RTL freeze (the limit of 2,560 cycles)
   * - diagonal
     - Nine boundaries with errors on short diagonals next to the main one,
       alternately two and one per row and column, so the two words that
       share each bit sit at nearly the same place in their sweeps.
     - Exact correction of every shared bit.
     - R1
   * - inflight
     - Twelve boundaries with up to three errors per word, EPOCH_CAP at 500
       so headers are admitted while the previous boundary still decodes,
       random delays of up to 600 cycles before the last beat, then EPOCH_CAP
       off in mid-stream.
     - Cut sweeps appear with the cap at 500 and stop after it is turned off.
     - R3; interface, Configuration write in mid-stream
   * - stream
     - A stream with the zero-block flag flushed in mid-stream with errors
       left in its newest block, the next number as a new stream without the
       flag while its syndromes still hold the raw errors of the now final
       block, a numbering break into a stream without the flag whose first
       boundary corrects the block before it, and once more a flush followed
       by the next number (0xA5A5 and 0x5A5A, so every bit of that
       comparison is seen both ways). Then a stream from 0xFFFE across the
       wrap to 0x0000, where 0x0000 has the zero-block flag and sixteen rows
       of block 0xFFFF hold four errors each that decode only after an exact
       crossing update from 0x0000. Last, 0x0100 to 0x0102, a syndrome packet
       numbered 0x0200 that ends after 100 beats, and 0x0103 to 0x0104.
     - Seven streams, last-of-stream flags, no flip of a final block, and at
       least two rejected decodes for every word that holds its raw errors.
       The wrap and the flag on 0x0000 do not end the stream. The short
       packet flushes at its header and is counted as malformed.
     - R4, S2, S3, S6, S8; specification, Decoding rule; interface, Ingest
       packets (numbering and zero-block flag)
   * - zero_block
     - EPOCH_CAP off, then four boundaries from 0x0E00 with the zero-block
       flag, while block 0x0DFF holds three errors in every column, and a
       relay row in blocks 0x0E00 to 0x0E02 that changes the first and the
       third boundary just before the fourth is admitted. A flush follows
       the fourth packet at once, so the first boundary is final in the
       phase that reads it, with the third (the carry-in source) first and
       the first on units 2 and 3. After the flush the window stays idle
       for 66,000 cycles, then a stream of two boundaries follows.
     - Nothing of block 0x0DFF is flipped, and the first end record counts
       exactly 4,095 rejected decodes. The stream after the idle time is
       corrected.
     - specification, Decoding rule (rule 3) in every unit; interface,
       Retire records (saturating count); the epoch timer's saturation
   * - malformed
     - Unknown types, short and long syndrome packets, a header inside a
       packet, stray payload beats, configuration writes to unknown
       addresses and with a payload, a flush with a payload, 300 packets of
       unknown types between two end records, then ``rst_n`` in mid-packet.
     - Malformed counts exact, saturated at exactly 255 once, and zero after
       the reset. The dropped flush does not end the stream.
     - S4; interface, Ingest packets
   * - backpressure
     - Eleven boundaries with ``ret_ready`` held low for 6,000 cycles once
       retire has started, then high 30% of the time.
     - At most one boundary completes while retire is held off.
     - interface, Retire held off
   * - reset
     - ``test_clk`` running. ``rst_n`` alone for 8 cycles while a packet is
       written and a boundary retires, a header offered during ``rst_n``,
       ``test_rst_n`` alone for 10 cycles (8 of ``test_clk``) in mid-packet,
       and both together after random traffic.
     - The header is taken in the first cycle after reset. Three functional
       resets seen. ``test_rst_n`` leaves traffic alone.
     - R9; interface, Resets at the ports
   * - bist
     - Three boundaries, a BIST packet in mid-stream, a new stream after it,
       and a second BIST on an empty window.
     - ``bist_done`` rises once per run with ``bist_fail`` zero, and no beat
       is taken before it. The run on an empty window takes 2,566 to 2,574
       cycles from its packet.
     - Memory BIST; interface, BIST packet and traffic
   * - bist with ``+sram_stuck_bank=7 +sram_stuck_bit=31 +sram_stuck_value=1``
     - The same, with the macro model of bank 7 holding bit 31 at one.
     - ``bist_fail`` is 0x080 after each run, and traffic is still
       corrected, since bit 31 of a word is reserved.
     - Memory BIST
   * - test_clock
     - ``test_clk`` parked high from time 0 in func mode with a short stream,
       then shift mode with ``test_rst_n`` low, then a capture.
     - Func mode works. ``scan_phase`` stays low in test reset, then is high
       after the 3rd, 7th, 11th rise and so on, for 64 periods.
     - S5, R6; clocking, Shift ring and stagger
   * - s1_undo
     - The case ``s1_undo``: four rows of block 0102 whose five errors each
       decode to a wrong triple in their own block, committed while 0102 is
       the newest, undone by 0103 after its carry-in, and three grid errors
       per row left for the row to merge with its three entries.
     - Every block corrected. At least 12 positions of block 0102 are sent
       twice (the triples and their undo). Prints ``undone_positions``.
     - S1, S19
   * - threshold
     - The case ``threshold`` (rate 0.0035, 24 boundaries), which the
       reference model's three-entry record leaves with errors in block
       0108. EPOCH_CAP off.
     - Every block corrected, which the three-entry record does not do (see
       Seen to fail). Prints the rejected decodes.
     - S1, S10, S11
   * - threshold_flush
     - The case ``flush_tail`` (rate 0.004418, boundaries 0100 to 010B,
       errors up to 010A) with a chain of relay rows added in blocks 010A
       and 010B, EPOCH_CAP off, and a flush 3,000 cycles after the last
       packet, when the carry-in into 010B has ended and its epoch's sweeps
       are done.
     - Every block corrected. The model leaves block 0109 with errors
       without the newest boundary's deferred sweep at the flush, and row B
       of the chain decodes only after that sweep.
     - window store, Final sweeps, retire and the epoch (the flush and
       the deferred sweep); interface, Flush in mid-stream
   * - carry_hold
     - The case ``carry_hold``: four components of boundary 0102 commit one
       free and two held entries before its carry-in, and a wrong triple of
       row 407 is held until the carry-in and spilled after it.
     - Every block corrected, so no held entry was spilled before the
       carry-in read it. The triple and its undo are sent (at least three
       positions of block 0102 twice).
     - S1; window store, Record spill (rule 5)
   * - retire_stall
     - The case ``retire_stall`` (52 grids in blocks 0101 to 0107, whose
       rows merge six entries and spill three) twice with EPOCH_CAP at its
       reset value: with ``ret_ready`` high, then after ``rst_n`` with
       ``ret_ready`` low for 2,500 cycles each time a spill has just been
       sent, six times.
     - Both passes correct every block, retire the same boundaries and
       count the same cut sweeps at every end record. Six stalls must fall
       into spills. The probe sees units held during them.
     - S15, S16; interface, Retire held off
   * - end_wait
     - Two boundaries from 0x1400: block 1400 has three errors in every row
       and column except two relay rows of four errors below row 500, whose
       columns of 1401 wait for them. ``ret_ready`` is low from the start
       until 6,000 cycles after the flush, then high one cycle in four.
     - Every block corrected, and at least one flip of a relay row of 1400
       arrives after the first flip of row 511 and before the end record of
       1400. Prints ``end_wait_spills``.
     - window store, Retire port and Replay rules (rule 6)
   * - spill_flush
     - Eight boundaries from 0x1200 of four-error rows, a flush timed into a
       spill stall, then the next number as a new stream.
     - Every block corrected, no spilled flip after its block is final, two
       streams, and the new stream leaves the final block alone.
     - S18; interface, Flush in mid-stream
   * - spill_bist
     - The same with a BIST packet as the trigger.
     - As ``spill_flush``, and exactly one BIST run, after which the window
       is empty.
     - S18; interface, BIST packet and traffic
   * - spill_break
     - The same with a syndrome packet numbered 0x1300 as the trigger,
       whose stream corrects the block before it.
     - As ``spill_flush``.
     - S18; interface, Numbering break
   * - spill_reset
     - ``test_clk`` running. Fourteen boundaries from 0x1300 of four-error
       rows: ``test_rst_n`` timed into a spill stall after the eighth, then
       ``rst_n`` timed into one after the tenth. The stream restarts at the
       boundary after the last one retired, without the zero-block flag,
       with syndromes computed from the frame model's content of the blocks
       that are not final and from the plan for the later ones.
     - ``test_rst_n`` leaves the stream alone. After ``rst_n`` every block
       of the restarted stream is corrected. The blocks that the reset left
       unfinished are not judged, as the interface allows.
     - S17; interface, Where requests meet (``rst_n`` with flips spilled)

In the sign-off list these entries run in one simulation each: workload;
three_flips, diagonal and capped_workload; inflight and backpressure;
stream and threshold_flush; zero_block and the workload on the case of
seed 22 (``+case=workload_b``); malformed and spill_break; reset and
spill_reset; bist, spill_bist and the workload on the case of seed 24
(``+case=workload_c``); the bist run with the stuck bit; test_clock,
spill_flush and carry_hold (so that ``test_clk`` is parked high from time
0); s1_undo and threshold; retire_stall and end_wait. The two further
workload cases share entries because the sign-off allows twelve. Every run
starts with a reset and reseeds its generators from its own name, so a
workload run behaves the same in a shared entry as alone. The goal
``bench_max_block_cycles`` of the 1.1 GHz configuration takes the worst
mean block period of the three cases.

The runs keep to the sign-off bench rules: twelve entries, no parameter
override, no reach into ``dut``, no DPI and no file written. The bench reads
``tests/cases/`` with ``$readmemh``.

The locator unit testbench, ``tb_locator`` in ``tests/locator/``, checks
``uaru_locator`` alone against rule 2 on held entries and the eager and
mandatory spill, item by item, with random stalls and resets. It runs with
``make locator-test`` and ``make locator-test-verilator`` and ends in
``BENCH PASS`` or ``BENCH FAIL``. It is not part of sign-off's bench, which
has a single top, and it does not help sign-off's mutants check either (see
Mutants).

Figures
-------

``FIGURE block_cycles`` is the mean number of cycles between admissions (the
first payload beat of a boundary) in steady state. Steady state starts at
the seventh admission, the first that needs a retired slot, and ends at the
last boundary that sees an error, because the boundaries of the case's zero
blocks have nothing to decode. The goal is at most 2,560 with an aim of
2,432, and sign-off's goal check judges it. The run itself passes on a
higher figure so that mutants are still judged.

The busy window for power (``busy_start_ns``, ``busy_end_ns``) is the 1,500
cycles that follow the end of a steady ingest, the one with the most retire
records among them. The probe's activity over each block period showed that
the carry-in into the new boundary (which starts 28 cycles after its ingest
and takes 743 to 839 cycles) and the first sweeps after it are where the
units issue most and the update queues are fullest. Over the thirteen
steady windows of the workload run the units issue in 72% of the cycles on
average (68 to 76%), against 60% over whole block periods, and an update
queue is occupied in 8.3% of the cycles against 6.1%, while the retire port
is about as busy in both (46 and 45%). These shares come from a copy of the
probe that also printed the activity per 100 cycles. Every unit issues in the
window, but no window and no block period has every update queue occupied:
eight to ten of the twelve took an update in each.

Results
-------

With the epoch rules
^^^^^^^^^^^^^^^^^^^^

Run with ``make bench-verilator`` (Verilator 5.046) on commit 906c20b, the
RTL of run 22 with the probe, on a shared machine. Every entry passes and the
probe reports no miss. ``make bench`` in the four-state simulator passed
every entry on the same commit as well. Sign-off's own bench check ran every
entry again in run 22 (runs, record 22).

============================================== =========== ================================
entry                                          cycles      figures
============================================== =========== ================================
workload                                       56,122      block_cycles 2,506 (2,287 to
                                                           2,725), cut_sweeps 0,
                                                           rejected_decodes 10,619
three_flips, diagonal, capped_workload         119,880     cut_sweeps 6 (none in the first
                                                           stream), capped_cut_sweeps 0
inflight, backpressure                         43,610      cut_sweeps 11
stream, threshold_flush                        64,906
zero_block                                     74,908
malformed, spill_break                         32,584      malformed_counted 255
reset, spill_reset                             55,230
bist, spill_bist                               35,652      bist_cycles 4,753
bist, bank 7 bit 31 stuck at 1                 14,007
test_clock, spill_flush, carry_hold            35,472      carry_hold_undone_positions 3
s1_undo, threshold                             60,113      undone_positions 12, threshold
                                                           rejected decodes 3,389
retire_stall, end_wait                         59,542      retire_stalls 6, end_wait_spills 6
============================================== =========== ================================

The workload cases of seeds 22 and 24 (``+case=workload_b`` and
``+case=workload_c`` on the workload run) gave 2,485 and 2,560 cycles mean,
2,770 and 2,708 worst, with no cut sweep. They have been sign-off bench
entries since release 1.1 (runs, record 24).

``threshold_flush`` failed on the sweep control of commit 6833987, which let
the carry-in source take both of its epoch's sweeps before the carry-in
ended, one of them in the phase that starts at the admission, where it is
counted without reads when nothing changed it. After the carry-in only the
target was swept, so the source was not swept again after its target's
first sweep. A copy of the repository at commit 6833987 with a display of
the sweep control's events showed the last epoch of ``threshold_flush``, run
alone (cycles from its start): 010A is swept at 22,837 and 24,043, the
carry-in into 010B runs from 23,841 to 24,555, 010B is swept at 25,577, and
010A is next swept only as a final boundary after the flush at 26,092.
Blocks 0107 to 010B ended with 11, 78, 99, 7 and 9 differences. Commit
906c20b makes the source owe one sweep after its carry-in (design review
S32), and the run passes.

The same testbench on the sweep control of commit 8c6cd9e (a copy of the
repository at that commit) gave ``cut_sweeps 6`` in ``three_flips`` and 4
cut sweeps in ``capped_workload``, whose capped block period was 2,451.5
cycles (2,320 to 2,578) against 2,514 uncapped. ``zero_block``,
``end_wait`` and ``threshold_flush`` passed on that copy.

The figures of the frozen RTL follow.

Frozen RTL
^^^^^^^^^^

Run on commit 38e9491 (RTL frozen at commit 435cade, four locator units)
with ``make bench-verilator`` (Verilator 5.046, built with the sign-off bench
check's options for unknown values) and ``make bench`` (four-state
simulator, two threads), each on a shared machine. Every entry passed in
both, and both gave the same figures and probe notes.

============================================== =========== ========== ================================
entry                                          Verilator s four-state figures
                                                           s
============================================== =========== ========== ================================
workload                                       2.8         1.7        block_cycles 2,910 (2,751 to
                                                                      3,059)
three_flips, diagonal                          2.3         1.6        cut_sweeps 2
inflight, backpressure                         2.4         1.9        cut_sweeps 27
stream                                         1.7         1.1
zero_block                                     3.8         1.1
malformed, spill_break                         1.8         1.4        malformed_counted 255
reset, spill_reset                             3.2         2.6
bist, spill_bist                               1.8         1.4        bist_cycles 5,132
bist, bank 7 bit 31 stuck at 1                 0.7         0.7        bist_fail 0x080
test_clock, spill_flush, carry_hold            2.0         1.7        carry_hold_undone_positions 3
s1_undo, threshold                             3.3         1.8        undone_positions 12, threshold
                                                                      rejected decodes 6,249
retire_stall                                   2.3         1.8        retire_stalls 6
total                                          28.0        19.0
============================================== =========== ========== ================================

In the workload run the block period lies between 2,751 and 3,059 cycles in
steady state, 2,910 on average, which misses both the aim of 2,432 and the
goal of 2,560 (design review S12 and S13). No sweep is cut. The run counts
13,858 rejected decodes and retires 25,222 flip records for 21,784 injected
errors, with 1,386 positions sent more than once. The probe's timeline shows
what sets the period. In every steady epoch the oldest boundary's walk takes
954 to 1,054 cycles and ends 505 to 783 cycles before the next admission, so
the walk does not hold the admission. The admission follows the end of the
carry-in into the newest boundary by 1,698 to 2,077 cycles, which the two
sweeps each of that boundary and the one before take. The chain of ingest
(256 cycles), carry-in and those sweeps is the period. Only in the case's
zero tail does the admission wait on the walk.

The probe counted 6,039 spilled entries taken from a slot that is not the
oldest between an end record and the next walk, and 2,327 spilled in a new
stream before its first walk, the two cases of design review S11. Units were
held for a mandatory spill in 238 cycles of the workload run, and in 12,767
cycles of ``retire_stall``.

Busy window of the workload run (37,929 to 39,429 ns, after the ingest of
boundary 010E):

================== ===================================================
figure             value
================== ===================================================
retire port        45% of the cycles, ingest port 0%
unit issue         76, 73, 69 and 74% (units 0 to 3)
queue occupied     3, 3, 17, 17, 26, 23, 0, 0, 0, 0, 1 and 3%
                   (banks 0 to 11)
================== ===================================================

Sign-off's function checks were run on commit 38e9491 as
``signoff run signoff/uaru_fec.toml --only bench,coverage,mutants -j 4``,
with the results in the build folder:

========= ====================================================================
check     result
========= ====================================================================
bench     16 of 16 items, 18.1 s of simulation for the twelve entries
coverage  3 of 3 items, 1,091 of 1,091 lines and 427 of 427 branches
mutants   28 of 30 over all modules, 18 of 20 in control logic
========= ====================================================================

Generator seeds
---------------

``+seed=N`` seeds the bench's four generators (ingest, retire, scan and
plan). Each run mixes it with its own name, and it is 1 when not given, as in
sign-off's bench. ``make bench-seeds`` runs each sign-off entry at the seeds
of ``BENCH_SEEDS``, each entry and seed as one simulation with
``+period_ns=1.0``, in the four-state simulator with one thread a run, and
stops a run at ``BENCH_TIMEOUT``. The runs are built as ``make bench`` builds
them, so the probe is bound in. Logs and ``results.csv`` go to
``bench/seeds`` of the build folder.

Release 1.2
^^^^^^^^^^^

The twelve entries of ``design.json`` ran at seeds 2 to 201 on commit
d3ebbd4, whose RTL and testbench are those of release 1.2, 2,400 runs, eight
at a time with a time-out of 180 s. The sweep took 3,287 s of wall time and
the runs 1.9 to 32.0 s each. 2,358 pass. All 42 failures are in ``stream,
threshold_flush``, where ``threshold_flush`` fails and ``stream`` passes, and
they fall into two groups by their ``MISS`` lines:

===== ============================================== ============================================
runs  MISS lines                                     rows with wrong positions
===== ============================================== ============================================
40    blocks 010A and 010B final with 3 and 9        row B of the chain in 010A, and the three
      positions where flips and errors differ        rows of 010B named by row B's own columns
2     blocks 0108, 0109, 010A and 010B final with    as above, and 3 rows of 0108 and 3 to 4 of
      differences (seeds 49 and 91)                  0109 (seed 49: 0108 rows 96, 196, 369)
===== ============================================== ============================================

The chain that ``threshold_flush`` adds (rows A and B of block 010A, see
Runs) may only use rows that hold no error of ``flush_tail`` in block 010A
and whose column of block 0109 holds none either, and only six rows qualify: 4, 26, 273, 278, 404 and
494. Row A was 4 in 40 of the failing runs and 273 in two (43 and 200, both
with row B 404). Row B was 273 (12 runs), 26 (9), 494 (8), 404 (9) or 278
(5). The workload entries gave the same block period at every seed (2,506,
2,485 and 2,560 cycles).

Release 1.3
^^^^^^^^^^^

The twelve entries of ``design_eco.json`` (the ECO's RTL, and the entries
with ``flush_chain``, ``break_chain``, ``short_chain`` and
``short_chain_late``) ran at seeds 1 to 201 on commit 4663a2a, 2,412 runs,
six at a time with a time-out of 300 s.
The sweep took 3,551 s of wall time and the runs 1.1 to 27.1 s each. All
2,412 runs pass, among them ``threshold_flush`` at the 42 seeds that failed
on release 1.2. The workload entries gave 2,506, 2,485 and 2,560 cycles at
every seed, as on release 1.2. A first sweep of the same entries without
``short_chain_late`` on the fix's second part (commit 5905b53) was stopped
after 1,341 runs, all passing, when the third part was added.

Release 2.0
^^^^^^^^^^^

The twelve entries of ``design.json`` at commit da0511b (the three slowest
sample draws and the capped run of draw 1020 among them) ran at seeds 1 to
201 on that commit's RTL in Verilator with the probe, 2,412 runs, five at a
time with a time-out of 600 s. All 2,412 pass. The sweep took 1,987 s of
wall time and the runs 0.6 to 9.2 s each. The workload run of draw 1073 and
the entry ``s1_undo,threshold,workload`` on ``workload_c`` give the same log
at every seed, since their stimulus comes from the case files alone, so for
them the sweep repeats one run. A later commit added only assertions to the
RTL.

Workaround for release 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^^

``threshold_flush`` alone, with ``+flush_padding=1`` (one zero block sent
after the case and before the flush), ran on release 1.2's RTL at seeds 1 to
201 on commit c45d1e7, four at a time: all 201 pass, among them the 42 seeds
above. ``flush_chain`` with ``+flush_padding=1`` and 2 passes on the same RTL
and fails without it (section Flush sweeps).

Flush sweeps
------------

Release 1.2 failed ``threshold_flush`` at seeds 3 and 5, and at 40 more seeds
up to 201 (section Generator seeds). The cause is the flush's schedule. Once
the epochs' sweeps are done, release 1.2's flush swept only the final
boundary, with two final sweeps in phases of its parity, and the newest
boundary's deferred sweep. The phase between the two final sweeps swept
nothing, so a boundary took both of its final sweeps with no sweep of its
successor between them, and the successor's later decodes could no longer
reach it. The specification's flush rule itself could not decode such a
chain: the reference model had the same rule and leaves the same blocks.
The rule was changed in the specification, the model and the RTL (Window
store and control, section Stream start, flush and BIST).

At seed 3 the chain of ``threshold_flush`` is row A 4 of block 010A with
columns 211, 228, 131 and 165 and row B 273 with columns 228, 37, 105 and
107. It needs five sweeps in turn: 010B (a0 = 211), 010A (A), 010B (a1, a2,
a3), 010A (B), 010B (b1 to b3). Two wrong three-error decodes of boundary
0109 (components 75 and 336, each flipping position 516, that is column 4 of
block 0109) put two more errors into component A of 010A, so A saw five
errors in its sweep after the carry-in and was rejected. A probe copy of the
bench (not committed) printed the sweep control's phases and the decodes of
the chain's components. Release 1.2, seed 3, cycles:

.. code-block:: text

   26507 DEC slot 5 comp 211 commit n=1 pos=4              a0 fixes (A, 211)
   27104 DEC slot 4 comp 4 reject                          A sees five errors
   28029 FLUSH
   28036 PSTART par=1 mask=100010                          0107 final, 010B deferred sweep
   28745 C516 slot 3 comp 75 n=2 pos=516,616               0109's final sweep undoes 516
   28892 C516 slot 3 comp 336 n=2 pos=516,948
   29038 DEC slot 4 comp 4 commit n=3 pos=643,677,740      A, in 010A's first final sweep
   29313 PSTART par=0 mask=010000 / PEND skipped=010000    010A's second final sweep, unchanged
   29447 DEC slot 5 comp 228 commit n=3 pos=273,523,935    a1 fixes (B, 228), 010A has left
   29607 FINAL_DONE 5                                      010B retires, B never decoded

Slots 3, 4 and 5 hold boundaries 0109, 010A and 010B. Seed 7 draws the same
two rows the other way round (A 273, B 4) and passes. Column 273 of block
0109 holds no wrong flip, so A decodes in the epoch of 010B and a1 to a3 in
010B's deferred sweep at the flush. Row 4 is then the last link, and it
decodes in 010A's first final sweep, which comes after 0109's final sweeps
have undone the flips in column 4. With A on row 4 the first link waits for
0109's final sweep, and the chain needs two more sweeps in turn than the
flush gave. Every failing seed of the sweep has A on row 4, or A 273 with B
404.

The reference model with two phases of the others during each carry-in
(``carry_phases=2``) gives the same order of sweeps as the RTL for all 11
pairs of the stream, and the same commits and rejects of A, B, the chain's
components of 010B and components 75 and 336 of 0109. Under release 1.2's
flush rule it leaves 010A with 3 errors and 010B with 9, as the RTL does.
From the model run on the case ``flush_chain``, release 1.2's rule:

====== ======================== =============================================
cycle  swept                    decodes of the chain, and of 75 and 336
====== ======================== =============================================
24770  010A, 0106* 0108         A and B reject, then the carry-in 010A to 010B
25196  0109, 0107               none
25684  0106* 0108               none, 0106 retires
26043  0109 010B, 0107*         211 of 010B fixes (A, 211), the others reject
27084  010A                     A rejects (five errors), B rejects
28029  flush
28032  nothing
28036  010B, 0107*              the deferred sweep, the chain of 010B rejects
28356  0107*                    0107 retires
28360  0108, then 0108*         0108 retires
28682  0109                     75 and 336 undo position 516
29016  0109*                    0109 retires
29020  010A                     A commits 131, 165 and 228, B rejects
29313  010A*                    010A retires, updates into it are dropped
29317  010B                     a1, 131 and 165 commit, a1 fixes (B, 228)
                                after 010A has retired, 37, 105 and 107
                                reject
29604  010B*                    010B retires
====== ======================== =============================================

With the new rule (the model's first flush phase set to the RTL's parity 0
for the comparison):

====== ======================== =============================================
cycle  swept                    decodes of the chain, and of 75 and 336
====== ======================== =============================================
28029  flush
28032  0108, 010A*              none
28346  0109 010B, 0107*         75 and 336 undo position 516, the chain of
                                010B rejects
28676  010A, 0108               A commits 131, 165 and 228, B rejects
28966  0109* 010B, 0107*        a1, 131 and 165 commit, a1 fixes (B, 228),
                                0107 retires
29249  010A, 0108*              B commits 37, 105 and 107
29538  0109* 010B               37, 105 and 107 of 010B commit
29822  0108* to 010B*           only final sweeps without reads, 0108 to
                                010B retire
====== ======================== =============================================

The same cause explains the model's errors at a flush at the threshold
rate. Of the streams of seeds 1 to 49 built like ``flush_tail``, 5 kept
errors in the order as built and 11 with two phases during each carry-in
under release 1.2's rule, and none keeps errors under the new rule in any
order but the study order of commit 6833987, whose 8 failures lie in blocks
that were final before the flush (Reference model, section Test cases).

The review of the fix found a second way to the same fault. When a flush
starts while a carry-in waits or runs, the carry-in source cannot be swept,
and in a window of three boundaries it is the final boundary's successor.
The run ``short_chain`` (three boundaries flushed right after the third
payload) failed on release 1.2's RTL and on the first part of the fix alone
with 3 misses, so a flush now makes no boundary final while a carry-in waits
or runs (design review S52). A review of that second part found that a
designation in the cycle after the carry-in's end falls into a running
phase, which counts as the first final sweep, and the phase after it takes
the target's parity, which in a window of three or five is the oldest's
again. ``short_chain_late`` (``short_chain`` with 14 single errors in the
second block that lengthen the carry-in) failed on the second part with 3
misses, so the designation also waits for the phase that the carry-in's end
sets (S55).

Testbench changes
^^^^^^^^^^^^^^^^^

No check or expectation was loosened and no entry dropped.

========================== ===================================================================
change                     reason
========================== ===================================================================
run ``flush_chain``        The chain of ``threshold_flush`` at seed 3, fixed in the model
                           case ``flush_chain``, so that the failure no longer depends on the
                           generator. It fails on release 1.2's RTL (010A 3, 010B 9
                           differences) and passes on release 1.3's.
run ``break_chain``        ``flush_chain`` ended by a numbering break. A copy of the fix that
                           sweeps every slot only at flush packets passed every other entry
                           and fails here.
run ``short_chain``        A flush during a carry-in, from the review of the fix. It fails on
                           release 1.2's RTL and on the first part of the fix.
run ``short_chain_late``   The same with a longer carry-in, from the review of the second part.
                           It fails on release 1.2's RTL and on the first two parts.
``+flush_padding=N``       Zero blocks sent before the flush in ``threshold_flush`` and
                           ``flush_chain``, to show the workaround for release 1.2. It is 0
                           unless given, so every sign-off run is unchanged.
release 1.3 entries        ``design_eco.json`` adds ``flush_chain`` and ``break_chain`` to the
                           entry ``stream, threshold_flush``, and ``short_chain`` and
                           ``short_chain_late`` to ``malformed, spill_break``, so the sign-off
                           bench keeps twelve entries.
========================== ===================================================================

Checks of the new logic
^^^^^^^^^^^^^^^^^^^^^^^

Each part of the fix was taken out of a copy of the RTL, and a run of the
bench failed:

========================================== ============================================
copy of the fixed RTL                      failing run
========================================== ============================================
without the flush term (release 1.2)       ``threshold_flush`` seeds 3 and 5,
                                           ``flush_chain``, ``break_chain``,
                                           ``short_chain``
sweeps only at a numbering break           ``flush_chain``
sweeps only at flush packets               ``break_chain``
without the wait for the carry-in          ``short_chain``, ``short_chain_late``
without the wait for the parity it sets    ``short_chain_late``
========================================== ============================================

Mutants
-------

In run 22's sign-off (RTL of commit 906c20b) the check caught 28 of 30
mutants over all modules and 19 of 20 in control logic, with 100% of lines
and branches covered. Three mutants survived: the locator mutant of unit 2
and the sweep-control mutant of ``grant_bank`` in the table below, and the
locator mutant of unit 3 with the term of entry 2 inverted. The rest of
this section describes the run on the frozen RTL, where four survived
within the bars of the check (85% and 70%). A mutant
is placed in one instance of the design, so the locator unit testbench,
which has its own instance, cannot catch one in a locator of ``dut``. On the
RTL of commit 9ab135d a run of the same check on a copy of the configuration
with ``tb_locator`` as an extra bench left the same locator survivors as
without it.

=========================================== ================================================
mutant                                      why the bench misses it
=========================================== ================================================
locator of unit 2: bit 0 of the set size    The comparison marks which roots of E are
stuck at 1 where roots are marked present   present. With the bit stuck, an absent root,
(``rank[i] < set_size``)                    whose sort key is 1023, counts as present in a
                                            two-position set, and cancels an old record
                                            entry at position 1023. It needs unit 2 to
                                            decode two positions for a component whose
                                            record holds 1023, which no run reaches. A
                                            test would need a wrong triple that contains
                                            position 1023 and leaves two errors for the
                                            same row after its undo, which only the
                                            reference model can search for. Copies of the
                                            locator with the bit stuck for each of the
                                            three roots, in unit 2 alone, pass every entry
                                            of the bench (RTL of commit 9ab135d) and fail
                                            the locator unit testbench.
locator of unit 3: the term of entry 2 of   As before the spill. Entries of E are sorted
the low-position flag inverted              ascending, so the term only refuses decodes of
(``2'(i) < stage7_set_size``)               one or two positions, all above 511, in the
                                            first boundary of a stream that may not flip
                                            the block before. Unit 3 reaches that
                                            boundary's odd bank only once five boundaries
                                            are resident, after unit 1 has decoded every
                                            such word, so only rejected counts that the
                                            bench cannot predict would differ. The
                                            locator unit testbench fails on it.
sweep control: one step of the loop that    The workload run under this mutant gives the
hands bank halves to units, with its        same block period, rejected decodes and flip
condition stuck at 1 for the bank number    records as without it. It was not traced
(``grant_bank``)                            further in the netlist of the check.
sweep control: one step of the same loop    A half is then handed to another unit or
with its condition stuck at 0 for the       later, so only the schedule changes. The
start of unit 1's reader                    workload run under this mutant still corrects
                                            every block, with a block period of 2,934
                                            instead of 2,910 cycles and 15,272 rejected
                                            decodes instead of 13,858. The interface
                                            fixes neither the admission times nor the
                                            order of decodes, and the rejected count is
                                            printed only at this error rate.
=========================================== ================================================

An earlier run of the check, on commit 36e3567 with the RTL of commit 9d23b35,
caught 29 of 30 and 18 of 20. Its survivors were the two locator mutants
above and one in the spill queue, where the turn among held units moved on
every spill and the turn among the other units never moved. That one
changes only the order of spilled flips, which is free at the port, and the
port does not show which unit a flip comes from. The draw of commit 38e9491
does not contain it.

Release 2.0
^^^^^^^^^^^

In run 32's sign-off the check caught 27 of 30 mutants over all modules and
19 of 20 in control logic. Two of the three survivors over all modules are
the ones above, the ``grant_bank`` loop condition stuck at 1 and bit 0 of
unit 2's set size stuck at 1, and so is the one in control logic, unit 3's
term of entry 2. The third over all modules, number 26 of that draw, is new
and was looked into (runs, record 36).

Mutant 26 inverts bit 2 of ``carry_target`` in slot 5's compare with the
target, where the target's phase forms its mask (``3'(s) == carry_target``
in ``sweep_mask``). Slot 5 then counts as the target when the target is
slot 1, where the term of the slot before the source keeps it anyway. When
the target is slot 5, the mutant leaves it out of its own phase unless a
neighbour is due in the next phase or the target is final. The source is
not due once it has both its sweeps, which happens when its carry-in starts
and ends inside a phase that sweeps the source and that phase ends after
it. Slot 0 is not due once its boundary has taken its second final sweep.
Run 32's reasoning, that the source is always due, misses this case. No
sign-off entry reaches it (slot 4 was due in all 45 target's phases of slot
5), and in the runs below a carry-in ended inside the phase that swept its
source only with retire stalls.

==================================================== ==========================================
check                                                result
==================================================== ==========================================
``make sweep-miter-mask``: the mutant's mask block   fails at step 56: slot 5 is the target,
beside the original in one copy, in the environment  its carry-in starts and ends in a phase
of the bounded check, two units                      that sweeps slot 4, and slot 0 has retired
``make sweep-miter``: both copies, every output      no difference through step 28, stopped
compared                                             after 43 minutes
the inputs of that counterexample replayed on the    ``swept`` is 101000 in the original and
full miter                                           001000 in the mutant at step 57
workload on draws 1001 to 1100 with ``ret_ready``    37 draws reach the case; in each the
low over every carry-in of epochs 6 to 18            mutant gives the same verdict and misses,
                                                     and a block period 2 cycles shorter to 77
                                                     cycles longer
``make review-runs REVIEW_FINDINGS=M26``             both runs pass on the RTL and fail on the
                                                     mutant at the RTL assertion that the
                                                     target's phase sweeps the target
==================================================== ==========================================

The mutant is not equivalent to the RTL. It only moves the target's sweep
to the next phase, and no run was found whose ports show that. The M26
runs catch it in the make builds, with a retire stall timed to each
carry-in from inside the design (``tb/uaru_fec_carry_stall.sv``) and the
RTL assertion. Sign-off's mutants check simulates without
assertions and its bench may not reach inside the design, so the mutant
stays a survivor there.

Seen to fail
------------

Each check that came with the record spill was seen to fail in Verilator on
a bad input, a private copy of the RTL or of the testbench in the build
folder. The RTL copies were made from commit 9d23b35, the first RTL with the
spill, unless another commit is named.

* Before the spill (RTL of commit f9efea2) the workload, ``s1_undo`` and
  ``retire_stall`` fail with blocks final with 1 to 4, 12 and 156 positions
  where flips and injected errors differ. ``threshold`` passes on that RTL
  (see Limits).
* A spill run without spills fails. The first form of the spill runs, on
  sparse random streams, stopped with ``no spilled flip within 30000
  cycles`` on the RTL before the spill and on the RTL with it.
* A testbench copy that feeds the frame model a flip of block 0102 100
  cycles after the ingest of 0103 ended, a flip of block 0100 after the end
  record of 0101, and a flip of the block after the newest:

  .. code-block:: text

     MISS 4561 ns: flip of block 0102 row 5 column 6 100 cycles after the ingest of boundary 0103 ended, before its carry-in can end
     MISS 11241 ns: flip of block 0100 row 7 column 8 arrives after the end record that made the block final
     MISS 11241 ns: flip of block 0107 row 7 column 8, beyond the newest resident boundary 0106

* RTL copy in which no entry is held (stage 7 of the locator), with the RTL
  assertion on spilled entries removed, in ``carry_hold``:

  .. code-block:: text

     MISS 3733 ns: flip of block 0102 row 158 column 7 while boundary 0102 has no carried successor and is not retiring
     ERROR probe 3733 ns: flip of block 0102 row 158 column 7 before the carry-in from boundary 0102 has ended

* RTL copies that name a spilled flip's block without the slot distance, or
  with the distance less one: ``spill_flush`` gives 219 flips of block 11FF
  that must stay as it is and eight final blocks with differences.
* RTL copy whose epoch timer counts held cycles, in ``retire_stall``:
  ``cut sweeps per end record '{'h14, 'h0, 'h0, 'h1, ...} with the stalls,
  '{'h0, ...} without``.
* RTL copy whose spill registers keep their entries through ``rst_n``, in
  ``spill_reset``: ``flip record of block 0002 row 0 column 280 with no
  boundary resident``.
* Testbench copies with a wrong case for ``s1_undo`` (3 positions sent twice,
  expected 12) and ``carry_hold`` (0, expected 3), one boundary short in the
  second pass of ``retire_stall`` (9 boundaries retired against 10), no
  stalls there (``0 stalls in spills, expected 6`` and the probe's ``no unit
  was held``), a flush in place of the BIST packet (``0 BIST runs seen``), a
  packet that continues the stream in place of the break (``1 streams
  seen``), ``test_rst_n`` in place of ``rst_n`` (``0 functional resets
  seen``) and no closing flush after the restart (``the restarted stream did
  not finish``).
* The probe's trigger check fired at the run-start resets and the closing
  flushes, where every spill register is empty, before it was limited to
  triggers inside a stall.
* Locator copies with the entry-2 term of the low-position flag inverted,
  with no entry ever held, and with bit 0 of the set size stuck at 1 for each
  root fail ``tb_locator``.

The checks of the epoch rules were seen to fail in Verilator on copies of
the repository outside it, with the testbench of commit 54d5af3 or, where
named, an earlier form of it:

* ``three_flips`` at its earlier form, on the sweep control of commit
  8c6cd9e: no cut sweep at EPOCH_CAP's reset value, where the run expected
  some. With EPOCH_CAP written after the reset the count depends on the
  schedule: at 2,200 after the packet of 0304 it was 2 on commit 8c6cd9e
  and 0 on commit 6833987, which is why the second stream now runs at
  1,700 from its start and the check asks for at least two.
* ``capped_workload`` fails on commit 8c6cd9e with 4 cut sweeps (see
  Results).
* ``threshold`` and ``s1_undo`` on a copy whose locator keeps the
  three-entry record (a decode whose merged set holds more than three
  entries is rejected, and nothing is spilled): ``block 0108 is final with
  1 positions`` (row 397, column 251) and ``block 0102 is final with 12
  positions``, on the RTL of commit 8c6cd9e and of commit 7b2b796 alike.
  Both pass on the real locator, so ``threshold`` now tells the rules
  apart.
* ``threshold_flush`` on a copy of commit 8c6cd9e whose flush does not
  clear ``owe_one`` (``if (flushing) owe_one <= '0;`` removed and
  ``owe_one[carry_target] <= 1'b1``): ``block 0109 is final with 3
  positions`` (column 423, as the model predicts without the deferred
  sweep) and ``block 010a is final with 3 positions`` (row B of the
  chain). Without the chain the case alone gave the same miss on 0109. An
  earlier form of the run, on the workload case flushed after 0113, failed
  the same way on blocks 0111 to 0113. On commit 6833987 the run fails on
  the real RTL (see Results), so the copy shows nothing there.
* ``end_wait`` on a copy whose retire unit forms the end record ahead of
  waiting spills (no ``spill_pending`` term, and the end record goes before
  spilled flips): four of the six spills of 1400 come after its end record
  and are named as block 1406 (four ``beyond the newest resident
  boundary`` misses), block 1400 is final with 4 differences, and ``no
  spilled flip of boundary 1400 came between its walk and its end
  record``, on commits 8c6cd9e and 7b2b796. A testbench copy of ``end_wait`` with ``ret_ready`` always high
  after the stall gave ``end_wait_spills 0``, because the walk's queue runs
  dry for two or three cycles every four records and each such gap sends a
  spill.

Where the runs reach what they were built for was seen in a copy of the
build with a display of the sweep control and retire unit. In
``zero_block`` units 2 and 3 read all 512 components of the first boundary
in the phase that ends as its first final sweep (256 each, commit 8c6cd9e
at cycle 3,654, commit 6833987 at 3,371), while units 0 and 1 read the
carry-in source. With the sixth packet held back instead, on commit
8c6cd9e, every final sweep of the first boundary was counted without reads
and units 2 and 3 never read anything in the run. In ``end_wait`` the end
record of 1400 is due with a spill of its slot pending in 24 cycles (from
cycle 13,195), and ``spill_valid`` is high in all of them. In
``threshold_flush`` on commit 8c6cd9e the flush finds ``owe_one`` set for
010B, and the first phase after it reads 010B.

Before ``end_wait``, three RTL copies were tried that no run caught. A copy
whose end record does not wait for the spills of its slot passed
``spill_flush``, the workload and ``s1_undo``. A copy that also forms the end record ahead of waiting spills
passed those and ``retire_stall``, ``backpressure``, ``threshold``,
``spill_reset``, ``spill_bist`` and ``spill_break``, and the workload and
``threshold`` again with ``ret_ready`` high in 25 or 40% of the cycles. In
none of these is a spill of the retiring slot still waiting when its walk
ends, because the slot's decodes end with its final sweeps and every gap in
the walk serves a spill. A copy that sets the carried flag at the end of the
successor's ingest instead of the end of the carry-in passed ``carry_hold``
and the workload, because the source was not decoded again before the
carry-in read it.

The project's checks outside the bench (outline and bumps, floorplan and
scan targets, clock, scan shift, unknown states, Vt mix, shift IR, hand-off
views and the flow's own stops) each plant their faults in the sign-off
configuration as well. The sign-off's ``faults`` check plants each of the
26 in a copy of the project and its build and requires its check to fail
with the named message and to pass on a clean copy ("Release 1.0", section
"Planted faults"). In run 23's release run all 26 failed their checks.

The ingest stall figure (``ingest_stall_worst``) was checked against the
display copy of run 22, which measured 2,491, 2,513 and 2,533 cycles on the
workload cases of seeds 21, 22 and 24; the testbench gives the same three
figures in Verilator.

``make review-runs REVIEW_RTL=<folder> REVIEW_NAME=<label>`` builds the bench in Verilator from the RTL in that folder with the probe, the final-sweep monitor (``tb/uaru_fec_final_monitor.sv``) and the retire stall (``tb/uaru_fec_retire_stall.sv``) bound in, and runs the cases of design review S57 to S60 three at a time with a time-out of 600 s. The monitor prints an error when the final boundary takes its second final sweep with its successor not swept since its first, or when two neighbouring slots are swept in one phase. The stall holds ``ret_ready`` low from a carry-in start in an epoch's first phase until that carry-in ends, only in the epochs given by ``+stall_epochs_first`` and ``+stall_epochs_last``. The runs are the workload on draw 1002 with the stall in epoch 11 (S58) and on draw 1001 with the stall in epochs 6 to 18 (S59), and ``capped_workload`` on draws 1035, 1049, 1064 and 1097 (S60) and 1020 (S57). Draw 1073 is left out because EPOCH_CAP's reset value cuts 2 of its sweeps on release 2.0 (S64). Run on commit 227ece1's RTL with Verilator 5.046, all seven pass on release 2.0's RTL. On the first RTL of epoch rule 5 all seven fail. Draw 1002 stops at the RTL assertion that neighbours are never swept together, draw 1001 leaves block 0108 with 4 differences, and every capped run shows the monitor's error, four of them with a block left with errors. On release 1.3's RTL the run of draw 1020 fails with ``capped_cut_sweeps 1`` and the monitor's error for boundary 010F. There the S60 runs of draws 1035 and 1097 fail on one cut sweep alone and that of 1049 on the monitor's error as well, while the S58 and S59 runs and draw 1064 pass.

Limits
------

* The bench sees only the ports. Locator occupancy, update queue occupancy,
  the 16-cycle loop and the in-flight rules are checked by the RTL's own
  assertions, and the carry-in end, the spill registers and held units only
  by the probe, which sign-off does not run.
* The bench's carry-in bound is 512 cycles from the end of the successor's
  ingest, a lower bound on the carry-in's end. Only the probe compares with
  the carry-in's real end.
* ``threshold_flush`` fails on the RTL of commit 7b2b796, a listed miss
  (see Results).
* In ``end_wait`` a spilled flip is pending in every cycle in which the end
  record waits, so the flip's priority over the end record holds it back as
  well as the ``spill_pending`` term. A copy without that term alone would
  pass, by this reasoning. It was not run.
* That units 2 and 3 decode the first boundary in ``zero_block`` was seen
  only in a copy with a display, since the ports do not show which unit
  decodes. The run itself checks the rejected count and the blocks.
* ``three_flips`` asks for at least two cut sweeps with EPOCH_CAP at 1,700,
  not an exact count, because the count of the later epochs depends on the
  schedule (see Seen to fail).
* ``threshold`` separates the three-entry record from the record spill on
  the current RTL. The RTL before the spill (commit f9efea2) also corrected
  every block of the case.
* The block period of the frozen RTL missed the goal (2,910 cycles against
  2,560). With the epoch rules the workload gives 2,506, and the case of
  seed 24 gives 2,560, the limit itself.
* Three mutants survive on run 22's RTL, four on the frozen RTL (section
  Mutants). Two of them are in single locator
  instances and fail the locator unit testbench, which sign-off cannot count
  for them.
* Rejected decodes are checked to be zero only where every word sees at most
  three errors; at the threshold rate the count is only printed.
* ``scan_out`` is not checked, because in func mode it shows whatever the
  chains hold.
* The reset runs start from the state that traffic leaves, not from a random
  register state, which is left to the gate-level runs of sign-off.
* Sign-off's bench runs seed 1 only. Seeds 1 to 201 were run outside
  sign-off in the four-state simulator (section Generator seeds), and no
  seed was run on the netlists.
* ``threshold_flush`` failed at 42 seeds from 2 to 201 on release 1.2's RTL.
  It passes at every seed on release 1.3's RTL (section Flush sweeps).
* From release 2.0 the RTL asserts that the final boundary's ACTIVE
  successor is swept between its two final sweeps, in every run. The late
  flush of design review S61 is reached by ``make review-late-flush``, which
  moves the flush of ``flush_chain`` to 1,000 to 2,950 cycles after the last
  payload beat, in steps of 50. The testbench itself is locked, so
  ``tb/uaru_fec_late_flush.sv`` is bound into it and offers the flush packet
  in its place. At 2,050 to 2,600 cycles the flush comes while the next
  final boundary runs joined to a phase of the other parity. All 40 delays
  pass on release 2.0's RTL, and those 12 fail on a copy without S61's term
  (runs, record 36). The bench's own checks pass on that copy too, since no
  block is left with errors, so only the final-sweep monitor and the RTL
  assertion see the fault. Sign-off's bench does not run the case, and its
  mutants check, which simulates without assertions, would not see it.
* The end records' rejected counts at a flush depend on the number of
  phases (design review S56). The probe checks each count against the unit
  rejects and the repeats of skipped sweeps, and no run bounds them.
* The bounded check of the sweep control (``make sweep-formal``) covers 60
  steps from reset with two units, not every depth.

Running
-------

``make bench`` runs the list in the four-state simulator and ``make
bench-verilator`` in Verilator, built with ``--binary --timing`` as the
sign-off bench check builds it, both with the probe bound in. ``make
bench-run RUN=+test=stream`` runs one entry in both. ``make bench-seeds``
runs every entry of ``design.json`` at the seeds of ``BENCH_SEEDS`` (2 to 9 unless given),
``BENCH_JOBS`` at a time, and fails a run that takes longer than
``BENCH_TIMEOUT`` seconds. Logs go to ``build/bench/``.
