Uaru-FEC interface
==================

This is what a user of the block sees at its ports: the signals, the packets
that come in on the ingest port, the records that leave on the retire port,
the configuration register, and the outcome wherever two requests meet on one
address or resource. It is written to verify from. How the window works
inside is in the specification.

Ports
-----

============== === ===== ========================================== ==========
port           dir width meaning                                    side
============== === ===== ========================================== ==========
clk            in  1     functional clock, 1.0 GHz                  southwest
rst_n          in  1     functional reset, asynchronous, active low west, south end
ing_valid      in  1     ingest beat valid                          west
ing_ready      out 1     ingest beat accepted                       west
ing_data       in  64    ingest beat                                west
ing_first      in  1     the beat is a packet header                west
ing_last       in  1     the beat ends a packet                     west
ret_valid      out 1     retire record valid                        east
ret_ready      in  1     retire record accepted                     east
ret_data       out 48    retire record                              east
test_clk       in  1     test clock, 800 MHz                        south, next to clk
test_rst_n     in  1     test reset, asynchronous, active low       south
test_mode      in  1     static, high in shift and capture          south
scan_en        in  1     static per mode, high in shift             south
scan_in        in  16    chain inputs                               south
scan_out       out 16    chain outputs                              south
scan_phase     out 1     group 0's shift pulse is enabled           south
bist_done      out 1     the last BIST run has ended                south
bist_fail      out 12    a macro failed in the last BIST run        south
============== === ===== ========================================== ==========

Both handshakes are valid/ready: a beat or record moves in a cycle where valid
and ready are both high. The block holds ``ret_valid`` and ``ret_data`` until
the record is taken.

Ingest packets
--------------

A packet is a header beat with ``ing_first`` high, then its payload beats, and
``ing_last`` is high on its last beat. Header fields:

======== ==================================================================
bits     field
======== ==================================================================
3:0      type: 1 syndromes, 2 flush, 3 BIST, 4 configuration write
4        zero block: the block before this boundary is known to be zero
15:8     register address (configuration write)
31:16    boundary number (syndromes)
63:32    register value (configuration write)
======== ==================================================================

Other bits are ignored. A field that the packet's type does not use is
ignored. A syndrome packet has 256 payload beats, beat i holding component 2i
in bits 31:0 and component 2i+1 in bits 63:32 (only the syndrome half of a
word). The other types are one beat long. The source may hold ``ing_valid``
low between any two beats of a packet, and ``ing_ready`` stays high through a
payload.

A packet is malformed, dropped whole and counted when its type is unknown, its
length is wrong, a register address is unknown, or ``ing_first`` is high on a
payload beat. In the last case the beat with ``ing_first`` starts a new
packet. A beat with ``ing_first`` low outside a packet is discarded without a
count, which is how the parser finds the next header after a reset. A
malformed syndrome packet leaves the newest boundary as it was, so a packet
that repeats its number continues the stream.

Boundary numbers count modulo 2^16, so 0x0000 follows 0xFFFF. A syndrome
header is judged when it is taken: a number that is not the newest plus one
flushes the window at once, and the flush stands even when the payload later
turns out malformed. A syndrome header with ``ing_last`` is malformed at once:
it waits for no admission and flushes nothing. The zero-block flag is read
only on the first boundary of a stream and ignored on the others. A malformed
syndrome packet starts no stream. The flag of the first packet that arrives
whole counts.

``ing_ready`` is low from the cycle after a flush or BIST header until the
window is empty and the BIST run has ended. After a flush header on an empty
window it is low for one cycle.

A BIST packet taken on an empty window starts the run at once, and
``bist_done`` rises at most 2,574 cycles after the packet was taken. On a
window that holds boundaries, the flush comes first.

Configuration registers
-----------------------

======= ============ ======== ===============================================
address name         reset    meaning
======= ============ ======== ===============================================
0x00    EPOCH_CAP    2560     cycles after which the sweeps still owed no
                              longer hold back the next header, 0 for never.
                              The header still waits for the oldest
                              boundary's end record and for the carry-in, so
                              the cap does not bound the block period. The
                              block period of 2,560 cycles at the threshold
                              workload holds with EPOCH_CAP at 0 or at 2,560
                              and above. A lower value still cuts sweeps, but
                              their decodes move to later phases, and the
                              period can then exceed 2,560.
======= ============ ======== ===============================================

Only bits 15:0 of the value are used.

Retire records
--------------

======== ===================================================================
bits     field
======== ===================================================================
47:46    kind: 1 flip, 2 end (0 and 3 unused)
45:30    flip: block number; end: boundary number
29:21    flip: row
20:12    flip: column
29       end: last of stream, the boundary's own block is final too
28:17    end: rejected decodes since the previous end record, saturating
16:9     end: cut sweeps since the previous end record, saturating
8:1      end: malformed packets since the previous end record, saturating
======== ===================================================================

Unused bits are zero. A flip of boundary b at position p of component r is
sent as (block b-1, row p, column r) when p < 512 and as (block b, row r,
column p-512) otherwise. Flips leave in two ways. A decode can spill them at
once, while its boundary is still being swept, and the retire walk of the
oldest boundary sends the flips left in its records, in component order,
followed by its end record. End records come in boundary order.

With boundaries k to k+5 resident, flip records of blocks k-1 to k+5
therefore interleave, and one position can be sent more than once (a flip
and later its undo). The frame buffer XORs every flip record into its block,
so the order of flip records is free, and it must hold every block that is
not yet final (up to seven). Block k is final after the end record of boundary k+1, or
after that of boundary k when it has the last-of-stream flag. The one rule
on order is that every flip record of block k arrives before the end record
that makes block k final. It holds because block k gets flips only from
boundaries k and k+1, and every spilled flip of a boundary is sent before
that boundary's end record.

For example, component 40 of boundary 12 commits a flip at position 300 and
spills it at once as (block 11, row 300, column 40). A later decode of
component 40 undoes the flip. The position is no longer in the record, so
the undo is sent as a second record (block 11, row 300, column 40), and the
two cancel in the frame buffer. Both arrive before the end record of
boundary 12, which makes block 11 final.

The decodes themselves can depend on the timing of ``ret_ready``, because a
stall moves phase ends, and with them the order in which neighbouring
boundaries are swept after an admission or a carry-in. The outcome that
verification checks is therefore each block's XOR of the flip records that
arrive before the end record that makes it final.

Port timing
-----------

Every budget counts from the mean clock arrival at the port registers,
because the neighbour and the frame buffer are clocked from the same balanced
chip clock.

================================== ========== =================================
ports                              clock      budget
================================== ========== =================================
ing_valid, ing_data, ing_first,    clk        input delay 450 ps
ing_last
ing_ready                          clk        output delay 450 ps
ret_valid, ret_data                clk        output delay 550 ps
ret_ready                          clk        input delay 550 ps
bist_done, bist_fail               clk        output delay 450 ps
scan_in, scan_out                  shift_clkN 2.0 ns of the 5 ns shift period
scan_phase                         test_clk   output delay 450 ps
test_mode, scan_en                 none       static in each mode
rst_n, test_rst_n                  none       asynchronous, synchronized inside
================================== ========== =================================

Every input is driven by a BUFx4 and every output sees 5 fF (10 fF on the
retire port).

Where requests meet
-------------------

Each row is a place where two requests can meet on one address or resource,
with the outcome. Where the outcome is that the order is free, the final
state is the same in every order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - Two sources on one bank port in one cycle
     - One access per cycle, by fixed priority: BIST, the reserved write of a
       read-modify-write, ingest write, own write, the read of a
       read-modify-write, then a read by a unit, the carry-in or retire. A
       refused read is issued again, so nothing is lost.
   * - A read-modify-write and a read of the same word
     - The read waits until the write of the read-modify-write has been
       issued. At most two read-modify-writes are between their read and
       write at a time.
   * - Two crossing updates to one word
     - Both are applied. They are XORs on the syndrome, so their order is
       free.
   * - An own write and a crossing update to one word
     - Cannot happen. A phase decodes only boundaries of one parity, and
       crossing updates go only to the other parity. The RTL asserts it.
   * - Two decodes that share a bit (components a of j+1 and b of j)
     - Cannot be in flight together, because j and j+1 are in different
       phases and a phase starts only after every update of the previous
       one has been written.
   * - Ingest and retire on one slot
     - Ingest writes only into an EMPTY slot, and a slot becomes EMPTY only
       after its end record has been accepted. The end record waits until
       every spilled flip of the slot has been sent. The next header waits.
   * - Carry-in and sweeps
     - From the start of the carry-in into j+1 until all of it has been
       written, neither j nor j+1 is swept. j is swept right before the
       carry-in starts, and j+1 waits in CARRY from its ingest. Updates from j into j+1 before the carry-in starts are
       dropped, because the carry-in posts every one of them. Entries of j
       at 512 and above are never spilled before the carry-in ends, so the
       carry-in finds every one of them in j's records.
   * - Crossing update into a boundary that is absent, ingesting, waiting
       for its carry-in, draining or retiring
     - Dropped.
   * - A spilled flip and the retire walk on the port
     - One record per cycle, in this order: a spilled flip whose unit waits
       on it, the walk, then other spilled flips. Units take turns within a
       class. The order of flip records is free, because the frame buffer
       XORs them. The walk's end record waits for every spilled flip of its
       slot.
   * - Spilled flips of two units
     - One per cycle. A unit that waits on its flip goes first, otherwise
       the units take turns. The order is free.
   * - A spilled flip and a later decode that undoes it
     - Both records are sent and cancel in the frame buffer. The order is
       free, since both precede the end record that makes their block final.
   * - A spilled flip of block k and the end record that makes k final
     - The flip comes first. Block k gets flips only from boundaries k and
       k+1, each boundary's spilled flips precede its own end record, and end
       records come in boundary order.
   * - BIST packet and traffic
     - The window is flushed first (every resident boundary gets its final
       sweeps and retires, and every spilled flip is sent before the end
       record of its boundary), then BIST runs alone. ``ing_ready`` is low
       until BIST has ended, and the window and the spill registers are
       empty afterwards.
   * - Configuration write in mid-stream
     - Takes effect in the cycle after its header. A new EPOCH_CAP applies to
       the running epoch.
   * - Flush in mid-stream
     - Every resident boundary is swept in each phase of its parity and
       retires after its two final sweeps, oldest first. The spilled flips of each boundary are
       sent before its end record. The last end record has the
       last-of-stream flag. The next syndrome packet starts a new stream.
   * - Numbering break
     - Acts as a flush, then the packet starts a new stream.
   * - Retire held off (``ret_ready`` low)
     - The retiring slot stays full, so no header is admitted and
       ``ing_ready`` stays low once a syndrome header is waiting. Sweeps go
       on until a unit needs a mandatory spill. The spill registers stay
       loaded, units keep committing into their records without eager
       spills, and a unit whose decode must spill is held until the port
       moves again. Its phase waits, but nothing is lost or reordered. The
       epoch timer does not count while a unit is held, so a stall cuts no
       sweep that the cap would not cut otherwise.
   * - ``rst_n`` in mid-transfer
     - The beat or record in flight is not transferred in the cycle in
       which the synchronized reset takes effect, since ``ing_ready`` and
       ``ret_valid`` fall in that cycle. Everything behind them restarts
       empty, and the ingest parser discards beats until ``ing_first``.
   * - ``rst_n`` with flips spilled
     - The spill registers clear, and flips spilled but not sent are lost.
       Up to seven blocks (k-1 to k+5 with k the oldest resident boundary)
       can hold tentative flips, among them flips whose undo was never
       sent. The frame buffer must treat every block that no end record has
       made final as unknown. The neighbour must restart the stream with the
       zero-block flag clear, as after any reset of this block alone.
   * - ``test_rst_n`` in mid-transfer
     - No effect on functional transfers. It clears the shift ring and the
       capture controller.

Resets at the ports
-------------------

================ =================== ==========================================
reset            minimum length      outcome at the ports
================ =================== ==========================================
rst_n            8 cycles of clk     ing_ready and ret_valid low from the
                                     cycle the synchronized reset acts, until
                                     it is released. Then the window is empty,
                                     EPOCH_CAP is 2,560, counts are zero,
                                     bist_done and bist_fail are low.
test_rst_n       8 cycles of         scan_phase low, no group clock pulses in
                 test_clk and of clk shift until the ring restarts with group 0
================ =================== ==========================================

A beat offered in the first cycle after the synchronized reset is released
is accepted when it is a header. A beat without ``ing_first`` is discarded.
