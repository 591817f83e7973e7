Window store and control
========================

The window holds up to six boundaries in six slots. Slot s uses banks 2s and
2s+1. The first boundary of a stream goes into slot 0 and each following
boundary into the next slot, modulo 6, so the six resident boundaries always
sit in consecutive slots and the parity of a slot is the parity of its
boundary's offset from the stream's first boundary.

Slot states
-----------

============ ================================================================
state        meaning
============ ================================================================
EMPTY        free, its banks hold nothing of use
INGEST       the ingest port is writing the syndrome packet into it
CARRY        written, waiting for or receiving the carry-in of its predecessor
ACTIVE       swept by the locator units
DRAIN        the oldest boundary after its two final sweeps, waiting for the
             retire port
RETIRE       its records are being streamed out
============ ================================================================

A completed ingest moves a slot to CARRY, or straight to ACTIVE when the
boundary is the first of its stream. A malformed syndrome packet returns the
slot to EMPTY. A slot leaves RETIRE for EMPTY when its end record has been
accepted on the retire port.

Sweep phases
------------

Sweeps run in phases. In a phase only ACTIVE slots of one parity are swept,
and phases alternate between even and odd slots, except at the two points
that section Epoch rules gives (the first phase of an epoch and the first
phase after a carry-in). One slot of the other parity can also join the
phase that follows the carry-in target's (rule 5 of Epoch rules). A slot is swept in a phase of its parity while it
owes sweeps to the epoch, while it is the final boundary and owes final
sweeps, or while a flush runs. A slot whose words have not changed since its last sweep is counted
as swept without being read (section Epoch rules). A phase ends only when every
component of the phase has been read, every locator pipeline is empty and
every own write and crossing update of the phase has been written (the update
queues and read-modify-write pipelines of all banks are empty, except those
of the target of a running carry-in). The next phase starts in the following
cycle, so decodes of neighbouring boundaries are never in flight together. A
phase with nothing to sweep ends after four cycles.

The work of a phase is cut into bank halves of 128 components. Units and
banks are grouped in classes. Below six units a class is a bank parity (unit
u takes banks whose number has the parity of u). From six units on it is one
bank per phase (unit u takes banks 4((u/2) mod 3) + (u mod 2) and that bank
plus 2), so a unit then stays on one bank for the whole phase. In every cycle
the lowest free unit of each class takes the first half of its class whose
bank no other unit is reading or still has decodes of in flight, lower half
first. A bank therefore never has two readers, and a unit reads its half in
address order, one component per cycle.

While a boundary waits in INGEST or CARRY for its carry-in, the halves of the
carry-in source j go ahead of the other halves of their class. In a phase
that sweeps j, j's two banks are then read first, and the carry-in can start
long before the phase ends (section Carry-in).

A unit issues one read per cycle. Its own write (a committed decode, written
as {new record, zero syndrome}) goes to the bank of the decoded component.
It has priority over every read at that bank, and a read that meets it
waits in its request register. Own writes cannot wait, so two of them must
never meet on a bank. That is why a half whose bank another unit has just
finished reading waits until the last decodes of that unit have left its
locator, about ten cycles. Without this rule the own write of one unit was
lost on seeds 4 to 6 of the testbench's inflight run. Each unit keeps the
bank of its previous task and the number of that task's decodes still in
its locator for this check.

Final sweeps, retire and the epoch
----------------------------------

An epoch starts when the window admits a syndrome packet. The epoch timer
counts cycles from there, and every slot counts the phases in which it was
swept during the epoch, up to two. An ACTIVE slot owes two sweeps to the
epoch, except the target of the epoch's carry-in, which owes one from the
end of its carry-in. The timer skips every cycle in which a
unit is held for a mandatory spill (section Record spill). A long stall of
the retire port can then delay phase ends, but it never makes the cap cut a
sweep that it would not cut with ``ret_ready`` high.

When the window holds six boundaries, or while a flush is running and no
carry-in waits, runs or has just set the next phase's parity, the oldest
ACTIVE boundary is made final. In steady state this happens at the admission
that fills the window, so its final sweeps are the first two phases of its
parity in the new epoch. When two phases that sweep it have ended after it
was made final (the cycle after the admission or the flush that made it
final), it moves to DRAIN and the next boundary can be made final. The retire walk
takes the oldest slot when it is in DRAIN and the walk is idle, and it runs
while the other boundaries are swept.

A final sweep must be a phase of the final boundary's own parity. A phase that runs at an admission belongs
to the old epoch (rule 2 of Epoch rules) and is never a final sweep, because
the next phase can have the final boundary's parity again and would then
give it both final sweeps with no sweep of its successor between them. This
happens when EPOCH_CAP admits a header during such a phase. Nor is a phase
that the final boundary joined under rule 5 of Epoch rules, since the next
phase has its parity. For the same reason an admission while a boundary is
final, which only follows a malformed packet, starts its count of final
sweeps again. The final boundary's ACTIVE successor is therefore
always swept between its two final sweeps, outside a flush as during one.

The window admits the header of the next syndrome packet when all of these
hold:

1. The slot after the newest boundary is EMPTY.
2. No slot is in INGEST or CARRY.
3. Every ACTIVE slot has had the sweeps it owes in this epoch, or EPOCH_CAP
   is not zero and the epoch timer has reached it.

When the cap admits a packet, every sweep that an ACTIVE slot owed and did
not get (two less its count, or one less for the carry-in target) is counted
as a cut sweep.

Carry-in
--------

When boundary j+1 completes its ingest, it waits in CARRY. The carry-in
starts right after a sweep of j. In a phase that sweeps j it starts as soon
as every half of j in that phase has been taken and read, every decode of j
has left its locator, and j's two banks are quiet, so every own write of j
has been written. j is not swept again in that phase. In a phase that does
not sweep j it starts at once, but only if j has been swept in this epoch
and nothing has written j since. Otherwise j is swept again in the next
phase of its parity, even if it owes no sweep, and the carry-in follows that
sweep.
The updates of j's decodes into j-1 may still be on their way, but they
never change a record of j, so the carry-in does not wait for them. It reads the
records of j's 512 components in order, at most one per cycle, and posts a
crossing update into j+1 for every entry p >= 512 (to component p - 512 at
position r, the update word of a single error at position r). Neither j nor
j+1 is swept while the carry-in runs. It ends when all records have been
read and all its updates written, and j+1 is then ACTIVE. Both are swept
again from the next phase start.

The early start keeps the order of sweeps and carry-in for every pair of
neighbouring boundaries. j is swept in the phase, the carry-in reads j's
records only after the last own write of that sweep, and j and j+1 are
swept again only from the next phase start. Nothing else writes j in that
phase, since its neighbours j-1 and j+1 are of the other parity and j+1 is
in INGEST or CARRY. Each sweep of j and j+1 therefore sees the same records as with
the carry-in started at the phase end, so the decoding outcome is that of
the reference model.

The records wait in a buffer of eight entries. A read is issued only while
the records in the buffer, the reads in flight and the read in the request
register leave a free entry, so a record is never refused for want of room
and no read is reissued for it. A read is not sent to a bank whose port is
taken in the next cycle by the write of an RMW, because the bank would refuse
it. It waits one cycle in the carry-in's request register instead. Only a
read that the bank still refuses (an in-flight hit) is issued again,
together with the reads behind it.

Each bank of j+1 has its own post port. A port walks the buffer in
component order, posts the entries of its bank parity one per cycle while
the bank's queue has room, and passes a record when it has posted all of
them. Records without such an entry are passed in one cycle. A record
leaves the buffer when both ports have passed it, so one bank's backlog
holds the other port only once the buffer is full. Each port keeps
alpha^r, alpha^3r and alpha^5r of the record at its pointer and steps them
once per record. The carry-in posts straight into the two banks of j+1,
which take no other crossing update while it runs.

Epoch rules
-----------

Each epoch is one admission, one ingest, one carry-in and the sweeps that
the window owes. Five rules set their order.

1. The carry-in target owes one sweep in the epoch of its carry-in. Its
   second sweep opens the next epoch, where the same boundary is the
   carry-in source. During a flush (a flush or BIST packet, or a numbering
   break) the target owes two again, so it gets that sweep before the stream
   ends. The carry-in source owes exactly one sweep after its carry-in,
   whatever it had before it.
2. The first phase that starts in or after the cycle of an admission has the
   parity of the carry-in source, which is the newest boundary at the
   admission. A phase that is running at the admission ends as it is and
   belongs to the old epoch. Its sweeps are not counted in the new epoch, and
   they are not counted as cut either.
3. The first phase that starts after a carry-in has ended has the parity of
   its target.
4. A slot with no write into its banks since its last sweep (crossing update,
   carry-in update or ingest), whose carried and zero-start flags are also
   unchanged, is counted as swept without being read.
5. The phase that rule 3 gives leaves out a boundary of its parity, other
   than the target and the source's predecessor, when that boundary owes a
   sweep and neither of its neighbours owes a sweep or final sweeps. The
   boundary then joins the next phase, which has the source's parity.
   Outside a flush this is the boundary three before the source, once the
   final boundary has had both of its final sweeps. The rule does not apply
   during a flush, and an admission in the target's phase ends it.

Rule 4 changes no decode. Each committed word holds a zero syndrome, which
is never decoded, and every other word of the slot was rejected in the last
sweep. Its syndrome, record and flags are as they were then, so it would be
rejected again. The rejected count keeps its meaning, since every slot
keeps the number of decodes that its last real sweep rejected and a skipped
sweep counts them again. The count at the retire port is therefore the same
whether or not a neighbour wrote the slot in between. During a flush every
ACTIVE slot is counted in each phase of its parity, and the number of those
phases depends on how long the carry-in and the final sweeps take, so a
boundary that retires at a flush counts its remaining rejects once for each
such phase. The count then tells how often a word was tried, not how many
words failed.

With these rules the sweeps of two neighbouring boundaries j and j+1
alternate from the carry-in on. In the epoch of boundary j+1 a sweep of j
comes right before the carry-in, the phase after the carry-in sweeps j+1,
and a later phase of j's parity sweeps j again. The next epoch opens with
j+1's second sweep, and from there both owe two sweeps an epoch in phases of
alternating parity.

Rule 5 changes no decode either. The boundary that it moves has no
neighbour swept in the target's phase or in the next one, so its sweep
reads the same words a phase later, and its crossing updates still reach
both neighbours before their next sweep. The reference model with two phases
of the others during each carry-in, the order that the sweep control runs,
gives the same decodes with and without the rule on the workload case and
on every draw of the sample of run 31. It takes the source's phase,
where the source alone leaves two of the four units idle, and leaves the
target's phase, which is on the epoch's longest chain (section Timing of the
carry-in and the epoch).

Rules 2 and 3 can give two phases of the same parity in a row. A slot that
the first of them swept is then unchanged in the second, so rule 4 counts it
as swept without reads. This sweep adds no decode, and the two phases act as
one. In the workload run an epoch has five phases. The first has the
source's parity, and the carry-in follows the source's sweep in it. Two more
run while the carry-in runs and sweep the other boundaries. Then comes the
target's parity, with the target's first sweep and the source's
predecessor, and last the source's parity, with the source and the boundary
that rule 5 moves. Without the last rule of rule 1 the
source could spend both its sweeps before its carry-in, when a neighbour had
changed it after the first phase, and a flush then left errors in the last
shared blocks (testbench run ``threshold_flush``). Before these rules the target's second
sweep closed its epoch as a phase of that boundary alone, and the next
epoch's first phase swept the same boundary again with no sweep of a
neighbour in between, so it decoded nothing new.

The other pairs keep two sweeps an epoch, but phases of other boundaries run
while a carry-in runs, so how many of them fall between two sweeps of such a
pair depends on the carry-in's length. The reference model runs one fixed
order (Reference model, section Window), and the measured effect is given
there as the threshold under both orders.

For example, boundaries 20 to 24 sit in slots 2 to 0 (24 in slot 0), every
one of them swept as often as it owes, and the header of 25 is admitted. 24
is the source, so the first phase sweeps the even slots 2, 4 and 0, that is
20, 22 and 24. 20 is made final at the admission, since the window now holds
six boundaries, and this is its first final sweep. The carry-in from 24 into
25 in slot 1 starts once 24's halves of the phase are written and the ingest
is done. The phases that run while the carry-in runs leave out slots 0 and
1. Once the carry-in has ended, the next phase sweeps 25 and 23 (slots 1 and
5). 21 in slot 3 joins the last phase with 24, since 20 and 22 are not
swept there, and the epoch ends when 21, 22, 23 and 24 have their second
sweep and 25 its first.

Record spill
------------

A committed decode keeps at most three entries in its record. It spills what
does not fit to the retire port, and more free entries whenever its unit's
spill register is empty (Uaru-FEC specification, section Decoding rule). A
record can then merge up to six entries, and most flips go out while their
boundary is still being swept, so the final walk of the oldest boundary has
less left to send.

Every slot has a carried flag. It is set in the cycle in which the carry-in
from the slot's boundary into its successor ends, and it is cleared when the
slot takes a new ingest and at reset. While the flag is clear, the slot's
entries of 512 and above are held, because that carry-in has yet to read
them. The newest boundary, and the last boundary of a stream, are never
carried. The flag changes only while neither end of the carry-in is swept
(Replay rules, rule 2), so it is constant for all decodes of a phase. It
enters the locator with each component (``in_carried``).

Every unit has a spill register of three entries in ``uaru_spill``. The
register is loaded only from its unit's output stage, when that output is
taken, and only while it is empty, so it holds the entries of one decode at a
time (one slot and component, up to three positions). Locator stage 8 sees
``in_spill_free``, which is high when the register is empty and is not being
loaded in that cycle, and chooses the spill:

============== ===============================================================
register       free entries spilled, in M's order
============== ===============================================================
free           every free entry, up to three (eager), which always leaves at
               most three entries in the record
loaded         only as many as leave three in the record (mandatory), usually
               none
============== ===============================================================

Between stage 8 and the load the register can only empty, since no other
unit loads it, so the choice never goes stale. A decode with a mandatory
spill that finds the register still loaded waits in the output stage, and
the unit is held (``held``) until the register is empty and takes the
entries. The own write and the crossing updates of that decode leave with
the load. A held unit stops its phase from ending, but it never holds up the
retire port, which keeps taking spilled entries whenever ``ret_ready`` is
high.

Note that entries of 512 and above are mostly committed while their
boundary is the newest, when they are held. They become free at the
carry-in, but they leave the record only when their component is decoded
again or at the final walk. The length of that walk is discussed under
Retire port.

Crossing updates and drop rules
-------------------------------

A committed decode of component r in slot s posts one update per flip. The
flip at p goes to slot s-1 when p < 512 and to slot s+1 otherwise (modulo 6),
to component p mod 512 (bank 2s' + p[0], address p[8:1]).

The update is dropped when:

* it goes to the previous slot and s holds the oldest boundary (the previous
  boundary is absent), or
* it goes to the next slot and s holds the newest boundary, or
* the target slot is not ACTIVE (INGEST, CARRY, DRAIN, RETIRE, EMPTY).

The decision is taken in the cycle in which the update would be granted,
from the slot states of the previous cycle. An update that waits in its
unit's skid register is judged again in every cycle, and it is dropped as
soon as its target is not ACTIVE. A slot leaves ACTIVE only at a phase end,
when no update is left, so the one cycle of delay never matters.

The two banks of a slot share one update bus in the crossbar. In every cycle
the bus takes one update, from the first unit at or above a rotating
pointer that offers one into a bank of the slot with room. A unit offers,
for each direction, its first lane into the even bank if that bank has room
and otherwise its first lane into the odd bank. Lanes that are not taken
wait in the unit's skid register, together with the slot that they were
posted from, and the unit is held until all of them are taken or dropped.

The skid and return registers of a unit form its lane in the crossbar. Each
lane has a clock input of its own, so that the top can put it on another
group clock than the rest of the crossbar (Clocking, test modes and resets,
section Group clocks of the units).

Carry-in updates always go to the CARRY slot and are never dropped.

Replay rules
------------

A slot is reused while flips are still on their way, so the window keeps
these rules. They answer the findings and decisions of Protocol models of
the window store (sections Findings and Decisions for the specification),
and the sweep control asserts each of them.

1. A slot can take crossing updates while it is ACTIVE, or while it is the
   target of a running carry-in. We call such a slot open. An update is
   queued only into an open slot, a carry-in update only into the target of
   the running carry-in, and every read-modify-write is written while its
   slot is still open. The banks of a closed slot hold no queued update and
   no read-modify-write. A boundary leaves its slot only through states in
   which the slot is closed, so an update posted for one boundary can never
   be written into the next boundary of that slot. Together these checks
   stand in for a boundary tag on every update, which would add a register
   to every queue entry, skid lane and RMW stage.
2. The next syndrome header is admitted only when no slot is in INGEST or
   CARRY, so never while a carry-in runs or waits. A flush or a numbering
   break makes the oldest ACTIVE boundary final at once, but a boundary in
   CARRY is never made final, and the source j of a running carry-in stays
   ACTIVE and is not swept until the carry-in ends. Neither end of a
   carry-in can therefore drain or retire under it.
3. A phase ends without waiting for the banks of the carry-in target only
   while that carry-in runs. A slot that waits in CARRY for its carry-in to
   start gets no such exemption, and its banks are empty anyway, since
   every update into it is dropped.
4. Drop decisions are taken at the grant from the slot state, as described
   above, and not when the locator posts the update.
5. An entry of 512 and above stays held, and so in its record, until the
   carry-in from its boundary ends, and the carried flag is set only at that
   end, while neither end of the carry-in is swept. The carry-in therefore
   reads every such entry that it must post, and no decode in flight sees
   the flag change.
6. The end record of a slot is formed only when no spill register holds an
   entry of the slot, and the slot becomes EMPTY only after its end record
   has been accepted. A spilled entry therefore always belongs to the
   boundary resident in its slot, which stands in for a boundary tag in the
   spill registers.

A spilled entry carries no crossing update of its own, since its decode
posted the update at commit, so rules 1 to 4 cover the spill as they stand.

Locator loop
------------

Cycle 0 is the cycle in which the macro's read data of a swept component
appears.

===== ======================================== ===========================
cycle register or stage                        where
===== ======================================== ===========================
-3    read request register                    unit reader
-2    bank request register                    bank
-1    macro input registers (grant, in-flight  bank
      check)
0     macro read                               macro
1     bank read register                       bank
2     return register                          crossbar, at the unit
3-10  locator stages 1 to 8, the last holds    locator
      the committed record and update words
11    update head register (queue bypass)      bank
12    macro input registers, RMW read          bank
13    macro read, XOR of the macro's read data bank
      into the write data
14    macro input registers, RMW write         bank
===== ======================================== ===========================

The own write of the decode stands in the macro input registers in cycle 12.
A unit is held while lanes wait in its skid register, or while a mandatory
spill waits for its spill register. When a unit is held, its locator stops
and read data arriving for it is dropped. The reader then reissues the reads
from the first component that did not enter the locator, so a held unit
still takes its components in order.

Bank controller
---------------

Every bank does one access per cycle. The grant is made in the cycle in which
the requests stand in the bank's request registers, and the granted access
stands in the macro input registers in the next cycle.

======== ======================================= ============================
priority access                                  refused when
======== ======================================= ============================
1        BIST operation                          never (the window is empty)
2        RMW write, two cycles after its read    never (its slot is reserved)
3        ingest write                            never, asserted
4        own write                               never, asserted
5        RMW read, head of the update queue      in-flight hit or port taken
6        read by a unit, the carry-in or retire  in-flight hit or port taken
======== ======================================= ============================

The in-flight check compares the address with the RMW whose read stands in
the macro input registers. That is the only RMW whose write is still to come,
because the write of the RMW in the macro is granted in the same cycle and
takes the port, so the check is one 8-bit compare. A refused read returns a
refusal at the time its data would have come, and the reader reissues it.

The update queue holds QUEUE_DEPTH updates (2 by default, at least 2) in a
head register and a body. Every crossing delta is the syndrome of one error,
so its parity bit is always set. The queue and the RMW stages keep the other
30 bits and the write sets the parity bit from the read word. A bank takes
at most one update per cycle, and only while its queue has room. It comes
from the carry-in when the bank belongs to the carry-in target, and from its
slot's update bus otherwise. Updates of one decode into the same slot go one
per cycle.

In a sweep phase a bank that takes crossing updates is not swept, so its
queue competes only with record reads of the carry-in and retire. It drains
one update every two cycles, because each RMW takes the port twice. The depth
therefore only bounds how long a burst can wait before its poster is held.
The workload run below gave the same cycles per boundary with a depth of 4
as with 2 at four units.

Ingest port
-----------

The parser takes a header whenever it is outside a packet, so ``ing_ready``
is high for every header. After a syndrome header ``ing_ready`` is low from
the next cycle until the window admits the boundary, and then it stays high
through the 256 payload beats, which the source may send with gaps. Each beat writes two
words, {zero record, bits 30:0 of the syndrome}, into the two banks of the
slot. A numbering break (a boundary number that is not the newest plus one)
first flushes the window, and the boundary starts a new stream. A flush
packet flushes and a BIST packet flushes, then runs the memory BIST. A flush
of an empty window ends at once and sends no record. The zero-block flag of
a header that does not start a stream is ignored. A
configuration write takes effect in the cycle after its header. ``ing_ready``
is low from the cycle after a flush or BIST header until the window is empty
and the BIST run has ended.

Malformed packets are dropped whole and counted. A syndrome packet whose
payload ends early, runs past 256 beats or contains a header beat leaves its
slot EMPTY. After a payload that runs past 256 beats, the parser discards
beats until the next header.

Retire port
-----------

The retire port sends one flip record per cycle. Its records come from the
spill registers of the units and from the walk of the retiring slot. The
walk takes the oldest slot when it is in DRAIN and the walk is idle. It reads
the slot's 512 records in component order and sends one flip record per
entry, in entry order, then the end record. Records without entries are
skipped, and the others wait in a four-entry queue.

In every cycle the port takes one record from the first of these sources
that has one ready:

======== ============================================ ===========================
priority source                                       signal
======== ============================================ ===========================
1        spill register of a held unit                ``spill_urgent``
2        walk of the retiring slot                    flip or end record ready
3        any other loaded spill register              ``spill_valid``
======== ============================================ ===========================

Within priorities 1 and 3 the units take turns (round-robin). A mandatory
spill goes ahead of the walk because its unit, and with it the phase, waits
on it, while an eager spill can wait for cycles that the walk leaves free.
The end record of a slot is formed only when its walk is done and no spill
register holds an entry of that slot (``spill_pending``). While it waits for
them, the walk leaves the port to priority 3.

A flip record names its block from the number b of the boundary resident in
the entry's slot. Position p of component r gives (block b-1, row p, column
r) when p < 512 and (block b, row r, column p-512) otherwise. The walk uses
the retiring boundary's number. For a spilled entry, b is the newest
boundary's number less the distance from the entry's slot to the newest
boundary's slot (modulo 6). An oldest-boundary register, loaded at the
stream's first admission and incremented when an end record is accepted,
plus the distance from the oldest slot, gives the same number. Either source
is valid from a stream's first admission, long before its first walk. The
entry's slot still holds its boundary when the entry is sent, because the
slot's end record waits for it.

For example, boundaries 10 to 15 sit in slots 4, 5, 0, 1, 2 and 3. The end
record of 10 has been accepted, so slot 4 is EMPTY, and 11 in slot 5 is now
the oldest and still takes its final sweeps. An entry of slot 1 that is
spilled now belongs to boundary 15 - 2 = 13, and its position 600 goes to
block 13, row r, column 88. The number of the last walk (10) with the
distance from the new oldest slot would have given block 12.

The walk sends only what is left in the records. These are entries of 512
and above that were held until the carry-in and were not decoded again, free
entries committed while the unit's spill register was loaded, and the final
sweeps' own commits that found it loaded. A walk therefore takes about the
larger of 512 cycles and the number of entries left, plus the cycles that
held units take from it.

The output stage is the output register with a skid register behind it, and
a record is formed only while the skid register is empty. ``ret_ready``
therefore only loads the output register, which keeps the port's 450 ps of
input budget clear of the queue, the spill selection and the counters. The
counts in the end record are those seen up to the cycle in which the end
record is formed, and they restart from zero after it. A rejected decode
reaches the count one cycle after it leaves its locator. Rejected decodes
count every decode that a unit rejects, cut sweeps come from admissions by
the cap and malformed packets from the ingest port. The end record has the
last-of-stream flag when the boundary was the newest one and a flush was
running.

Stream start, flush and BIST
----------------------------

A stream starts with the first syndrome packet after reset, a flush, a BIST
run or a numbering break. The zero-block flag of its first header applies to
the first boundary only: while that boundary is resident, its decodes may not
flip positions below 512. Without the flag they may, and those flips retire
as block k-1. One exception: when the first boundary's number is one above
the newest boundary of the stream that ended before it, block k-1 was made
final by that stream's last end record. The boundary is then treated as if
it had the flag, so the final block is never flipped again. Reset forgets the
ended stream.

During a flush every ACTIVE boundary is swept in each phase of its parity,
and one that has not changed since its last sweep is counted without reads
as usual. The oldest is made final, gets its two final sweeps and retires,
then the next, until the window is empty. While a carry-in waits or runs,
no boundary is made final by the flush, because the source of that carry-in
cannot be swept and may be the successor of the next final boundary. Nor is
one made final before the first phase after the carry-in has started, since
that phase takes the target's parity (rule 3 of Epoch rules), which can be
the final boundary's parity twice in a row. From there no admission and no
carry-in can come, so the phases alternate. A window that is full when the
flush starts already has its final boundary, whose successor is never the
source. The stream then ends. Every pair
of neighbours therefore keeps being swept in turn until the older one
retires, as in the epochs before, so a chain of decodes that is still
running when the flush starts can finish. For example, at the flush of the
testbench case ``flush_chain`` a row of block j still needs a crossing fix
from boundary j+1, which needs a decode of j first, and so on for five
sweeps in turn. With only the final and owed sweeps, as in release 1.2, j got
both of its final sweeps with no sweep of j+1 between them, and the last
fixes of j+1 arrived after j had retired and were dropped (Verification,
section Flush sweeps). Every end record waits for the spilled
entries of its slot, so once the window is empty no spill is pending either.
A BIST run and the new stream after a numbering break, which both wait for
the flush, therefore start with every spill register empty.

Resets
------

The synchronized ``rst_n`` clears every state register, the spill registers
and carried flags included. ``ing_ready`` and ``ret_valid`` are forced low by
the synchronized reset itself. Spilled entries that were not yet sent are
lost, and the frame buffer is left with tentative flips in every block that
is not final (Uaru-FEC interface, section Where requests meet).

Assertions
----------

The RTL checks these in simulation:

* An uncontended decode writes each crossing update 15 cycles after its
  component's read stood at the macro inputs. The check is made at the top
  for every unit and bank: a component taken at cycle 2 that moves with
  every advance, whose update goes straight into an empty update queue and
  finds the bank free, is written from the macro input registers at cycle
  14. The bank checks the last three cycles of this on its own for every
  update that finds it free.
* No component is read while its earlier decode is in flight.
* No crossing update reaches a word between the read and the own write of
  its decode.
* No slot is read by a unit while a neighbour slot has decodes in flight.
* Ingest writes, own writes and BIST operations are never refused, an own
  write never meets an RMW of its word between read and write, and two own
  writes never go to one bank in the same cycle.
* A unit reads only slots of the running phase, and never a component that
  it has already taken in the running sweep. A bank half is never given to a
  unit while another unit reads that bank.
* Every crossing delta that enters a queue has its parity bit set.
* A phase starts only when every bank is quiet and no update waits.
* Crossing updates are queued only into ACTIVE slots, carry-in updates only
  into the target of the running carry-in, every read-modify-write is
  written while its slot is open, and the banks of a closed slot are quiet
  (rule 1 of Replay rules).
* No header is admitted while a carry-in runs or is about to start, only an
  ACTIVE boundary is made final, and while a carry-in runs its target is in
  CARRY and its source ACTIVE (rules 2 and 3).
* The final boundary's ACTIVE successor is swept, or counted as swept,
  between its two final sweeps.
* While a carry-in runs, no half of its source is left to take, and no unit
  reads a bank of its source or has a decode of it in flight (rule 2).
* The carry-in never has more records in its buffer and reads in flight
  than the buffer holds, and no record arrives at a full buffer.
* The carry-in and a slot update bus never post into one bank in the same
  cycle.
* A held retire record keeps its data.
* A carry-in ends only when every update to its target has been written.
* No held entry is spilled. A committed record keeps at most three entries,
  and its merged set holds at most three held ones.
* A spill register is loaded only from its own unit's output stage, and only
  when it is empty.
* A unit is held for the spill only while its output stage holds a committed
  decode with spilled entries and its spill register is loaded, and the
  epoch timer does not count a cycle in which a unit is held.
* A spill register never holds an entry of a slot that is EMPTY, INGEST or
  CARRY, and an entry of 512 and above is spilled only from a carried slot.
* The carried flag of a slot is set only in the cycle in which the carry-in
  from it ends (rule 5).
* An end record is formed only when its walk is done and no spill register
  holds an entry of its slot (rule 6).

Each of these new checks was seen to fail in the four-state simulator on
the workload run of a copy of the RTL with one rule broken: updates queued
without the drop rules (the three checks of rule 1), a carry-in that never
ends, the carry-in source swept while the carry-in runs, headers admitted
while the new boundary waits in CARRY with the cap always expired,
boundaries made final in any state, carry-in reads issued without credits
(both carry-in checks), and the drop rules off with the carry-in source
swept (the bank shared by the carry-in and a bus). The check on own writes
failed on the inflight run with seed 4 against the RTL before the rule on
bank halves. The check on the carry-in source failed on the workload run
of a copy of the RTL in which the carry-in starts as soon as its target is
in CARRY, whatever the running phase. The checks added with the record spill failed in Verilator on copies of the
RTL with one rule broken: a locator whose held flags on E's positions were
forced low (no held entry spilled), a crossbar that ignored the hold (the
unit waits for a loaded register), no hold with that check removed (a
register loaded only when empty), a carry-in ending on the wrong bank's
quiet flag (the carry-in ends only when every update to its target is
written) and a carried flag that is never cleared. The check that no end
record is formed while a spill of its slot waits failed only when the wait
was removed and spills were also tagged with the oldest slot, because no run
reaches an end record with a spill of its own slot still waiting. The epoch
timer check was not broken on its own.

The epoch rules are checked by the testbench's probe, which is bound into
the project's own bench builds (Verification). It takes bank writes at the
macro pins and reads the sweep control only to know which slots a phase
sweeps or skips. A slot counted without reads had no bank write and the same
carried and zero-start flags since its last real sweep, and no unit reads
it in that phase. A carry-in starts on a source unwritten since a sweep in
the current epoch. The first phase that starts at or after an admission has
the source's parity and sweeps it. Every cap admission's cut count equals
the sweeps owed less those run, and every end record's rejected count
equals the rejects at the unit outputs plus the repeats of skipped sweeps.
Each of these fired in Verilator on a copy of the sweep control with one
rule broken: the changed flag not set by crossing updates or by the
source's carry-in end, the carry-in started on a written source or in a
phase that ran at the admission, the parity taken only when an admission
falls on a phase start, bank halves handed out for unchanged slots, the
repeats forced to zero, and the cut count taken as two less the count for
every slot.

Timing of the carry-in and the epoch
------------------------------------

The first figures in this section were measured on the RTL before the record
spill, with the workload at the threshold of that RTL (0.00239). The figures
of the RTL with the spill, at the new threshold, are at the end of the
section.

An admission finds the window with five ACTIVE boundaries. The oldest is
made final at once and takes its two final sweeps in the first two phases of
its parity. The carry-in into the new boundary starts when its ingest is done
and the running phase does not sweep its source. It is bound by the record
reads, one per cycle, and by the RMW rate of the target's two banks, one
update every two cycles each, which come to about the same for the usual
500 to 560 entries. The new boundary and its predecessor then need their
sweeps, which is the longest chain of the epoch.

The figures below come from the top-level testbench's workload run on the
workload case (rate 0.00239, seed 1, 24 boundaries, cap off). The first row
is ``make bench`` itself, and ``make bench-verilator`` gives the same
figure. The other rows are the same run with the default of LOCATORS or
QUEUE_DEPTH in ``uaru_fec`` changed to the value shown, since the
testbench's instance takes the defaults.

========= =========== ============ ==============================
LOCATORS  QUEUE_DEPTH block_cycles boundary to boundary, steady
========= =========== ============ ==============================
4         2           2371         2,332 to 2,408
4         4           2371
6         2           2227         2,187 to 2,262
========= =========== ============ ==============================

The last column is the range of the testbench's admission notes after the
window has filled. At four units the default depth leaves 189 cycles of
margin. The rule on bank halves in Sweep phases cost 7 of them. The
workload run gave the same figure with seeds 1 to 12. A probe on the carry-in's start and end, added to a copy of the
testbench for the first row, timed each carry-in at 680 to 760 cycles for
500 to 565 entries, and no read was issued again for want of room. The same
probe on the RTL before the record buffer gave 980 to 1,180 cycles. Before
the rule on bank halves, a buffer cut to six records (the BUFFER parameter
of ``uaru_carry``) made the carry-in take about 810 cycles and left
block_cycles unchanged at 2364, and four records made it take about 1,100
cycles and raised block_cycles to 2587.

Early carry-in at the spill threshold
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The figures below come from a probe copy of the top-level testbench with
notes at the phase ends and at both ends of the carry-in, on the workload
case (rate 0.004418, seed 1), for the spill RTL with the carry-in started at
the phase end (before) and as soon as j's sweep of the phase is written
(after). Times are cycles after the admission, for one steady epoch each.

======================== ======== =======
event                    before   after
======================== ======== =======
ingest done              258      258
carry-in start           519      284
carry-in end             1,365    1,070
next admission           3,082    2,956
======================== ======== =======

The committed testbench's workload run (``make bench-verilator``) gives a
block period of 2,960 cycles mean and 3,097 worst before, and 2,910 mean,
3,059 worst and 2,751 least after, with no cut sweep. The probe copy gives
2,969 before and 2,918 after.

The carry-in now starts 26 cycles after the ingest, but the epoch gains only
about 50 cycles. After the carry-in, j+1 still needs two sweeps in phases
of its parity with a phase of j's parity in between, and the phase running
at the carry-in's end (about 150 cycles more) must finish first. In the
epoch above these were phases of 727 cycles (slots of j+1's parity with
j+1's first sweep), 595 (j alone) and 393 (j+1 alone). The block period
therefore still misses the specification's limit of 2,560 cycles.
Probe copies of the RTL with other schedules are in the runs (run 21). The
nearest, in which the carry-in target owes one sweep in the epoch of its
carry-in and every epoch starts with the source's parity, gave 2,582
cycles, and 2,472 when a slot unchanged since its last sweep is also counted
without reads. That copy still fails two tests and a review of its rules,
as the run record lists.

Rule 5 and the carry-in's wait
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.3 met the limit on three workload cases only. On 100 unfiltered
draws of the workload (run 31) its mean block period was 2,517.5 cycles, 14
draws were above 2,560 and the slowest was at 2,612.3. A probe that accounts
for every cycle of an epoch showed one serial chain with no slack: the
source's sweep (406 cycles on the workload case), the carry-in (787), the
rest of the phase running at its end (142), the target's phase (590) and the
source's sweep after it (582). The ingest ends while the source is still
swept, so it is not on the chain, and the units are never the bound.

Two changes act on that chain. A carry-in read that would meet the write of
an RMW waits a cycle instead of being refused, since each refusal dropped
the reads behind it and cost about five cycles. And rule 5 moves the
boundary three before the source out of the target's phase into the
source's phase after it, where the source alone left two of the four units
idle. Each was measured on its own on the same 100 draws (run 32):

=============================== ======== ========== ======== =============
mean block period over draws    mean     90th pct.  worst    above 2,560
=============================== ======== ========== ======== =============
release 1.3                     2,517.5  2,566.4    2,612.3  14
carry-in wait                   2,452.8  2,523.4    2,581.5  4
rule 5                          2,483.0  2,518.9    2,562.7  2
both (release 2.0)              2,416.0  2,464.4    2,506.8  0
=============================== ======== ========== ======== =============

On the workload case the epoch falls from 2,506.0 to 2,365.4 cycles, with
the carry-in at 694 and the phase tail at 115. On the slowest draw, 1073,
the chain is 425, 660, 256, 586 and 580 cycles. What is left is the
crossing updates, which the RMW of a bank drains at one every two cycles,
so the phases on the chain are held while their updates wait, and the tail,
which depends on where in a phase the carry-in ends.

Area
----

The figures in this section come from the RTL before the record spill. The
frozen RTL with the spill (435cade) synthesizes to 57,525 cells and 10,267
registers in the flow's synthesis, 3.1% more cells. Each locator unit gained
about 50 registers, each spill register holds 46 and the spill head and its
turns 31.

The trial synthesis of the flow (``tools/synthesis.tcl``) at LOCATORS = 4 and
QUEUE_DEPTH = 2 gives 55,091 cells and 9,845 registers for the whole block.
The per-unit counts come from the same script with the window units kept
apart, which gives 56,419 cells in all. Every register of ASAP7 has only an
inverted output and synthesis keeps register polarity, so each register
costs about two cells. The column before is the same pair of runs on the
window RTL as it was before the carry-in buffer and the slot buses, with
the same locator.

=================== ============ ============ ==============================
unit                cells before cells after  note
=================== ============ ============ ==============================
uaru_bank           12,961       11,729       12 banks, about 977 each
uaru_crossbar       7,894        6,600
uaru_sweep          1,832        2,188        bank half rule
uaru_retire         1,124        1,192        output skid register
uaru_carry          428          1,006        record buffer, two post ports
uaru_ingest         367          366
all window units    24,606       23,081
whole block, flat   56,962       55,091
=================== ============ ============ ==============================

A bank holds the request register (46 bits), the update queue (two entries
of 38 bits), the RMW stages (2 x 38), the macro input registers (74), the
response stages of a read (20) and the bank read register (64). The queue
head and body are clocked only when they take an update, which saves their
load multiplexers. The crossbar is dominated by the return registers (64
bits per unit), the skid registers of the units (97 bits each) and the
multiplexers of the six slot buses and of the read data. Sharing one bus
between the two banks of a slot halves the update multiplexers, and the
carry-in no longer needs a skid register in the crossbar. The carry-in's
eight buffer entries of 30 bits are clock gated per entry.

In the flat run the worst paths are inside the locator units (-83 ps) and
from a unit's skid register through its slot bus into a bank's update queue
(-76 ps). Both are estimates before placement and buffering. The queue works
out its next state for both values of the push, so that the push only
selects at the end of this path.
