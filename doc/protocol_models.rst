Protocol models of the window store
===================================

The window store keeps a boundary correct only if every flip reaches its
crossing component exactly once. Flips travel as crossing updates, as
carry-in entries and as retire records, and slots are reused while some of
them are still on their way. We check these replay rules with two Murphi
models in ``murphi/``, written at the smallest size at which requests
collide:

* ``slot_protocol.m`` is a message model of the slot lifecycle. Crossing
  updates and carry-in entries are messages that can be delayed and
  reordered without bound.
* ``bank_pipeline.m`` is a cycle model of one bank and the locator loop
  around it.

``make model`` generates each verifier with rumur (Debian package
``rumur``), compiles it with ``cc -O2 -mcx16`` and runs it with four threads
and a limit of five minutes. It is not part of CI. It then builds one
variant of a model for each rule that the models check, with that rule
taken out, and requires the verifier to report the expected error. A model that passes and
a variant that fails are both results of the same target, so a change that
makes a check blind is seen at once.

Slot protocol model
-------------------

Contents
~~~~~~~~

The model holds three slots, each with a boundary of two components. A
block is then 2 x 2 bits and a word has four positions, the two below
``COMPONENTS`` in the block before and the two above in the boundary's own
block, exactly as positions below and above 512 are mapped at full size.
Two decodes can be in flight at once, which stands for two units or two
components in one unit's pipeline, and up to three messages can be on
their way. A word decodes up to two errors, and its record keeps one entry
where the RTL keeps three, so that a decode of two flips must spill one.

It models these rules of the window store.

* Slot states EMPTY, INGEST, CARRY, ACTIVE, DRAIN and RETIRE.
* A header takes an empty slot. Its ingest ends in one step, with every
  syndrome computed from the raw errors of both blocks.
* When the ingest of j+1 ends, j goes to DRAIN. The carry-in starts when j
  has drained, walks j's records one component at a time and posts an entry
  for every position at or above ``COMPONENTS``. When every entry has
  landed, j and j+1 become ACTIVE.
* Sweeps read only ACTIVE boundaries of the current phase parity. The
  phase changes only when no decode is in flight and no crossing update is
  on its way.
* A committed decode writes its own word (zero syndrome, record toggled)
  and posts one crossing update per flip to the boundary before or after,
  if that boundary is resident.
* A boundary is carried from the end of the carry-in out of it. Until then
  its entries at or above ``COMPONENTS`` are held. Rule 2 counts only held
  entries of the merged record, against the record's one entry.
* The two decodes share one spill register of one entry. A commit whose
  merged record holds more than one entry spills the first free entry of
  it (mandatory), and waits while the register is loaded. A commit that
  finds the register empty spills a free entry at or above ``COMPONENTS``
  (eager). Held entries are never spilled.
* The retire port sends the spilled entry at any time, before, between or
  after walks, which covers every pattern of ``ret_ready``. It names the
  entry's block from the boundary that the entry's slot holds at that
  moment.
* When every slot is full, the oldest boundary drains and retires. Its
  walk sends its record entries to the frame buffer together with its end
  record, which waits while the spill register holds an entry of its slot.
  The block before it then becomes final.
* A flush retires every boundary oldest first while the sweeps go on. The
  newest one's own block becomes final with it.
* A new stream starts in three ways: after an unknown block with the
  zero-block flag, after an unknown block without it, or with the next
  number after a flush, so that its block before is one the last stream
  has already corrected and retired. A numbering break is a flush followed
  by the first of these two.
* A reset clears everything but the frame buffer, and the model then
  starts over.

The frame buffer is a ghost. For each block the model keeps its raw
errors, what an earlier stream corrected, the flips committed in this
stream and the flips retired. The decoder of the model sees every position
of a word directly: a word whose syndrome has one set position decodes to
exactly that flip, and a word with more is rejected. The first boundary of
every stream is never allowed a flip below ``COMPONENTS``. This is stricter
than rule 3 of the decoding rule in the specification, and the variant with
rule 3 as written shows why (see Findings).

Checks
~~~~~~

============================================= ==============================================
check                                         where it is made
============================================= ==============================================
every word of an ACTIVE or DRAIN boundary,    invariant in every state
with the updates still on their way to it,
equals its raw errors plus every flip
committed on its bits in this stream
two decodes in flight never share a bit       invariant in every state
only ACTIVE or DRAIN boundaries are decoded   invariant in every state
the own write goes to the boundary that was   at every commit
read, and no update reached the word in
between
a committed flip always corrects a bit that   at every commit
is in error
a message is applied, dropped by a stated     at every arrival
drop rule, or is an error
no flip record of a block after the end       at every flip record, spilled or walked
record that makes the block final
a spilled entry names the boundary that       at every spilled entry sent: its slot still
made it                                       holds that boundary and has not sent its end
                                              record
a mandatory spill fits into the register      at every commit
no spill is left in the register when a       at the end of every flush, which BIST and a
flush ends                                    numbering break go through
every committed flip is retired exactly once  when a block becomes final
the retired flips equal the block's errors    when a block becomes final through a normal
                                              retire, its boundary's lower syndromes are
                                              zero and the block belongs to the stream
from every state, a state with nothing in     liveness
flight, the spill register empty, no
carry-in and a free slot can be reached
no state without progress                     deadlock detection of the verifier
============================================= ==============================================

An update is dropped when its target
slot is EMPTY, RETIRE or INGEST, or in CARRY before the carry-in walk has
started. A carry-in entry is applied only during the walk. A crossing
update that reaches a slot during its carry-in walk, or that finds another
boundary in its slot, is an error.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Blocks with two errors. A run with two errors per block had explored
  2.04 million states after 373 s with no error and was stopped, past the
  five-minute limit. Every case below needs one error.
* Configuration packets and malformed packets. A BIST packet acts on the
  window as a flush, and is covered by it. Back-pressure is covered only in
  that the spill register can stay loaded for any number of steps.
* Eager spills of entries below ``COMPONENTS``. Such a spill loads the
  register with a lower entry, as every mandatory spill of the model does.
  A run with them by hand (``EAGER_LOW_SPILLS`` set) found no error in
  587,496 states and took 170 s, against 436,022 states and 110 s without.
* Rejects by rule 2. A word sees at most one error in its own block, so a
  merged record never holds two held entries and rule 2 never rejects in
  the model.
* One spill register for each unit, and the port's order among spill
  registers and walk (Window store and control, section Retire port). The
  model has one register and lets the port send it at any time, which
  contains every order. The walk's records go out in one step, since their
  order among themselves is free.
* The epoch timer and the sweep counts. The order of sweeps, phases,
  headers and retires is free, which contains every schedule that the
  epoch timer can give.
* Reads of words whose syndrome is zero and rejected decodes, because
  neither changes any state.
* The BCH code itself. Miscorrection of a pattern beyond three errors is a
  property of the code, not of the protocol.

Bank pipeline model
-------------------

Contents
~~~~~~~~

The model is one bank of boundary k with three words, and it advances one
clock cycle per step. Unit A sweeps boundary k in component order and
writes its own commits back. Unit B sweeps boundary k+1 and posts its
crossing updates into the bank, one to three per decode, up to two decodes
per phase. The cycle numbers count from the cycle in which the macro reads
the component, and an RMW writes two cycles after its read:

====== ===========================================================
cycle  in the model
====== ===========================================================
-2     sweep request registered at the bank
-1     grant and in-flight check
0      SRAM read
10     commit decided (a zero syndrome ends the decode here)
11     own request and crossing requests registered at the bank
12     grant and in-flight check
13     own write, or RMW read
15     RMW write, reserved at the grant
====== ===========================================================

Nothing is shortened, because the model keeps each item in flight as a
cycle count rather than as a row of pipeline registers. The grant order is
the reserved RMW write, the own write, the head of the update queue and
the sweep read. The in-flight check compares the address under grant with
the RMW writes scheduled for the next two cycles, which are the two RMWs
between read and write. The update queue holds three entries, and a unit
whose decode finds too few free entries stalls its whole pipeline. All
updates of one decode enter the queue in the same cycle.

Checks
~~~~~~

============================================= ==============================================
check                                         where it is made
============================================= ==============================================
no read of a word with an RMW between its     at every SRAM read
read and its write
no RMW write over a value newer than the one  at every RMW write
it read (no lost update)
no update between an own read and its write   at every own write
the own write is granted in its cycle         at every own write request
at most two RMWs between read and write       invariant in every state
one access per cycle                          at every grant
an uncontended update is written by cycle 16  at its grant
no update lost or applied twice               invariant whenever the bank and both units are
                                              idle, and at every phase change
the queue drains and both units finish        liveness
no state without progress                     deadlock detection of the verifier
============================================= ==============================================

An update counts as uncontended when, as it reaches the bank at cycle 11,
the queue is empty, no RMW is granted or in flight, no own write is
waiting, its unit has not stalled since the read and it is the first
update of its decode into this bank. Such an update is granted at 12 and
written at 15.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Unit A's crossing updates, which go to other banks, so unit A never
  stalls on a full queue.
* A second unit on boundary k-1. Its updates reach the queue in the same
  way as those of unit B.
* Ingest writes, carry-in and retire record reads, and BIST. They take the
  port in slot states in which the sweep sources of this bank are idle.
* The content of the record, which is one bit that the own write toggles.

Results
-------

All figures are from one run of ``make model`` with four verifier threads,
which took 3 min 44 s in all. A variant stops at its first error, and its
threads race to it, so its state count changes from run to run and only
says how far the search went. For the same reason a variant may report
either of two errors that lie on one path, and the target accepts all of
them.

======================================= ========== ============ ======== =====================================================
run                                     states     rules fired  time     result
======================================= ========== ============ ======== =====================================================
slot_protocol                           436,022    1,904,274    110 s    no error
bank_pipeline                           35,940     44,132       1 s      no error
slot, phase rule off                    505        1,796        0 s      decodes in flight share no bit
slot, carry-in before j has drained     1,067      4,017        0 s      syndrome equals ingested value and every update
slot, slot freed with updates on        66,620     235,133      5 s      crossing update reaches a slot during its carry-in
their way
slot, rule 3 as the specification       2,555      9,757        1 s      flip sent for a block that is already final
words it
slot, held entry spilled                5,480      19,801       1 s      syndrome equals ingested value and every update
slot, unit not held for a mandatory     93,776     340,850      7 s      committed flip not retired exactly once
spill
slot, end record before its slot's      5,897      20,923       0 s      spilled entry names the boundary that made it
spill
slot, spill kept over a reset           789        3,419        0 s      spilled entry names the boundary that made it
bank, phase rule off                    3,442,030  5,798,845    14 s     own write not granted in its cycle
bank, phase rule off, own write held    359,116    555,151      1 s      update applied between the read and the own write
bank, in-flight check off               6,368      7,360        0 s      read of an address with an RMW in flight
bank, port reservation off              397        505          0 s      two accesses to the bank in one cycle
bank, queue of two entries              1,545      1,822        0 s      deadlock
======================================= ========== ============ ======== =====================================================

Before the spill the slot model took 216,910 states and 108 s on two
threads. The spill register doubles the states, and four threads keep the
run at the same time.

With every rule in place, both models pass every check. To be
sure that the checks are not passed for want of cases, we also ran copies
of the two models by hand with a probe error at the places that matter,
and each probe was reached: the completeness check on a block with an
error, an update dropped at a slot in INGEST and at one in RETIRE, a
carry-in entry applied, a unit stalled on a full queue, a queue head held
by the in-flight check, an uncontended update granted at cycle 12 and an
own write of a non-zero word. The probes ran on the slot model as it was
before sweeps were kept going during a flush, and they are not part of
``make model``. No probe was run on the spill rules. Their
four variants show that the new checks can fail. The path of the variant
without the hold is also a path of the full model up to its last step, so a
decode that waits on a loaded register is reached there too.

Findings
--------

The two review findings that these models were written for are confirmed.
With the phase rule taken out, two crossing components are in flight with
their shared bit at once (R1), and with the invariant that catches this
taken out as well the second commit flips a bit that is already correct.
With the carry-in started before j has drained, a decode of j that was in
flight when the ingest of j+1 ended posts its update, and the carry-in
posts the same entry again, so the word of j+1 loses the flip (R3).

The models also found three faults that the specification does not cover.

1. A crossing update can still be on its way when its target boundary
   retires. The drain before a retire covers the boundary's own decodes and
   updates, but not the updates addressed to it. If the slot is freed and
   taken by a new boundary before such an update arrives, the update lands
   in the new boundary during its carry-in or after it. At full size this
   needs an update to wait for longer than an ingest, which the queue
   priority makes unlikely, but no rule forbids it.
2. Rule 3 of the decoding rule in the specification forbids flips below 512
   only for the first boundary of a stream started with the zero-block
   flag. After a flush, a stream that restarts with the next number and the
   flag clear flips again the bits that the last boundary of the old stream
   has corrected and retired. This is finding R4 of the Design review
   again. The rule that the first boundary of every stream never flips
   below 512 passes.
3. With a queue of two entries, a decode whose three flips all cross into
   one bank never finds room, and its unit stalls for ever. All updates of
   a decode reach the bank in the same cycle, so the queue must hold at
   least three, whatever the occupancy at the workload gives.

The spill added no error to the model with every rule in place. Its four
variants show what each rule of the spill prevents.

* Held entry spilled. The first boundary decodes an error of its own block
  and spills the entry at once. The carry-in into the next boundary then
  misses it, and that boundary's word still shows the corrected bit as an
  error, which it would correct a second time.
* Unit not held. One decode spills eagerly, and a decode of another
  boundary in the same phase needs a mandatory spill while the register is
  still loaded. Its entry overwrites the first, and that flip never reaches
  the frame buffer.
* End record before its slot's spill. A carried boundary decodes an error
  of its own block after its carry-in and spills it. The boundary drains
  and sends its end record while the entry waits, and the entry is sent
  afterwards from a slot that no longer holds the boundary that made it.
* Spill kept over a reset. An entry spilled before a reset is sent after
  it, in the name of a slot that holds nothing.

Two further results concern the bank. With the phase rule in place, sweep
reads and crossing RMWs never meet in one bank, because a boundary takes
updates only in the phases in which it is not decoded. The in-flight check
then guards RMW after RMW on one word and the record reads of carry-in and
retire, and the queue's priority over sweep reads matters only against
those reads. Without the phase rule the bank alone cannot keep decodes
correct. A decode holds its word for 13 cycles from read to own write,
while the in-flight list covers only RMWs. The first failure is an own
write that meets a reserved RMW write and has nowhere to wait, and with a
holding register added the update that landed in between is lost.

Decisions for the specification
-------------------------------

The models needed the following decisions. They are not yet in the
specification, and the RTL and the testbench need each of them.

====== ==================================================================
number decision
====== ==================================================================
1      A crossing update is dropped when its target slot is EMPTY, RETIRE
       or INGEST, or in CARRY before the carry-in walk has started. The
       bank decides this from the slot state when the update is granted.
2      Boundary j has drained when none of its decodes is between read and
       own write and none of its crossing updates is queued or on its
       way. The carry-in into j+1 starts only then. A carry-in that starts
       at a phase start meets this.
3      A retired slot is freed only when no crossing update addressed to it
       is queued or on its way.
4      A first boundary whose block before was corrected by the stream that
       has just ended (a flush or BIST followed by the previous number
       plus one) never flips a position below 512. Either the block treats
       such a boundary as if its zero-block flag were set, or the first
       boundary of every stream never flips below 512. Rule 3 of the
       decoding rule needs one of the two.
5      A phase ends when no decode is between read and own write in any
       unit and no crossing update is queued or on its way. Carry-in
       entries do not hold a phase, because they go to a boundary that is
       not decoded.
6      The next syndrome header is accepted only when no carry-in is
       running, and the drain of j starts only when j's own carry-in has
       ended, also with a small ``EPOCH_CAP``.
7      A flush is taken only when no ingest or carry-in is running. Sweeps
       stop, and each boundary drains before it retires.
8      The bank grants in the order reserved RMW write, own write, update
       queue head, sweep read. An own write is always granted in its
       cycle, which the phase rule guarantees. A queue head that waits on
       the in-flight check does not hold a sweep read to another word.
9      The in-flight list is the RMWs granted in the two cycles before the
       grant, compared with the address under grant.
10     Either the updates of one decode into one bank enter the queue one
       per cycle, or the queue has at least three entries. A decode's
       three flips can all cross into one bank.
11     The 16-cycle assertion applies to an update that, at cycle 11, finds
       the queue empty, no RMW granted or in flight, no own write waiting,
       and that is the first of its decode into the bank and whose unit
       has not stalled since the read. It is written at cycle 15.
====== ==================================================================

Against the window store description
-------------------------------------

The RTL follows Window store and control, which was written beside these
models. We compared it with the decisions above by reading it. Nothing of
the following was run.

* Drop rules, phase end, header admission, bank priorities and the
  in-flight check agree with decisions 1, 5, 6, 8 and 9. Updates into a
  DRAIN slot are dropped there as well, which the model allows.
* The carry-in starts only when j is not swept in the running phase, so
  every decode and update of j ended with an earlier phase, which meets
  decision 2. It meets decision 3 only if a slot that waits in CARRY is not yet a carry-in
  target in the sense of section Sweep phases, whose phase end leaves the
  queues of a carry-in target alone. Otherwise a stale update in that
  queue survives the phase end and is applied during the carry-in.
* Updates of one decode into one bank go one per cycle, with eight queue
  entries, which meets decision 10.
* Section Stream start, flush and BIST applies the zero-block rule only
  with the flag, as rule 3 does, and does not meet decision 4. A flush in
  mid-stream followed by the next number with the flag clear double
  corrects. The integration notes ask the neighbour to leave the flag
  clear after a reset of this block alone, and the same double correction
  follows if boundary j retired before that reset.
* Replay rules 5 and 6 and section Record spill match the spill rules of
  the model: held entries stay in the record until the carry-in ends, a
  mandatory spill into a loaded register holds the unit, and the end record
  of a slot waits for the spill registers to hold no entry of the slot.
  Section Resets clears the spill registers. The window has a register of
  three entries per unit and a fixed order on the port, where the model has
  one register of one entry that the port may take at any time.
* Its locator loop table puts the RMW write in the macro input registers
  three cycles after those of the read, one cycle later than in the bank
  model. Two compares still cover every RMW between read and write, and
  the assertion counts the 16 cycles to the write's macro input cycle.
  The bank model was not run with that timing.

Testbench cases
---------------

Each counterexample becomes one directed run of the top-level testbench,
and each run must end with the retired flips equal to the errors placed.
Row and column numbers are those of the full block. Boundary j is the
boundary whose block holds the error.

=================================== ==========================================================
counterexample                      testbench run
=================================== ==========================================================
R1, phase rule off                  One error at B_j[100][105], so that component 100 of j
                                    and component 105 of j+1 both see it. Expect one flip
                                    record for (block j, row 100, column 105) over the retires
                                    of j and j+1. The RTL assertion that no boundary is read
                                    while a neighbour has decodes in flight must hold.
R3, carry-in before drain           One error at B_j[r][c], with the ingest of j+1 ending
                                    while component r of j is between read and own write
                                    (send j+1 so that its last beat meets the sweep of j at
                                    component r). Expect component c of j+1 to end with a zero
                                    syndrome and exactly one flip record for the bit.
slot freed with updates on their    An error at B_k[r][c] that component c of k+1 corrects in
way                                 the last cycles before k retires, with the ingest of the
                                    next boundary into k's slot following at once. Expect
                                    the new boundary's words unchanged by it. Since timing
                                    makes the race rare, the sweep control needs an assertion
                                    that no update addressed to a slot is outstanding when
                                    the slot is freed.
rule 3 with the flag clear          One error in B_j that boundary j corrects, then a flush,
                                    then boundary j+1 with the zero-block flag clear. Expect
                                    no flip record for block j after the end record of j.
in-flight check off                 Errors at B_k[p][c] and B_k[p][c+1], so that components
                                    c and c+1 of k+1 post updates to component p of k one
                                    cycle apart. Expect component p of k to end with a zero
                                    syndrome, with its second RMW read after the first write.
port reservation off                Errors at B_k[p][c] and B_k[p+2][c+2], two updates into
                                    one bank of k two cycles apart. Expect both applied, the
                                    second read in the cycle after the first write.
queue of two entries                One component c of k+1 with three errors at positions
                                    p, p+2 and p+4 below 512, so that all three updates go to
                                    one bank of k. Expect no stall that lasts, and the writes
                                    at cycles 15, 16 and 19 after the read.
=================================== ==========================================================

The spill variants give these runs. The case files come from the reference
model (Reference model, section Test cases).

=================================== ==========================================================
counterexample                      testbench run
=================================== ==========================================================
held entry spilled                  ``carry_hold`` with ``ret_ready`` high. Four components of
                                    boundary 0102 commit one free and two held entries before
                                    its carry-in. Expect every block corrected, so that no held
                                    entry was spilled before the carry-in read it, and an RTL
                                    assertion that no spilled entry at 512 or above comes from
                                    a slot that is not carried.
unit not held for a mandatory       ``retire_stall`` with ``ret_ready`` low for a few hundred
spill                               cycles from the first phase after each carry-in of blocks
                                    0101, 0103, 0105 and 0107, when 52 rows spill three entries
                                    each. Expect units held, every block corrected and no flip
                                    record lost.
end record before its slot's spill  ``retire_stall`` or ``workload`` with ``ret_ready`` low while
                                    the oldest boundary ends its final sweeps and its walk is
                                    done. Expect every flip record of a block before the end
                                    record that makes the block final, and the block named by
                                    the boundary resident in the entry's slot.
spill kept over a reset             ``spill_reset``: ``ret_ready`` low until the spill
                                    registers are loaded, then ``rst_n``. Expect no flip record
                                    after the reset until the next stream sends its own.
=================================== ==========================================================

The bank variants with the phase rule off need no run of their own, since
the phase rule is covered by the R1 run.
