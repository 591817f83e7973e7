21: Block period probes on the frozen RTL
========================================

Run 20 left the block period at the threshold workload at 2,910 cycles
against the specification's 2,560. The frozen RTL (435cade) stays as it is.
These probes changed a copy of it, outside the repository, to find out which
changes of the schedule would close the gap and by how much. Every figure
below is the testbench's ``workload`` run in Verilator
(``+verilator+seed+1``, rate 0.004418, seed 21, 24 boundaries), with notes
printed from the copy's window control at phase ends, carry-in ends and
retire ends. The workload run was simulated on each copy, and every one of
them corrected every block with no cut sweep. The other runs of the
testbench were run on copy E only, and the models and the flow on none.

================================================================ ======= ======= =======
copy of the frozen RTL                                           mean    worst   least
================================================================ ======= ======= =======
none (435cade, as in run 20)                                     2,910   3,059   2,751
A: two carry-in read lanes, one per bank of the source, 8 records 2,989   3,323   2,629
A with a port passing two records without entries in a cycle     3,043   3,500   2,593
the same with 16 records a lane                                  3,008   3,576   2,707
B: header taken once the slot is free, epoch at the ingest end   2,824   3,399   2,603
B with the oldest boundary made final at the header              2,879   3,042   2,667
A (16 records) and B                                             2,719   2,827   2,584
A, B and the oldest made final at the header                     2,714   3,016   2,549
the same with the end record ahead of eager spills               2,714   3,016   2,549
the same with a credit-based retire walk, queue of 8             2,724   3,010   2,541
================================================================ ======= ======= =======

Copy B splits the admission in two. The header of the next packet is taken
as soon as the slot after the newest boundary is empty, and the epoch
(timer, sweep counts, carry-in) starts when that ingest is done and every
ACTIVE slot has been swept twice. B also counts a sweep of a slot whose
words have not changed since its last sweep without reading it. Such a sweep
would decode every component as before and commit nothing (a zero syndrome
is never decoded and a rejected word is rejected again), so this changes no
decode. In the frozen RTL the carry-in source is swept at the start of every
epoch right after its last sweep of the previous one, and that sweep is of
this kind.

The notes show why none of them reaches 2,560. In run 20's RTL the chain is
the source's sweep at the epoch start (about 284 cycles, alongside the
ingest), the carry-in (about 780), the rest of the phase that runs at its
end (about 240) and three phases for the two newest boundaries (about 605,
565 and 358). Copy A did not shorten the carry-in. Its reads are refused 38
to 114 times a carry-in by the crossing updates that the source takes from
its other neighbour, each refusal drops the reads behind it, and each update
into the target costs two cycles of the target bank's port, so about 250
posts a bank need 500 cycles at least. With B the ingest leaves the chain,
but the retire chain takes its place: the oldest boundary's two final
sweeps, then a walk of 917 to 1,034 cycles (512 reads, none refused, with
the reader paused whenever two records wait in its four-entry queue), then
the next ingest. A credit-based walk with a queue of eight took 758 to 798
cycles and left the period unchanged, because the sweep chain then set it at
about the same length.

A second set of copies changed only the sweep control. In the frozen RTL
the carry-in target owes two sweeps after its carry-in, and the second of
them ends the epoch as a phase of that boundary alone. In the next epoch the
same boundary is the carry-in source and is swept again first, with no sweep
of a neighbour in between, which decodes nothing. Copy C lets the target owe
one sweep in the epoch of its carry-in, so its second sweep is the next
epoch's first one. C alone gave 2,916 cycles, because the phase that starts
in the cycle of the admission still sees the old sweep counts, sweeps
nothing and turns the parity, so the source was no longer swept first.
With that phase taking the new counts (copy D) the order of real sweeps is
the frozen RTL's again, less the phase of one boundary alone:

================================================================ ======= ======= =======
copy of the frozen RTL                                           mean    worst   least
================================================================ ======= ======= =======
C: the carry-in target owes one sweep in its first epoch          2,916   3,005   2,795
D: C, and the phase at the admission takes the new counts         2,592   2,709   2,467
E: D, and the first phase of an epoch has the source's parity     2,582   2,732   2,439
E with two carry-in read lanes of 16 records                      2,864   3,651   2,586
================================================================ ======= ======= =======

E gave 10,691 rejected decodes against 13,858. Its chain is the source's
sweep (about 383 cycles, longer than the ingest), the carry-in (about 786),
the rest of the phase running at its end (about 175) and two phases of about
616 and 576 cycles. All twelve entries of the testbench were run on copy E.
Eleven pass, and ``three_flips`` fails because it expects a cut sweep at the
reset value of ``EPOCH_CAP`` and E cuts none. With the read lanes added the
carry-in took 661 to 1,172 cycles with 65 to 135 refused reads, because it
now overlaps the sweep of the source's other neighbour, and the testbench's
bound on the first flips of a block had to be halved for it, since it rests
on the specified one record per cycle.

E is still 22 cycles over the limit. Adding to it the rule that a slot
whose words have not changed since its last sweep is counted as swept
without reads (copy F) gave 2,472 cycles mean, 2,625 worst and 2,353 least,
with 10,531 rejected decodes. Such a sweep would decode every component as
before and commit nothing. In a steady epoch of F the carry-in starts one
cycle after the ingest, because the source is unchanged since the end of the
previous epoch. F meets the specification's 2,560 cycles on the mean.

F was written as a candidate RTL and taken as far as a back end and the
hand-off views on a copy. That showed what adopting it still needs:

* Two testbench entries fail on it. ``three_flips`` expects sweeps cut at
  the reset value of ``EPOCH_CAP`` and F cuts none, and ``zero_block``
  expects the rejected count of the first end record saturated at 4,095 and
  gets 1,024, because the unchanged first boundary is no longer re-read.
* A review of the three rules, made from the requirements and the documents
  alone, found five faults. The rejected count at the retire port now
  depends on whether a neighbour wrote a slot, so the interface must either
  keep each slot's count from its last real sweep or redefine the field. A
  flush or numbering break ends the stream before the newest boundary gets
  the sweep that rule C moves into the next epoch, which gives the last
  shared block two alternations fewer than the frozen design. An admission
  that falls in the middle of an empty phase starts the epoch with the wrong
  parity (3 of 23 admissions in the ``inflight`` run), so the carry-in can
  read a changed source before its sweep. The cut-sweep count follows
  rule C's preset, and the specification, the window document and the
  reference model's epoch steps need rewording.
* Its synthesized netlist (57,721 cells) moves the outline's cell area from
  8,092.8 to 8,097.9 um2, so ``make outline`` rewrites the floorplan and every
  stage is built again. The die stays 232.092 x 154.710 um.
* On that copy's database the hand-off arc check fails on the setup arcs of
  ``ing_valid``, where the models are 2.7 and 4.3 ps (SS) and 1.5 ps (FF)
  more pessimistic than the block's own timing. The cause was not found.
  Setup was +53.2 ps and hold +7.7 ps in the back end's own report.

These fixes, the review's tests and a new whole sign-off did not fit in the
time left, so the frozen RTL stays as it is and F is the next step.

Two chains of about 2,700 cycles are left in the copies with the split
admission, the sweeps of the two newest boundaries after the carry-in and
the oldest boundary's final sweeps, walk and the next ingest. Closing the
gap that way needs both to shrink together, which means a new phase order for the two newest boundaries judged against the
reference model's decoding order, a faster carry-in into the target banks
and a walk that overlaps the final sweeps. That is a change of the
architecture with its own review, and it was not started. The miss stays
listed in ``signoff/pending`` with the frozen RTL's figure.
