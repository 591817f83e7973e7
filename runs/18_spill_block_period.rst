18: Block period of the record spill at the threshold workload
=============================================================

The record spill (design review S1) moved the decoding threshold of the
reference model from 0.00239 to 0.00440, and the workload case moved with it
to rate 0.004418, seed 21 (about 1,155 errors per block, the first rate on
the model's grid above the threshold at which the model still corrects every
block of that seed). All figures below are the testbench's ``workload`` run
in Verilator (``+verilator+seed+1``), with the RTL's defaults changed where
the row says so. Every run corrected every block and had no cut sweep.

================================================ ======= ======= =======
RTL                                              mean    worst   least
================================================ ======= ======= =======
spill, 9d23b35, four units                       3,151   3,247   2,982
the same, five units                             3,140   3,313
the same, six units                              3,062   3,406
the same, eight units                            3,062
the same, QUEUE_DEPTH 4                          3,162   3,288   3,105
the same, QUEUE_DEPTH 8                          3,114   3,236   2,982
carry-in reads ahead of the update queue, 9ab135d 2,960   3,097   2,765
carry-in starts once its source's sweep of the
phase is done, 435cade (frozen)                  2,910   3,059   2,751
================================================ ======= ======= =======

A probe copy of the testbench printed the steady epoch of 9d23b35 (cycles
after the admission): ingest done at 258, carry-in from about 520 to about
1,470 (821 to 998 cycles for 359 to 474 entries, with 138 to 199 of its
reads refused behind update writes on the source's banks), then a phase of
the new boundary with two other slots (about 610), the source alone (about
590) and the new boundary alone (about 370). The retire walk ended at about
2,300 and was not on the chain. A single-slot phase can use only two
readers, one per bank, and its updates all go to one neighbouring slot, so
more units and deeper queues hardly move it.

The two kept changes shorten the carry-in (refused reads fell to 25 to 35,
780 cycles) and let it start 284 cycles after the admission instead of about
500. What remains is the carry-in itself and the three phases after it, about
2,900 cycles in all. Reading both of the source's banks per cycle in the
carry-in would save an estimated 250 cycles, which is not enough on its own;
the single-slot phases need a change of the schedule, judged against the
reference model's decoding order. The miss is listed in ``signoff/pending``.

The model's own timeline, which does not follow the RTL's schedule, gave a
mean of 2,354 cycles with unbounded queues and 2,550 with queues of two.
At the earlier workload rate of 0.00239 the spill RTL gives 2,372 cycles,
against 2,371 before it.
