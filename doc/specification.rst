Uaru-FEC specification
======================

Uaru-FEC decodes the staircase code of one 100 Gb/s lane in the syndrome
domain. It holds the syndromes of the six newest boundaries in twelve
single-port SRAMs, sweeps them twice per block with LOCATORS pipelined
error-locator units, applies every flip to the crossing component by
read-modify-write, and streams the flips to the frame buffer, most of them
as soon as they are committed and the rest when the oldest boundary retires. The raw frames stay in the frame buffer, so the block only sees
syndromes and only returns flips. It is one flat level, ``uaru_fec``, on ASAP7
at 1.0 GHz.

This document is the plan of record. The ports, packets, records and the
outcome of every collision are in the interface description, which is the
reference for verification.

Code
----

A block B_k is 512 x 512 bits. Boundary k is the set of 512 components whose
row r is the 1024-bit word [row r of B_k-1 transposed | row r of B_k].
Position p < 512 of component r is bit B_k-1[p][r], and position p >= 512 is
bit B_k[r][p-512].

Each component is a codeword of the triple-error-correcting BCH code of length
1023 over GF(2^10), extended by an overall parity bit.

* Field polynomial: x^10 + x^3 + 1, with alpha a root of it.
* Position p from 0 to 1022 has the locator alpha^p.
* Position 1023 (the last column of B_k) carries the overall parity. It has no
  locator and enters only the parity syndrome.

For an error set E, the syndromes are S1 = sum of alpha^p, S3 = sum of
alpha^3p and S5 = sum of alpha^5p over the positions of E below 1023, and
P is the size of E mod 2. Field elements are stored as 10-bit polynomial-basis vectors,
bit i holding the coefficient of alpha^i.

Bank word
---------

Every bank word holds one component.

======== ========================================================
bits     content
======== ========================================================
9:0      S1
19:10    S3
29:20    S5
30       P
31       reserved, zero
41:32    record entry 0
51:42    record entry 1
61:52    record entry 2
63:62    record count (0 to 3)
======== ========================================================

The record is the set of positions that this component has flipped and
committed and that have not yet been spilled to the retire port. Entries below
the count are valid, and unused entries are zero.

Component c of the boundary in slot s lies in bank 2s + c[0] at address
c[8:1].

Decoding rule
-------------

A locator reads a word and does nothing when its syndrome (bits 30:0) is zero.
Otherwise it looks for the error set E of at most three positions from 0 to
1023 whose syndromes equal the word's S1, S3, S5 and P. The extended code has
minimum distance 8, so there is at most one such set.

E is merged into the record by toggling each of its positions, since a flip
that undoes an earlier one removes that entry. The merged set M holds the old
entries that stay, in their order, and then the new positions in ascending
order, up to six entries in all.

An entry of M is held when its position is 512 or above and its boundary is
not yet carried, which means that the carry-in from this boundary into the
next one has not ended. That carry-in still has to read the entry from the
record. Every other entry is free: all positions below 512, and every
position once the boundary is carried. A boundary stays carried until its
slot takes a new ingest or is reset (Window store and control, section Record
spill).

The decode is committed when all of these hold:

1. E exists.
2. M holds at most three held entries.
3. E has no position below 512, or the boundary may flip the block before it.

The first boundary of a stream may not flip the block before it when that
block must stay as it is: when its header has the zero-block flag (the block
is known to be zero), or when its number is the last retired boundary plus
one (the block became final with that boundary's end record). Only the first
boundary of a stream with neither condition may flip positions below 512, and
those flips retire as block k-1. Every later boundary of a stream may. A reset
forgets the last retired boundary, so after a reset of this block alone the
neighbour must set the flag if the block before may already be final.

Otherwise the decode is rejected and counted, and the word is not written.

A committed decode keeps at most three entries of M in its record. It spills
free entries, taken in M's order, into its unit's spill register, which sends
them to the retire port as flip records:

========= ============================================== ==========================================
spill     when                                           free entries spilled
========= ============================================== ==========================================
mandatory M holds more than three entries                as many as leave three in the record
eager     the spill register is empty and is not being   all of them, up to three
          loaded in the same cycle
========= ============================================== ==========================================

The entries that are not spilled form the new record, in M's order, with zero
to three entries. A committed word is written as {new record, zero syndrome}.
At most three entries of M are held, so there are always enough free entries
for a mandatory spill.

For example, take a component of a boundary that is not yet carried, with the
record {700, 12, 300}, and E = {12, 40, 900}. Position 12 cancels, so M is
{700, 300, 40, 900}, and of these 700 and 900 are held. The decode is
committed. When the unit's spill register is still loaded, the mandatory spill
sends 300 and the record becomes {700, 40, 900}. When the register is empty,
300 and 40 are spilled and the record becomes {700, 900}.

Held entries are never spilled, and an entry stops being held only at the end
of a carry-in, while its boundary is not swept. The held entries of every
record, and with them the outcome of rule 2, are therefore the same whichever
free entries have been spilled and when. For the same order of phases and
carry-ins the RTL makes the same decodes whatever the timing of its spills,
and so does the reference model, however often it takes a spill register to
be empty. The spill changes only what the retire port sends and when. Note that a
spilled entry is no longer in the record, so a later decode that undoes it
adds the position as a new entry, and the position is sent twice.

Each flip at position p of component r in boundary k is recorded once, by that
component (in its record or in a spill), and its crossing component only gets
the syndrome change:

* p < 512: component p of boundary k-1 at position 512 + r.
* p >= 512: component p - 512 of boundary k+1 at position r.

The change is the syndrome of a single error at the target position,
{0, 1, alpha^5q, alpha^3q, alpha^q} for q < 1023 and {0, 1, 0, 0, 0} for
q = 1023. It depends only on r and the half, so each decode computes two
update words, one towards k-1 (q = 512 + r) and one towards k+1 (q = r).
Updates are XORed into the target word's syndrome by read-modify-write, and
their order never changes the final word.

Unit interfaces
---------------

These interfaces sit between units that are written separately. Signal names
are those of the RTL.

Error locator
~~~~~~~~~~~~~

``uaru_locator`` is a pipeline of eight register stages (cycles 3 to 10 of the
locator loop). Every stage moves when ``advance`` is high and holds otherwise,
so a stall freezes the whole unit. Stage 7 marks each old entry and each
position of E as held or free, and stage 8 makes one decision from which both
the spilled entries and the written record follow.

============================ === =====================================================
port                         dir meaning
============================ === =====================================================
clk, rst                     in  group clock, synchronous reset (active high)
advance                      in  every stage moves
in_valid                     in  a component enters (the return register, cycle 2)
in_slot[2:0]                 in  its slot, carried through
in_component[8:0]            in  its component number r, carried through
in_zero_start                in  flips below position 512 are forbidden (rule 3)
in_carried                   in  the boundary is carried, so its entries of 512 and
                                 above are free (constant for a slot within a
                                 phase), carried through to stage 7
in_word[63:0]                in  the bank word
in_spill_free                in  the unit's spill register is empty and is not being
                                 loaded, taken by stage 8 for the eager spill
out_valid                    out the component leaves (cycle 10), LATENCY = 8 moves later
out_slot, out_component      out carried through
out_decoded                  out the syndrome was not zero, so a decode was tried
out_commit                   out the decode is committed: write {out_record, 32'b0}
out_reject                   out the decode was tried and rejected
out_record[31:0]             out the new record after the spill (bits 63:32 of the
                                 new word)
out_flip_count[1:0]          out size of E when committed, else 0
out_flip_position[3][9:0]    out E in ascending order, unused entries zero
out_spill_count[1:0]         out number of spilled entries when committed, else 0
out_spill_position[3][9:0]   out spilled entries in M's order, unused entries zero
out_update_previous[31:0]    out syndrome change for k-1, target position 512 + r
out_update_next[31:0]        out syndrome change for k+1, target position r
============================ === =====================================================

The decision of stage 8 cannot go stale before the output is taken, because
only the unit's own output stage loads its spill register. A decode whose
mandatory spill finds the register still loaded stops the unit: ``advance``
is low while the output stage holds a committed decode with spilled entries
and the register is not empty.

Spill queue
~~~~~~~~~~~

``uaru_spill`` holds one spill register of up to three entries per unit. A
register is loaded from its unit's output stage when that output is taken
with spilled entries, so its entries share one slot and component, and it
offers them to the retire unit one at a time. Registers of held units are
offered first, then the other loaded registers, and within each of these
classes the units take turns (round-robin).

================================ === =========================================================
port                             dir meaning
================================ === =========================================================
clk, rst                         in  group clock, synchronous reset
unit_take[LOCATORS]              in  the unit's output is taken (``out_valid`` and ``advance``)
unit_valid[LOCATORS]             in  the unit's ``out_valid``
unit_slot, unit_component        in  the unit's ``out_slot`` and ``out_component``
unit_spill_count                 in  the unit's ``out_spill_count``
unit_spill_position              in  the unit's ``out_spill_position``
spill_free[LOCATORS]             out to the unit's ``in_spill_free``
held[LOCATORS]                   out the unit waits on its register for a mandatory spill,
                                     so its ``advance`` falls
spill_valid                      out an entry is offered
spill_slot[2:0]                  out its slot
spill_component[8:0]             out its component r
spill_position[9:0]              out its position p
spill_urgent                     out the offered entry belongs to a held unit
spill_take                       in  the retire unit takes the offered entry
spill_pending[5:0]               out a spill register holds an entry of that slot
================================ === =========================================================

SRAM wrapper
~~~~~~~~~~~~

``uaru_sram_256x64`` wraps one ``fakeram_256x64``. The bank controller
registers every input, so the macro samples in the cycle after the request and
its read data is taken by the bank read register at the end of that cycle.

========================= === ===============================================
port                      dir meaning
========================= === ===============================================
clk                       in  group clock
test_mode                 in  holds ``ce`` low and returns ``wdata`` as ``rdata``
ce, we                    in  access and write enables
addr[7:0], wdata[63:0]    in  from the bank controller's registers
rdata[63:0]               out macro read data, or ``wdata`` in test mode
========================= === ===============================================

Memory BIST
~~~~~~~~~~~

``uaru_mbist`` runs March C- on all twelve macros in parallel. It drives one
operation per cycle to every bank controller, which passes it to its macro
through the controller's input registers. The read data of an operation that
leaves ``uaru_mbist`` in cycle t returns to it in cycle t + 3 from each bank's
read register.

================================ === ==========================================
port                             dir meaning
================================ === ==========================================
clk, rst                         in  group clock, synchronous reset
start                            in  one-cycle request from the ingest port
active                           out the banks belong to BIST
mem_ce, mem_we                   out operation valid, write
mem_addr[7:0], mem_wdata[63:0]   out address and pattern
mem_rdata[12][63:0]              in  each bank's read register
done                             out the last run ended, held until the next start or reset
fail[11:0]                       out a macro read a wrong value in the last run
================================ === ==========================================

Clocks, modes and resets
------------------------

The block has two clock ports, ``clk`` at 1.0 GHz and ``test_clk`` at
800 MHz, and three modes (func, shift and capture). Every functional register
hangs below one of four group clock cells, which pass ``clk`` in func mode,
one ``test_clk`` pulse in four in shift mode (the four 200 MHz shift clocks,
staggered by 1.25 ns), and a burst of two ``clk`` pulses in capture mode.
``rst_n`` and ``test_rst_n`` are asynchronous at the pins, pass a two-flop
synchronizer in their own domain and act synchronously, with a minimum
length of 8 cycles of every clock that they must clear. The clock cells, the
shift ring, the capture burst, the tester protocol, the clock-control flops
that stay out of scan and what each reset clears are in the chapter
Clocking, test modes and resets.

Sizing and RTL freeze
---------------------

LOCATORS is 4. One unit synthesizes to about 8,150 cells, and four units
give 58,951 cells (10,392 registers) for the whole block in the flow's first
synthesis of release 2.0, with the epoch rules and rule 5 (Window store and
control, section Epoch rules). The threshold workload has a rate
of 0.004418, the first rate at which the reference model failed with the
record spill and the schedule before the epoch rules (threshold 0.0044043,
the same as with a record without limit). In the order of the epoch rules
as built the model corrects every block up to 0.0045000 (Reference model).
At the threshold workload, over 100 unfiltered draws (generator seeds 1001
to 1100), release 2.0 accepts a boundary every 2,416 cycles on average, and
the slowest draw every 2,507, against the limit of 2,560 (Window store and
control, section Rule 5 and the carry-in's wait). The sign-off's bench runs
the three slowest draws and the three workload cases of earlier releases. An epoch is set by the source's sweep, the carry-in, the target's
first sweep and the source's sweep after it, and the phase of the other
boundaries overlaps the ingest. The RTL frozen at 435cade, before
the epoch rules, took 2,910 cycles, because the carry-in target's second
sweep closed each epoch as a phase of that boundary alone and the next epoch
swept it again first. More units did not help there (3,140 cycles at five,
3,062 at six and 3,062 at eight), so we keep four. The cycle account of
release 1.3 (run 31) found the units held for crossing updates, never
short, so release 2.0 keeps four as well.

The RTL was frozen at commit 435cade, after the record spill (design review
S1) and the two changes to the carry-in that followed its measured block
period. The freeze was lifted for the sweep control alone, with the missed
block period as its reason, and the epoch rules went in with the fixes of
their review (design review, fourth review). The outline stays as it was
sized from the frozen RTL's netlist and the growth that the previous back
end measured (Floorplan, section Sizing): a 3:2 die of 232.092 x 154.710 um,
35,907.0 um2, with a core of 229.932 x 152.550 um (565 rows of 4,258 sites)
at 52% utilization. The netlist with the epoch rules predicts 52.3% in it.
Later RTL changes need a reason from a report, a review or a failing test.

Chapters
--------

The specification continues in these documents:

========================================= ===================================================
document                                  contents
========================================= ===================================================
Uaru-FEC interface                        ports, budgets, packets, records, the register,
                                          and the outcome wherever requests meet
Window store and control                  slot states, sweep phases, epoch and cap, carry-in,
                                          drop rules, the locator loop table, the bank
                                          controller, ingest, retire, flush and BIST
Error locator                             the direct solution of the locator polynomial and
                                          its eight pipeline stages
Clocking, test modes and resets           clocks, modes, group cells, stagger, capture,
                                          tester protocol, resets
Memory BIST                               March C- on the twelve macros
Floorplan, power grid and clock plan      outline, macros, pins, grid, bumps, clock tree
Scan chains and netlist checks            chains, groups and the project's netlist checks
Protocol models of the window store       the Murphi models, what they check and found
Reference model                           the bit-exact decoder, the window model, the
                                          threshold, queue sizing and epoch timelines
Verification                              the testbench runs and what each covers
Design review                             review findings, fixes and covering runs
Integration notes                         for the chip team
========================================= ===================================================
