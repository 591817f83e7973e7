Integration notes
=================

Uaru-FEC is one of eight identical slices, one per 100 Gb/s of line. Each
slice takes syndromes from the syndrome generator of its lane on the west
edge, returns flips to the frame buffer on the east edge, and has its clock
at the southwest corner and its test pins on the south edge. The chip places
the slices as hard blocks, feeds them from bumps over their M9 straps and
routes over them only on M8 and M9. These notes say what the chip team
receives and how to use it.

Views
-----

``make handoff`` makes every view from the database of release 1.3, which is
release 1.2's routed database with the metal-only fix ``eco/flush_sweep``
(``make metal-eco``), into ``build/handoff``. The abstract, the timing models and the
constraints are also committed in ``handoff/``, and the sign-off holds the
committed files equal to the ones just built. ``build/handoff/MANIFEST``
lists the checksum of every view.

=============== ================================= =================================================== =========
view            file in ``build/handoff``         made by                                             committed
=============== ================================= =================================================== =========
layout          ``uaru_fec.gds``                  the back end's GDS merge, the file sign-off judges  no
abstract        ``uaru_fec.lef``                  ``flow/handoff_lef.tcl``                            yes
pin map         ``uaru_fec_pins.txt``             ``flow/handoff_lef.tcl``                            no
timing models   ``uaru_fec_func_ss.lib``,         ``flow/handoff_model.tcl``, one corner a session,   yes
                ``_func_ff``, ``_shift_ss``,      and ``scripts/handoff/liberty_view.py``
                ``_shift_ff``
netlist         ``uaru_fec.v``                    the ECO round, scan chains included                 no
parasitics      ``uaru_fec_SS.spef``, ``_TT``,    the ECO round's extraction                          no
                ``_FF``
constraints     ``uaru_fec_func_1g0.sdc``,        ``flow/handoff_sdc.tcl`` and                        yes
                ``_shift_1g0``, ``_capture_1g0``  ``scripts/handoff/sdc_view.py``, once for each
                and the same with ``_1g1``        grade
scan chains     ``uaru_fec_chains.txt``           ``scripts/handoff/scan_view.py``                    no
shift groups    ``uaru_fec_groups.txt``           ``scripts/handoff/scan_view.py``                    no
IR maps         ``doc/ir_*.png``                  ``make ir-maps``, ``scripts/handoff/ir_map.py``     yes
=============== ================================= =================================================== =========

The figures below are those of run 24, the first layout closed at 909 ps,
which both grades signed off (release notes, section "Release 1.1"). The
views come from the same layout rebuilt at commit 58b3d58, whose database
has the stage key ``49705f7a8597``, so they name run 24 and that commit.

Each view names the run, the commit and the key in its first lines.
``handoff/source.txt`` records which key belongs to which run and commit. A
view made from any other database says that it comes from an unrecorded
database, and the sign-off then finds the committed views stale. The abstract
and the pin map of ``build/handoff`` always carry the figures of the database
they were made from.

Speed grades
------------

One layout serves two grades of the slice. The 1.0 GHz grade runs ``clk``
at a period of 1000 ps and the 1.1 GHz grade at 909 ps. Everything else is
common to both: the test clocks, the port budgets in ps, the uncertainties
and derates, the timing models, the abstract and the scan views. Only the
constraint files differ, in the ``clk`` period and in the reset bound that
follows it.

=========== ========== ============================================ ==========================
grade       ``clk``    hand-off constraints                         sign-off configuration
=========== ========== ============================================ ==========================
1.0 GHz     1000 ps    ``uaru_fec_func_1g0.sdc``, ``_shift_1g0``,   ``signoff/uaru_fec.toml``
                       ``_capture_1g0``
1.1 GHz     909 ps     ``uaru_fec_func_1g1.sdc``, ``_shift_1g1``,   ``signoff/uaru_fec_1g1.toml``
                       ``_capture_1g1``
=========== ========== ============================================ ==========================

The project's own constraints read the period from ``CLK_PERIOD_PS``. The
timing models were written with the 1.1 GHz constraints. Their arcs do not
depend on the period, except the model's ``minimum_period`` of ``clk``,
which is the block's own and lies under 909 ps.

Outline and pins
----------------

In run 24 the die is 232.092 x 154.710 um, with its origin at the southwest
corner, and the core is 229.932 x 152.550 um. Release 2.0 keeps release
1.3's die, rows and every pin shape, read from ``flow/die_1g3.def``, and the
sign-off's frozen check holds them (ports, pins, pin order and outline). Every signal pin is a box on
the die edge, 0.024 um wide and 0.084 um deep. ``uaru_fec_pins.txt`` gives
the side, layer and centre of each.

======================================= ====== ====== =====================================
ports                                   side   layer  place in run 24 (um)
======================================= ====== ====== =====================================
``clk``                                 south  M5     x = 4.0
``test_clk``                            south  M5     x = 6.0
``rst_n``                               west   M4     y = 6.0
``ing_valid``, ``ing_ready``,           west   M4     y = 43.1 to 111.3
``ing_data``, ``ing_first``,
``ing_last``
``ret_valid``, ``ret_ready``,           east   M4     y = 43.1 to 63.9
``ret_data``
``test_rst_n``, ``test_mode``,          south  M5     x = 19.1 to 22.2
``scan_en``, ``scan_phase``, ``bist_*``
``scan_in``                             south  M5     x = 2.0 to 4.9
``scan_out``                            south  M5     x = 90.9 to 145.6
``VDD``, ``VSS``                        over   M9     46 straps each, 1.5 um wide
======================================= ====== ====== =====================================

The abstract closes M1 to M7 over the whole die, as the kit's macros do over
their pins, so the chip reaches each pin from outside the die edge. The M8
straps are obstructions and the M9 straps are the block's ``VDD`` and ``VSS``
pins. M8 and M9 are otherwise open.

Portrait outline
----------------

A chip that stands the slices side by side, with the syndrome generators
along the south and the frame buffer along the north, takes the portrait
outline of the same block: the same RTL and synthesized netlist, the same
function, budgets and grades, in a layout of its own (floorplan document,
section "Portrait outline"). ``make handoff OUTLINE=portrait`` makes its
views into ``build/portrait/handoff``, named for the outline, and its
abstract, timing models, constraints and spare report are committed in
``handoff/`` beside the landscape outline's. Both sets describe one cell,
``uaru_fec``, so a chip reads the set of the outline that it places.

=================== ====================================== ==========================================
view                landscape outline (release 2.0)        portrait outline
=================== ====================================== ==========================================
layout              ``uaru_fec.gds``                       ``uaru_fec_portrait.gds``
abstract            ``uaru_fec.lef``                       ``uaru_fec_portrait.lef``
pin map             ``uaru_fec_pins.txt``                  ``uaru_fec_portrait_pins.txt``
timing models       ``uaru_fec_func_ss.lib`` and the       ``uaru_fec_portrait_func_ss.lib`` and the
                    other three                            other three
constraints         ``uaru_fec_func_1g0.sdc`` and the      ``uaru_fec_portrait_func_1g0.sdc`` and the
                    other five                             other five
netlist, SPEF       ``uaru_fec.v``, ``uaru_fec_SS.spef``   ``uaru_fec_portrait.v``,
                    and the others                         ``uaru_fec_portrait_SS.spef`` and the others
scan chains, groups ``uaru_fec_chains.txt``,               ``uaru_fec_portrait_chains.txt``,
                    ``uaru_fec_groups.txt``                ``uaru_fec_portrait_groups.txt``
spare report        ``spare_cells.rpt``                    ``spare_cells_portrait.rpt``
database record     ``handoff/source.txt``                 ``handoff/source_portrait.txt``
die DEF             ``flow/die_1g3.def``                   ``flow/die_portrait.def``
sign-off            ``signoff/uaru_fec.toml``,             ``signoff/uaru_fec_portrait.toml``,
                    ``signoff/uaru_fec_1g1.toml``          ``signoff/uaru_fec_portrait_1g1.toml``
=================== ====================================== ==========================================

The die is 154.818 x 231.930 um, with its origin at the southwest corner, and
the core 152.658 x 229.770 um. The die DEF holds every pin, and the sign-off
of both portrait configurations holds the layout to it (ports, pins, pin
order and outline). Pins keep the landscape outline's shapes.

======================================= ====== ====== =====================================
ports                                   side   layer  place in run 38 (um)
======================================= ====== ====== =====================================
``clk``                                 south  M5     x = 4.0
``rst_n``                               south  M5     x = 8.0
``ing_*``                               south  M5     x = 52.4 to 102.6
``ret_*``                               north  M5     x = 52.5 to 102.5
``test_clk``                            west   M4     y = 5.0
``test_rst_n``, ``test_mode``,          west   M4     y = 7.3 to 15.8
``scan_en``, ``scan_phase``, ``bist_*``
``scan_in[k]``, ``scan_out[k]``         west   M4     in the gap k mod 4 from the south,
                                                      y = 17.5 to 227.6
``VDD``, ``VSS``                        over   M9     30 and 31 straps, 1.5 um wide
======================================= ====== ====== =====================================

Every west pin stands beside a gap between the macro pairs, and none beside a
macro. A chip that stands the slices side by side must therefore leave a
routing channel along each slice's west edge, since the abstract closes M1
to M7 over the die and the 49 test, BIST and scan pins are reached only from
outside it. We have not routed such a channel at a chip's top.

Port timing differs from release 2.0's as follows, in the SS functional
models (run 38 against run 32). The clock-to-output arcs count the clock's
insertion, which is 22 ps longer in the portrait outline.

=============================== ============================ ============================
ports                           arc                          portrait minus landscape
=============================== ============================ ============================
``clk`` tree                    latest, earliest             +22.1, +20.7 ps
ingest inputs                   setup; hold                  -85.8 to +18.4 ps; +6.9 to +79.8 ps
``ing_ready``                   late clock to output         +99.1 ps
``ret_ready``                   setup; hold                  -31.4 to -24.3 ps; +9.3 to +20.7 ps
retire outputs                  late clock to output         -1.1 to +29.6 ps
BIST outputs                    late clock to output         +16.7 to +35.9 ps
=============================== ============================ ============================

The constraints of both outlines hold the same budgets, and sign-off meets
them in both. A chip that moves from one outline to the other must still
time its own side of each port with the new models.

The sign-off's functional IR drop assumes that the chip's bump grid lies on
the slice's origin, so that a bump column stands at x = 25 um. Slices side by
side see the grid moved along x by their pitch, 54.818 um a slice when they
abut. Run 39 measured the drop with the grid moved (``make ir-offsets
OUTLINE=portrait``), at the 1.1 GHz workload and in shift:

=================================== ============ ============ ============
offset of the slice on the grid     VDD          VSS          shift, worst
=================================== ============ ============ ============
0 um (sign-off)                     1.31%        1.59%        0.44%
32 um                               1.95%        1.44%        0.50%
54.818 um (second slice of a row)   1.67%        1.65%        0.42%
64.454 um (fourth slice of a row)   1.94%        2.07%        0.49%
86 um                               1.58%        1.75%        0.55%
=================================== ============ ============ ============

All meet the block's limits, but the chip's share shrinks. At 64.454 um the
block takes 2.59% of the 3% at 1.25 times the workload's power, which leaves
the chip 0.41% against 1.01% at the sign-off's offset. At the peak load of
the specification ("Static IR drop", section "Functional drop at the peak
load") the block takes 2.75% at 64.454 um (VSS) and 2.69% at 32 um (VDD),
which leaves the chip 0.25%, against 0.69% at the sign-off's offset (run 40).
The other offsets of a row of abutted slices were not measured. A chip that
keeps its own drop within 0.25% may abut the slices. Otherwise it should place each slice's
origin on the grid's 100 um period, for example at a pitch of 200 um, which
also leaves the west edge's channel 45.2 um wide.

Clocks
------

``clk`` enters at the southwest corner, where the chip's clock spine ends,
and ``test_clk`` next to it. Both trunks run on M6 and M7 to four group clock
cells at the centre of the block, and a tree below each cell reaches the
registers and macros. ``test_clk`` runs at up to 800 MHz and only in test
mode. In func mode it may be stopped at either level or run freely.

The specification allows at most 350 ps of insertion from ``clk``, 420 ps
through the shift path and 80 ps of skew, all at SS. The project's clock check
measures them on the ECO database with the 5% OCV derate (late arrivals):

=================================== ================= ==========
figure                              run 24            limit
=================================== ================= ==========
insertion from ``clk``              311.2 ps          350 ps
insertion through the shift path    331.3 ps          420 ps
skew, ``clk``                       32.9 ps           80 ps
skew, within each shift clock       29.2 ps           80 ps
=================================== ================= ==========

The tree is the same at both grades.

For balancing with the neighbouring slices, the timing models carry the
nominal insertion of the block as clock tree arcs (rising edge, zero slew at
the pin, run 24):

========================== ============ ============ ============ ============
clock tree arc             func, SS     func, FF     shift, SS    shift, FF
========================== ============ ============ ============ ============
``clk``, earliest          220.9 ps     146.5 ps
``clk``, latest            267.6 ps     171.8 ps
``test_clk``, earliest                               235.4 ps     156.5 ps
``test_clk``, latest                                 287.1 ps     183.2 ps
========================== ============ ============ ============ ============

The port budgets count from the mean clock arrival at the block's registers.
The chip's clock must therefore reach the syndrome generator's and the frame
buffer's registers at the same time as that mean: 269.4 ps after the ``clk``
pin at SS and 167.4 ps at FF in run 24.

Port budgets and timing models
------------------------------

The budgets themselves are in "Uaru-FEC interface", section "Port timing".
The hand-off constraints write them out as numbers against their clocks, and
place each at the register nearest the mean arrival of its clock with
``-reference_pin``, so the file reads nothing but itself. The header of each
file names the reference registers and their arrivals at both corners. A
check in ``make handoff`` times the final database with the hand-off
constraints and with the project's own, and requires the worst slack of
every port path to agree at both corners (1,960 port slacks in run 24, at
each grade).

At 909 ps, with the 30 ps setup uncertainty, the budgets leave the block
the share of the period below. The slack is the flow's own timing of the
ECO database at SS (run 24), against the mean clock arrival as in the
constraints, so it is what the block has in hand inside its share.

=============================== ========== ============= ============= ============= =============
ports                           budget     inside, 1.0   inside, 1.1   slack, 1.0    slack, 1.1
                                outside    GHz           GHz           GHz           GHz
=============================== ========== ============= ============= ============= =============
ingest inputs                   450 ps     520 ps        429 ps        +125.4 ps     +34.4 ps
``ing_ready``                   450 ps     520 ps        429 ps        +181.2 ps     +90.2 ps
``ret_ready``                   550 ps     420 ps        329 ps        +170.4 ps     +79.4 ps
retire outputs                  550 ps     420 ps        329 ps        +141.4 ps     +50.4 ps
BIST outputs                    450 ps     520 ps        429 ps        +231.5 ps     +140.5 ps
=============================== ========== ============= ============= ============= =============

The ingest inputs are the tightest ports at 1.1 GHz. Their worst path runs
from ``ing_data[2]`` into the ingest's ``epoch_cap`` register, and it is
also the worst setup path of the 1.1 GHz sign-off (+29.4 ps).

Inside the block, run 24's sign-off meets setup at SS with +120.4 ps at
1.0 GHz and +29.4 ps at 1.1 GHz, and hold at FF with +12.0 ps at both. After
the ingest path above, the worst setup paths lie inside the locator units
(``stage1_determinant_fifth`` to ``stage2_determinant_fifth_inverse`` in
locator 1, +35.3 ps at 1.1 GHz).

The sign-off tool's notes on closing (``signoff help closing``) report hold
inside an ASAP7 block 4 to 6 ps worse in flat timing at a top, with both
netlists and their parasitics, than in the block alone. The 12.0 ps at FF
leaves 6 to 8 ps after that. The chip should still time the slice flat at
FF at least once, or keep its clock at the block's ``clk`` pin within the
insertion that the models give, and treat a hold miss inside the slice as
the block's to mend by ECO.

Paths into and out of the SRAMs are estimates. The macro has one typical
Liberty view, which every corner uses, and the constraints give its delays
and its setup check twice the cells' OCV derate (10% against 5%).

The timing models are written from the routed database with its extracted
parasitics and the mode's constraints, one corner per session. The functional
model carries the ingest, retire and BIST ports against ``clk``. The shift
model carries the scan ports and ``scan_phase`` against ``test_clk``.

=================================== ========================================================
part of the model                   holds
=================================== ========================================================
setup and hold arcs                 the block's paths with the mode's OCV derates (5% on
                                    cells and wires, 10% on the macros)
clock-to-output arcs                nominal delays, an early and a late arc (the early one
                                    in the group with an ``sdf_cond``)
clock tree arcs                     nominal earliest and latest insertion, as above
pin capacitances, limits            from the netlist and the cell libraries
not included                        clock uncertainty, port budgets, port drivers and loads,
                                    the chip's own OCV on the delays
=================================== ========================================================

The chip should derate the clock-to-output and clock tree arcs as it derates
its own cells, and add its own uncertainty.

Each scan port is clocked by one of the four shift clocks, and its arcs are
measured from the ``test_clk`` rise that shift group 0 passes. Group g passes
the rise 1.25 g ns later, so the arcs of ``scan_in[k]`` and ``scan_out[k]``
include 1.25 (k / 4) ns. For example, in run 23's SS model ``scan_out[15]``
changes at most 4.34 ns after group 0's rise, which is 0.59 ns after the rise
that its own group passes. Folding the four groups into group 0's frame is a choice of
the model, so that the chip can time every scan port against the one
``test_clk`` pin. A chip that times each group on its own can take
1.25 (k / 4) ns off the arcs of port k. The functional ports also have arcs
in the shift model, counted from the rise of their own group, because the
tester holds them still in shift.

``make handoff`` compares 46 arcs of each functional model and 38 of each
shift model with the block's own timing of the same paths, at the model's
corner. An arc may err on the safe side (a longer setup, hold or late arc, an
earlier early arc) by up to 5 ps and on the other side by up to 0.5 ps. Clock
tree arcs must agree within 0.5 ps either way. The model writer adds up to
1.8 ps to setup arcs whose paths pass a node with more than 120 ps of slew.
In run 34 OpenSTA's own model writer gave the block's figure on the same
path, so this is the writer's pessimism and not a fault of the block, and it
only costs the chip margin. On release 2.0's database every arc is within
1.75 ps on the safe side and 0.01 ps on the other.
The check fails on a copy of the FF functional model with one late arc moved
20 ps later, on a copy with one setup arc 1 ps shorter, and on the SS model
offered as the FF one.

Syndrome generator and frame buffer
-----------------------------------

The syndrome generator sends each boundary as one syndrome packet (see "Uaru-FEC
interface", section "Ingest packets"). It sets the zero-block flag on the
first boundary of a stream only when the block before it is known to be all
zero. After a lost packet, a restart of the line or a reset of this block
alone it leaves the flag clear, so that the first boundary can still correct
the block before it.

The syndrome generator must also hold its next beat while ``ing_ready`` is
low. At the threshold workload release 2.0 takes a boundary every 2,416
cycles on average over 100 unfiltered draws of the workload (generator
seeds 1001 to 1100), every 2,464 at the 90th percentile and every 2,507 in
the slowest draw, against the specification's 2,560. A second sample of 100
draws (seeds 2001 to 2100), which no change was measured or tuned on until
the schedule was final, gave 2,412, 2,458 and 2,510. No draw of either
sample is above 2,560, where release 1.3 had 14 and 13.

==================== ============= =========== =========== =========== ============
sample               RTL           mean        90th pct.   worst       above 2,560
==================== ============= =========== =========== =========== ============
seeds 1001 to 1100   release 1.3   2,517.5     2,566.4     2,612.3     14
seeds 1001 to 1100   release 2.0   2,416.0     2,464.4     2,506.8     0
seeds 2001 to 2100   release 1.3   2,519.4     2,562.9     2,610.0     13
seeds 2001 to 2100   release 2.0   2,411.9     2,458.1     2,509.5     0
==================== ============= =========== =========== =========== ============

Single blocks take longer than the mean: up to 2,732 cycles in the first
sample and 2,693 in the second. The longest run of cycles with ``ing_ready``
low between the seventh admission and the end of the last loaded ingest was
2,475 cycles, and the longest wait of an offered beat over a whole run,
which includes the first zero boundary after the last loaded one, 2,973
cycles. The syndrome generator therefore needs room for the packet that
waits and for what its lane delivers in 2,973 cycles. At one boundary per
2,560 cycles of line, that is less than two packets of 256 beats, so a
buffer of two packets is enough. This holds with EPOCH_CAP at 0 or at 2,560
and above (see "Uaru-FEC interface", section "Configuration registers").
Above the threshold workload the block period can exceed 2,560 cycles
whatever EPOCH_CAP holds, and a buffer of two packets is then not enough. The period is counted in cycles and is the
same at both grades. The figures come from run 32 (``runs/32_epoch_schedule.rst``)
and the tables beside it in ``runs/sample/``.

The frame buffer must hold every block that is not yet final, which is up to
seven blocks: the six resident boundaries' blocks and the block before the
oldest. Flips reach it in two ways. Most are spilled as soon as a decode
commits them, and the rest come in the oldest boundary's retire walk. Flip
records of different blocks therefore interleave, and one position may arrive
twice when a decode undoes an earlier flip, so the frame buffer must XOR every
flip record into its block and may apply them in any order. The one rule it
can rely on is that every flip of block k arrives before the end record that
makes block k final (the end record of boundary k+1, or that of boundary k
when it has the last-of-stream flag). In run 24's sign-off, the testbench's
workload run at the threshold workload retired 24 blocks, and 1,394 positions
arrived twice.

The rejected-decodes field of an end record counts every decode that a unit
rejected since the previous end record. A sweep that the window counts
without reads (a slot unchanged since its last sweep) counts again the
rejects of that slot's last real sweep, so the field is the same whether or
not a neighbour wrote the slot in between. At a flush every resident slot is
counted in each phase of its parity until it retires, so the end records of
a flush count the remaining rejects once a phase. In the review's probe a
flush during a carry-in counted 274 where release 1.2 counted 79. The rules are in "Window store and
control", section "Epoch rules", and the field in "Uaru-FEC interface",
section "Retire records".

Blocks of release 1.2 can end a stream with correctable errors left in the
last two blocks. Release 1.2's flush gave the final boundary its two final
sweeps with no sweep of its successor between them, so a chain of decodes
that still needed the newest pair in turn was cut off (Verification, section
Flush sweeps). No setting of the in-band configuration avoids it: EPOCH_CAP
only lets the next header in before the sweeps still owed are done, and no
register adds any. The syndrome generator avoids it
by ending each stream with one boundary of a zero block before the flush
packet or the numbering break. The newest real boundary then takes a whole
epoch of sweeps in turn with the one before it, as every earlier boundary
does. In simulation of release 1.2's RTL this made ``threshold_flush`` pass
at all 201 seeds from 1 to 201, the 42 seeds that fail without it among
them, and the directed case ``flush_chain`` pass. The zero block adds one
block of about 2,500 cycles at the end of a stream, and it is retired with
an end record and no flips like any other block. Waiting longer before the
flush does not help, since no sweep runs once the epoch's sweeps are done.
Release 1.3 needs no such rule.

The frame buffer may hold off ``ret_ready`` for any time. Decoding goes on
until a unit needs a spill that its register cannot take, and then waits, so
nothing is lost. After a reset of the block, every block that was not made
final by an end record may hold tentative flips, including flips whose undo
was never sent. The frame buffer must then treat those blocks as unknown, and
the syndrome generator restarts the stream with the zero-block flag clear.

Test
----

The tester protocol is in "Clocking, test modes and resets", section "Tester
protocol". In short:

1. ``test_mode`` rises with ``test_clk`` low and stays high for the whole test.
2. ``test_rst_n`` is held low for at least 8 periods of both ``test_clk`` and
   ``clk``, with both clocks running and ``scan_en`` high.
3. Shift with ``scan_en`` high and ``test_clk`` at up to 800 MHz. A chain of N
   flops needs 4N ``test_clk`` periods, so the longest chain of run 24 (654
   flops) loads in 2,616 periods, 3.27 us.
4. Capture: with ``test_clk`` stopped low, ``scan_en`` falls and stays low for
   at least 8 ``clk`` periods. The group cells pass the fourth and fifth
   ``clk`` rises after the fall as the launch and capture pulses.
5. ``scan_en`` rises with ``test_clk`` still low, and shifting resumes.

``test_clk`` must be low at every edge of ``scan_en`` and ``test_mode``.

========= ============== ======================== ============
group     shift clock    ``test_clk`` rise in 4   chains
========= ============== ======================== ============
0         ``shift_clk0`` 0 (0 ns)                 0 to 3
1         ``shift_clk1`` 1 (1.25 ns)              4 to 7
2         ``shift_clk2`` 2 (2.50 ns)              8 to 11
3         ``shift_clk3`` 3 (3.75 ns)              12 to 15
========= ============== ======================== ============

``scan_phase`` is high in the ``test_clk`` period that ends with the rise
that group 0 passes, so the tester can find the phase of the divider at the
pins. After ``test_rst_n`` rises, group 0 pulses first, on the fourth
``test_clk`` rise. Each scan input changes at the falling edge after its
group's rise and is timed against its own shift clock, and each scan output
is sampled before its group's next rise. The chain and group files, whose
form is in "Scan chains and netlist checks", section "Chain and group
definitions", give every chain's ports, length, group and flops in order.

``rst_n`` must be held low for at least 8 ``clk`` periods. It acts on the
third ``clk`` rise after it falls, and from then until it is released
``ing_ready`` and ``ret_valid`` stay low. ``test_rst_n`` is needed only in
test mode.

Memory BIST is started by a BIST packet on the ingest port (header type 3,
one beat). On an empty window it starts at once, and ``bist_done`` rises at
most 2,574 cycles after the packet was taken. On a window that holds
boundaries the block flushes first, and ``ing_ready`` stays low until BIST has
ended. ``bist_fail[b]`` is high when macro b read a wrong word, and both
outputs hold until the next BIST packet or reset. The packet format is in
"Uaru-FEC interface", section "Ingest packets".

Power
-----

Power comes from bumps 20 um across on a 50 um grid from (25, 25) um of the
block's origin, VDD and VSS as a checkerboard. In run 24 five columns and
three rows stand over the block, 8 VDD and 7 VSS bumps. Each bump feeds the
four M9 straps of its net that run beneath it. The three bumps of the east
column (centred at x = 225 um) overhang the die edge and feed the three
straps of their net that lie inside the die.

===== ========== ========== ========== =========================================
layer direction  width      pitch      in the abstract
===== ========== ========== ========== =========================================
M9    vertical   1.5 um     5.0 um     ``VDD`` and ``VSS`` pins, VSS at
                                       1.25 um and VDD at 3.75 um plus 5k um
M8    horizontal 2.0 um     6.0 um     obstructions, one VDD and one VSS strap
                                       in each pitch
===== ========== ========== ========== =========================================

The gap between neighbouring straps is 1.0 um on both layers. The chip may
route over the block only in those gaps, and never on M7 or below.

The IR figures are estimates, because they rest on an assumed SRAM power of
3.5 mW per macro accessed every cycle in the workload, and 0.7 mW per macro in
shift. The pictures are in "Static IR drop", section "Maps". The sign-off
source points sit on the M9 straps under the bumps and are ideal, so the
chip's own drop from the supply down to the straps adds to the block's.

========================== ============== ============== ==================================
workload (run 24)          block's drop   limit          share of the limit
========================== ============== ============== ==================================
functional at 1.0 GHz,     1.53% (VSS)    3% at 1.25     1.91% of 3%, 64%
98.3 mW                                   times power
functional at 1.1 GHz,     1.61% (VSS)    3% at 1.25     2.01% of 3%, 67%
103.7 mW                                  times power
chain shift, 29.0 mW       0.42% (VSS)    3%             14%
peak bound at 1.0 GHz,     2.05% (VSS)    3%             68%
landscape, run 40, at
1.25 times 108.8 mW
peak bound at 1.1 GHz,     2.26% (VSS)    3%             75%
landscape, run 40, at
1.25 times 119.6 mW
peak bound at 1.1 GHz,     2.31% (VSS)    3%             77%
portrait, run 40, at
1.25 times 119.4 mW
========================== ============== ============== ==================================

The functional drop scales with power. At 1.25 times the bound of the peak
power the block uses 2.26% of the 3% at 1.1 GHz on the landscape outline and
2.31% on the portrait outline, so the chip's own drop may be at most 0.74%
and 0.69% there (0.95% and 0.90% at 1.0 GHz). In shift it may be at most
2.58%.

Most of the functional power is the SRAMs' assumed power. The sign-off adds
3.5 mW to each macro, the requirement's figure for an access every 1.0 GHz
cycle, to its Liberty power, and the macros then take 76.0 mW of the 98.3 mW
at 1.0 GHz and 79.2 mW of the 103.7 mW at 1.1 GHz. With an access every
909 ps a macro would take about 3.85 mW. Scaled from the 1.1 GHz sign-off
by total power (107.9 mW), the drop would be 1.36% on VDD and 1.67% on VSS,
and scaled by the macros' own 10% it would be at most 1.44% and 1.77%. Both
are estimates, and no sign-off ran with that figure.

Spare cells and metal-only fixes
--------------------------------

The base layers carry 59 clusters of spare cells (1,046 cells, 114.8 um2)
for fixes that change only M1 and the layers above it. 31 logic clusters
stand on a grid over the central band, four of them around its middle where
the crossbar is placed, and 28 small clusters stand in the macro channels,
which hold the bank controllers, and in the gaps beside the pairs. No design
cell is more than about 15 um from a cluster. The floorplan chapter, section
"Spare cells", gives the mix and the places, ``handoff/spare_cells.rpt``
lists every cluster with its box, cells and the shift group of its spare
flop, and ``doc/spare_cells.png`` shows them over the placement.

Every spare input is tied low through a TIELO cell of its cluster, and each
cluster has an unused TIEHI for an input that must be high. Spare outputs
drive nothing. The spare flop of each cluster is an SDFHx1 in the scan chain
of the group around it, with its D tied low and its clock on that group's
tree. A fix that needs a register takes a spare flop of the group that clocks
the unit it changes, or moves the spare's clock pin onto a leaf net of that
group.

To ask for a fix, the chip team gives the changed RTL. We write it as a
patch and the connections that make it on spare and existing cells, in a
folder ``eco/NAME`` (back-end chapter, section "Metal-only ECO"), and ``make
metal-eco ECO=eco/NAME`` changes the routed release database. It adds,
removes and moves no cell, routes again only what the edits touched, and
writes a new GDS, netlist and SPEF with timing at both grades. The base
check then shows every layer below M1 unchanged against the release, and the
equivalence checker shows the new netlist equal to the changed RTL and
different from the old one. The fix is signed off at both grades with
configurations of its own that read the fixed database and hold it to the
release with a ``[frozen]`` table, as release 1.3's did
(``signoff/uaru_fec_eco.toml`` and ``signoff/uaru_fec_eco_1g1.toml`` at its
commit). New masks are needed from M1 up,
and run record 27 shows what a small fix of the sweep control's
admission changes.

Release 2.0 is a new layout of the RTL of record, so every mask layer is
new, the base layers included. It keeps release 1.3's outline, rows, pin
shapes and pin order, which the sign-off holds to a DEF of release 1.3's die
(``flow/die_1g3.def``), so it drops into release 1.3's place in the chip.
Its base layers are held to the committed digest ``eco/release_2g0.digest``,
and a later metal-only fix takes release 2.0's database as its base.

Release 1.3 was such a fix. Its masks differ from release 1.2's only in the
layers of the table below, where the router redrew the 14 nets that the
fix touched. M1 and every layer under it are unchanged, and the base check
holds them to the committed digest of release 1.2 (``eco/release_1g2.digest``).

===== ============== ===== ==============
layer changed shapes layer changed shapes
===== ============== ===== ==============
M2    59             V1    34
M3    62             V2    83
M4    34             V3    48
M5    17             V4    25
M6    7              V5    12
M7    1              V6    2
===== ============== ===== ==============

The counts are polygons of the XOR between the two GDS files, from the base
check of run 29. M8, M9 and V7, V8 are unchanged. The fix uses four spare
cells of cluster c05 (an OR2, an AO22, a NAND2 and an inverter). It was
checked by the equivalence checker (the ECO netlist equal to the patched RTL
and different from release 1.2's netlist), by the base check against the
digest, by the sign-off of both grades on the fixed database, whose bench
and gate-level runs include the directed flush cases, by DRC draws over
every window that holds a changed shape, and by the testbench's twelve
entries at generator seeds 1 to 201 on the patched RTL (release notes,
section Release 1.3).

Known limits
------------

* The SPEF files are the flow's own extraction, one extraction under three
  corner names, since one set of rules serves every corner. The sign-off
  extracts again with its own tool: on run 23 its wire capacitance was
  80.9 pF (80.9 pF on run 24 too). The net totals of the flow's extraction, summed over the same
  67,587 nets, come to 88.9 pF, so the hand-off parasitics and the models
  made from them are about 10% heavier on the wires than what the sign-off
  timed.
* The macro ``fakeram_256x64`` has only a typical timing view and no layout.
  Paths through it are estimates, and it is an empty cell in the GDS.
* In runs 23 and 24 ``clk`` sits between ``scan_in[4]`` and ``scan_in[5]``, one M5
  pitch (0.048 um) from ``scan_in[4]``, closer than the four tracks that the
  floorplan intends between pins. The chip should keep its wires to these
  pins apart.
* The IR figures are static. Neither the peak current of a shift pulse nor
  the drop inside a macro is seen.
