Floorplan, power grid and clock plan
====================================

Uaru-FEC is one flat block. The twelve bank macros stand along the north and
south edges, and the logic fills the central band between them. Data enters
at the west edge and leaves at the east edge, and the clock comes in at the
southwest corner. The stages that build this are Tcl scripts in ``flow/``
that find every object by query, so they follow the RTL as it changes. The
tools that run them are listed in the tools document, "Tools".

Outline
-------

The die is a 3:2 rectangle of 232.092 x 154.710 um (35,907.0 um2). Its core
keeps a 1.08 um margin to the die edge on every side and measures 229.932 x
152.550 um (35,076 um2), which is 565 rows of 0.27 um and 4,258 sites of
0.054 um. This is the outline of the frozen RTL (commit 435cade, 57,525
cells of 8,092.8 um2). The worked figures below come from the RTL before the
record spill, which gave 561 rows. Run 22, on the RTL of commit 906c20b
(58,158 synthesized cells), kept this outline and placed at 50.9% and ended
at 52.3%.

The outline is sized for 52% utilization of the final database. Utilization
is the area of every placed standard cell (clock tree, repair buffers and taps
included, fill and decap cells left out) plus the macros, over the core area,
as ``scripts/check_floorplan.py`` measures it. We size the core from the
synthesized netlist and the growth that the last whole run measured after
synthesis:

.. math::

   A_{core} = \frac{(A_{cells} + A_{scan})(1 + g) + A_{macros}}{u - t}

where A_cells is the cell area of the synthesized netlist by the LEF sizes,
A_scan is what every flop grows by when it becomes its scan twin (SDFHx1 is
0.3645 um2 against 0.2916 for DFFHQNx1), g is the growth that placement, the
clock tree and every repair round add to these cells, u is 0.52 and t is the
share of the core taken by tap cells. g and t come from run 17's synthesized
netlist, placed DEF and ECO DEF (``make outline-growth``), and the design
area of each stage's report splits g by stage:

=============================== ============ ============================
item                            area um2     share
=============================== ============ ============================
synthesized cells               7,875.4
scan growth (9,837 flops)       717.1        every DFFHQN and DFFLQN
placement and its repair        272.6        3.17% of cells and scan
clock tree and post-CTS repair  372          4.33%
repair after global routing     107          1.25%
ECO round                       16           0.19%
all growth, g                   767.7        8.93%
taps                            179.2        0.493% of the core, t
macros (12 x 16.72 x 42 um)     8,426.9
=============================== ============ ============================

The scan growth counts every flop of the netlist, although the 13 flops that
make the shift and capture clocks stay plain. g is measured against the same
count, so the two agree. The stage rows are differences of the design area
in the placement, post-CTS, final and ECO summaries, which are rounded to
1 um2, so they add up to g only within a few um2. For the netlist above the
formula gives 34,533 um2. The generator then picks the row count whose 3:2 die, rounded to
whole sites, comes closest to 52%, and checks that the macro pairs keep gaps
of at least 14 um and that a central band is left. It expects 51.93% at 561
rows. The die is no longer rounded up to take a whole bump column, because a
bump over the die edge still feeds the straps beneath it (see Power grid).

``scripts/size_outline.py`` does all of this, and ``make outline`` runs it on
the synthesized netlist (synthesizing first if the RTL changed). It rewrites
the outline block of ``flow/floorplan.tcl`` (the cell area it was sized for,
the rows and the sites) and the bump sources of the sign-off configuration.
The floorplan stage measures the netlist again and stops with "run make
outline" if its cell area has moved more than 1% from the area in the block.
A 1% change moves the final utilization by a quarter of a point, so the
outline is redone well before the band of 51 to 53% is at risk.

The outline trial placed and routed the current RTL with this outline
(``make backend THREADS=8`` on an export of commit 8b6917b with the new
outline, then ``signoff run --only slack,placement`` and ``--only ir`` on its
ECO database):

================================ ============== ================
item                             run 17         outline trial
================================ ============== ================
die                              236.142 x      230.472 x
                                 157.410 um     153.630 um
core area                        36,326 um2     34,582 um2
cells after placement, no taps   8,864.6 um2    8,868.1 um2
cells at the end, no taps        9,359.7 um2    9,326.8 um2
taps                             179.2 um2      176.6 um2
placed utilization               48.1%          50.5%
final utilization                49.5%          51.85%
global route overflow            0 (12)         0 (8)
setup slack, SS (sign-off)       +64.2 ps       +41.4 ps
hold slack, FF (sign-off)        +6.2 ps        +7.4 ps
static IR, VDD and VSS           1.23%, 1.51%   1.20%, 1.53%
================================ ============== ================

Overflow is counted on the real capacity, with the edges over the derated
capacity in brackets. The final utilization is 0.08 points under the
generator's figure, because repair added 33 um2 less than in run 17. The
setup slack fell from +64.2 to +41.4 ps. Its worst path now lies inside
locator 0 (from ``stage1_determinant_fifth`` to
``stage2_determinant_fifth_inverse``), and we have not yet traced why it lost
slack. The worst IR pins stay in the north row (bank 10 for VDD, bank 9 for VSS).

``make check-outline-final`` holds the final database to the band of 51 to
53%. ``make check-outline`` checks that the committed outline and sources are
what the netlist gives and that every source lies on a strap of its net in
the placed DEF. ``make check-outline-faults`` shows each of these checks
failing on a bad input. CI runs the last two on its own placement.

Macros
------

Slot s keeps its boundary in banks 2s and 2s+1, and the two macros of a slot
form a facing pair. Slots 0 to 2 stand along the south edge and slots 3 to 5
along the north edge, west to east. Both macros of a pair turn their pin edge
(the 42 um edge with every signal pin on M4) towards a 15 um channel between
them, which holds the two bank controllers. Each macro sits flush with the
core edge, so no row is cut into a sliver beneath it.

=================== ======== =========== =================
macro               row      orientation pins face
=================== ======== =========== =================
bank 2s (south)     south    MY          east, the channel
bank 2s+1 (south)   south    R0          west, the channel
bank 2s (north)     north    R180        east, the channel
bank 2s+1 (north)   north    MX          west, the channel
=================== ======== =========== =================

A pair is 2 x 16.72 + 15 = 48.44 um wide. The three pairs of a row share the
core width with four equal gaps, one at each end and two between the pairs:

.. math::

   g = \frac{228.312 - 3 \times 48.44}{4} = 20.75\ \mathrm{um}

Rows narrower than 14 um beside a macro get no tap cell, so the backs of
neighbouring pairs either abut or keep at least 14 um. At 20.75 um the gaps
hold rows with taps and give the channel mouths room for the crossbar's wires.
Macro positions are snapped to the site grid, so a channel measures 14.98 to
15.03 um.

The central band is 151.470 - 2 x 42 = 67.47 um tall. The locator units, the
sweep control and the crossbar are placed there by the placer, with ingest
near its pins at the west end and retire at the east end.

Keep-outs
~~~~~~~~~

Rows stop 1.0 um short of a macro's side and 1.08 um (four rows) short of its
top or bottom. This leaves the macro pins their access on M4 and M5 and keeps
standard cells off the macro edge.

Spare cells
-----------

A late fix should need new masks from M1 up only. The base layers therefore
carry spare cells from the first placement on, in clusters that a metal-only
ECO can reach from any logic cell. Spares are added by the flow
(``flow/spare_cells.tcl``), after the scan swap and before global placement,
and every spare instance is named ``spare_cNN_KIND`` (cluster NN).

Mix
~~~

A late fix most often adds a term to a condition, a qualifier to a grant or
an enable, an inversion, a delay of one cycle, or a parity or compare bit. In
this design that means the crossbar's bank check and grant, the update
queues and bank controllers, the sweep control, the ingest parser and the
retire path. The library has no multiplexer, so an AO22 with an inverter on
its select serves as one. Every spare is LVT, the flavor of the design's own
flops and most of its logic, and a fix that needs SLVT speed can swap the
flavor later in a base-layer change.

============== ============================================== ===============
cluster        cells                                          area um2
============== ============================================== ===============
logic (L)      INVx1, INVx3, BUFx2, BUFx4, NAND2x1, NAND3x1,  2.48
               NOR2x1, NOR3x1, AND2x2, OR2x2, XOR2x2,
               XNOR2x2, AOI21x1, OAI21x1, AOI22x1, OAI22x1,
               AO22x1, SDFHx1, TIEHIx1, three TIELOx1
small (S)      INVx1, BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2,  1.35
               AOI21x1, OAI21x1, XOR2x2, SDFHx1, TIEHIx1,
               two TIELOx1
============== ============================================== ===============

The spare flop is an SDFHx1, the scan twin of the design's flops. The RTL
resets its registers synchronously, so a spare flop with a reset is a spare
flop behind a spare AND gate.

Places
~~~~~~

================================ ======== ========= =========================
where                            clusters kind      place
================================ ======== ========= =========================
central band, 3 x 9 grid         27       L         pitch 25.5 um by 22.5 um
central band, crossbar           4        L         between the four middle
                                                    grid points
macro pair channels              12       S         two a channel, at a
                                                    quarter and three
                                                    quarters of its depth
gaps beside the pairs            16       S         two a gap
all                              59                 114.8 um2, 1,046 cells
================================ ======== ========= =========================

The grid puts every point of the central band within 17 um of a cluster,
and every point of a channel or gap within 15 um. The channels hold the bank
controllers and the middle of the band holds the crossbar, so those get the
denser spacing. A cluster's cells stand side by side in the rows nearest its
point, skip tap cells, and keep out of every macro halo. They are placed
``FIRM`` before global placement, so no later stage moves them, and the
clusters total about 1% of the standard-cell area.

Ties, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied low through a TIELO cell of its own cluster (one
tie for at most 16 pins), and no spare output drives a net. The TIEHI of each
cluster drives nothing until a fix needs a high input, for example the third
input of a NAND3 used as a NAND2. The spare gates
are ``dont_touch``, so that repair never uses them. The spare flops are not,
because the tree builder must buffer their clock pins.

A spare flop's D is tied low, its SE is on ``scan_en`` and its CLK is on a
group clock net like any loose flop. At global placement the clock is still
provisional. The stitch stage gives each spare flop the group that clocks
most of the 16 scan flops nearest to it, so that the flop joins the chains of
the shift group around it, and it never moves in the group balance. The
chains stay 16, four a group, within 5% of each other in their groups. A
spare flop is read by nothing but the next flop's SI, so in func mode it
holds zero and feeds no logic.

Utilization and checks
~~~~~~~~~~~~~~~~~~~~~~

Utilization counts the design's own cells and the macros, as before, and so
stays in its bands (40 to 52% placed, 51 to 53% final). The floorplan check
prints the spare cells' count and area and the utilization with them beside
it. ``make spare-report`` reads the final database and writes
``handoff/spare_cells.rpt``: each cluster with its place and cells, the count
and area by master, and the farthest standard cell from its nearest
cluster. The layout picture marks the clusters.

Pins
----

=============================================== ====== ========= ===================================
ports                                           side   layer     place
=============================================== ====== ========= ===================================
``clk``                                         south  M5        4.0 um from the southwest corner
``test_clk``                                    south  M5        6.0 um, beside ``clk``
``rst_n``                                       west   M4        6.0 um above the southwest corner
``ing_*``                                       west   M4        within the central band
``ret_*``                                       east   M4        within the central band
``test_rst_n``, ``test_mode``, ``scan_en``,     south  M5        west gap, from 8 um
``scan_phase``, ``bist_*``
``scan_in``, ``scan_out``                       south  M5        the four gaps, never under a macro
=============================================== ====== ========= ===================================

Up to release 1.2 the pin placer chose the exact place of each pin within
its region for the shortest wires, and kept pins at least 0.192 um (four M5
tracks) apart. Release 2.0 takes release 1.3's place in the
chip, so from release 2.0 on the floorplan places no pin. It reads the die,
the rows, the tracks and every signal pin's shape from ``flow/die_1g3.def``,
and the power grid stage draws the supply pins on M9 as before. On the RTL of
commit 8c57530 the pin placer moved 134 of the 170 signal pins, because the
new netlist's wires pulled them elsewhere. With the die DEF, the placed DEF of
the same RTL holds the die, rows, tracks and all 172 pins exactly as release
1.3 has them.

``scripts/die_def.py`` writes the die DEF from release 1.3's final DEF
(``make die-def DIE_SOURCE=...``), with the header, die area, rows, tracks and
pins and nothing else, and notes the source's SHA-256 in its second comment
line. ``make check-die-def DIE_SOURCE=...`` holds the committed file to what
the generator gives, and ``make check-die-def-faults`` shows it failing on a
copy with ``clk`` moved by one M5 track and on a missing source. The floorplan
stops if the die DEF's die and core differ from the outline block, or if a
port has no pin in it.

Power grid
----------

The grid runs from the M1 and M2 rails to straps on M8 and M9 under the
bumps. M5 and M6 straps cover the whole core, the macros included: the M5
straps meet the macros' M4 supply stripes, which run across the full macro
width every 0.77 um, through the macro grid's M4 to M5 vias.

===== ========== ========= ======== ============================================
layer direction  width um  pitch um note
===== ========== ========= ======== ============================================
M1    horizontal 0.018     0.54     rails along the rows
M2    horizontal 0.018     0.54     rails along the rows
M5    vertical   0.120     2.16     joined to M2 and to the macros' M4
M6    horizontal 0.288     4.32
M7    vertical   0.544     10.0     sparse, because M7 also carries signals
M8    horizontal 2.000     6.0      1.0 um between VDD and VSS
M9    vertical   1.500     5.0      block pins, 1.0 um between VDD and VSS
===== ========== ========= ======== ============================================

Each pitch holds one VDD and one VSS strap half a pitch apart. The kit allows
M8 and M9 at most 2 um wide (the technology LEF for M8, the rule deck for
both), and wires 1 um or wider must keep 1 um apart. We therefore buy
conductance on these layers with pitch rather than width. 2 um on a 6 um
pitch gives M8 a third of its height for each net, and 1.5 um on a 5 um
pitch gives M9 30% of its width. M7 stays at 0.544 um, the widest that the
kit allows on M7, and at 10 um, so that 89% of it is left to signals and the
clock trunk.

Vias between M6 and M7 use a cut pitch of 0.078 um and vias between M8 and
M9 one of 0.114 um, because pdngen's default arrays break the kit's V6
spacing and the cut rules above M7. Each M8 to M9 crossing is a 2.0 x 1.5 um
array, and each M7 to M8 crossing 0.544 x 2.0 um.

Bumps stand on the chip's 50 um grid from (25, 25) um, 20 um across, with
VDD and VSS as a checkerboard (VDD where the column and row numbers add up to
an even number). Over this die that is five columns and three rows, 8 VDD
and 7 VSS bumps. The east column, centred at x = 225 um, spans 215 to 235 um
and so overhangs the die edge (232.092 um in run 22, 230.472 um in the
outline trial).

The M9 straps are placed from the die origin, VSS at 1.25 um and VDD at
3.75 um plus multiples of 5 um, so that every bump lies over four whole
straps of its own net (for the VDD bump at (25, 25) um, the straps at 18.75,
23.75, 28.75 and 33.75 um). A bump that overhangs the die edge still feeds
the straps beneath it that lie inside the die, which is three for each east
bump (218.75, 223.75 and 228.75 um for VDD, 216.25, 221.25 and 226.25 um for
VSS). The sign-off configuration takes the M9 point of each such strap at the
bump's centre line as a source, 30 for VDD and 27 for VSS. For a bump over
the top edge, the point would lie at the middle of the part of the bump that
is over the core. The VDD strap at 228.75 um reaches 0.11 um past the core
edge, and the grid still draws it, as the trial's DEF shows.

``make outline`` writes the source list from the die size and the M9 line of
``flow/power_grid.tcl``, so it follows the outline. ``make check-outline``
compares each source with the straps of the placed DEF. A fourth row of
bumps, centred at y = 175 um, would reach a die taller than 165 um.

Sizing
~~~~~~

The grid was sized on run 13's routed database with the functional estimate
of the IR document ("Static IR drop", section "Functional estimate"). It
takes the workload's busiest window, 3.5 mW added to each macro and
sign-off's resistances, with 0.01 kohm per um for M8 and M9. We took off the old
grid, built the new one on the same cells and solved again, so only the grid
differs between the rows below. For the wider die the same database got the
new outline, with its rows lengthened to the new core edge. Power is
94.93 mW in every row (run 16).

================================== ========= ========= ============
grid and bumps                     VDD drop  VSS drop  limit
================================== ========= ========= ============
1.6 um at 10 um, four columns      4.18%     2.67%     2.4%
new straps, four columns           2.13%     1.39%     2.4%
new straps, five columns           1.25%     1.34%     2.4%
================================== ========= ========= ============

With the old grid, making M8 and M9 ideal took VDD from 4.18% to 0.42%, so
the top straps held 90% of the drop. With the new straps and the fifth
column they still hold 0.91 of VDD's 1.25% and 1.08 of VSS's 1.34%. The rest
lies in M7 and below. Once M8 and M9 are ideal, an ideal M7 takes off only
0.02% more, so M7 is not widened. The four-column grid passes with only 11%
margin on VDD, because the east strip of the die has a single VDD bump, so
the fifth column is kept. On the present die it overhangs the east edge and
feeds three straps a bump, and the outline trial's IR on that die is in the
table under Outline. On the same database the shift estimate falls from
1.12% and 0.70% to 0.37% and 0.36%.

These are estimates, since they rest on an assumed SRAM power. The worst
pins are macro supply pins in the north row (bank 8 for VDD, bank 9 for VSS),
where each macro's 6.3 mW enters through its own M5 straps.

Clock plan
----------

``clk`` enters at the southwest corner and runs to the tree root at the centre
of the central band, where the four group cells sit. ``test_clk`` enters on
the south edge beside it and runs alongside. The clock tree is not built yet
at this stage; the placement timing below uses ideal clocks. The plan's
insertion budget at SS is:

=============================== ========= =================================
segment                         budget ps note
=============================== ========= =================================
trunk, corner to centre         100       M6 and M7, double width and space
group cell (AO22, SLVT)         40
tree and clock gate             190       SLVT, under 80 ps of skew
total                           330       limit 350 from clk, 420 from test_clk
=============================== ========= =================================

From the southwest corner to the centre of the current die is 115 + 77 =
192 um of Manhattan wire, against about 180 um on the plan's die. The trunk's
100 ps must now cover this longer run, which is the first thing the clock
tree stage has to check.

Placement estimates use the kit's layer values and price clock wires as M5,
because the tree will run on M5 to M7.

Scan
----

After the floorplan every functional flop is swapped for its scan twin
(DFFHQN to SDFH, DFFLQN to SDFL, same drive and threshold voltage). The
shift ring, the ``test_rst_n`` synchronizers and the capture controller
(``u_shift_clock_divider`` and ``u_capture_clock``) stay plain flops outside
the chains, because they make the shift and capture clocks.

After global placement each scan flop is given the shift group of the group
cell that clocks it, traced back through its clock gate. The RTL clocks its
units from groups that already hold equal counts (the clocking chapter,
section "Group clocks of the units"), so the stitch stage normally moves
nothing. It still balances when the counts differ by more than 2% of a
quarter, which can happen at another LOCATORS value:

1. Whole RTL units first (a top-level unit such as ``u_ingest``, or one
   generated instance such as ``g_bank[1].u_bank``). All of the unit's clock
   gates, its macro and its loose flops move together, so a unit never spans
   two group clocks.
2. Then single clock-gate clusters, to fine-tune the counts.

A synchronizer never moves, and neither does a unit that holds one.
Synchronizers are found by name (``meta`` and ``q`` of the synchronizer
wrapper) and by structure (a flop whose data comes from an input port and
whose output feeds the data pin of exactly one other flop). Every moved pin
is listed in ``group_moves.txt`` in the build folder. Note that the
equivalence checker cannot follow such a move, as explained under
Equivalence below.

Each group's flops are then cut by x into four strips of equal count, one
chain each (chain k in group k/4), and a chain runs up and down its strip in
columns of about 5 um, starting and ending at the south edge. The two stages of
a synchronizer stay next to each other in their chain, first stage ahead, so
that the first stage feeds only the second in every mode. The stitch stage
writes ``scan_chains.json`` into the build folder: for each chain its group,
ports, length and flops from scan-in to scan-out, and for each group its
shift clock and the time of its rising edge. Flop names are written as the
netlist writes them, without the database's escapes. Every SDFH has only QN,
so each chain inverts at every flop.

In run 22 the stage moved nothing, and ``group_moves.txt`` is empty:

======= ============= ============= =========== ================
group   shift clock   rising edge   flops       chains
======= ============= ============= =========== ================
0       shift_clk0    0 ns          2,608       652
1       shift_clk1    1.25 ns       2,571       642 to 643
2       shift_clk2    2.5 ns        2,576       644
3       shift_clk3    3.75 ns       2,614       653 to 654
======= ============= ============= =========== ================

The chains are 1.8% apart (642 to 654 flops), against the 5% of the
specification.

Portrait outline
----------------

A second chip floorplan stands the slices side by side in a row, with the
syndrome generators along the south and the frame buffer along the north.
For that chip the block comes in a portrait outline whose data flows from
south to north. It has the same RTL, the same synthesized netlist, function,
constraints and corners as release 2.0, and a layout of its own. The flow
builds it with ``OUTLINE=portrait`` (build folder ``build/portrait``), and
release 2.0's layout is built and judged as before.

Targets
~~~~~~~

These are the targets of the portrait outline. Where they are silent, the
targets of the landscape outline hold at both grades: constraints, I/O
budgets and corners, signal layers M1 to M7 with power on M8 and M9 from
bumps on the 50 um grid over the block, insertion at most 350 ps from
``clk`` and 420 ps through the shift divider, skew within 80 ps, 16 chains
of four per group within 5%, IR in both modes and SLVT at most 35% of cells.

================================= ==============================================
item                              target
================================= ==============================================
outline                           2:3, width to height
die area                          35,900 to 35,910 um2, the window of the
                                  landscape outline
utilization                       51 to 53% of the final database, the same
                                  cells as release 2.0
``ing_*``, ``rst_n``              south edge
``ret_*``                         north edge
``test_*``, ``scan_*``,           west edge
``bist_*``, ``scan_phase``
``clk``, ``test_clk``             within 10 um of the southwest corner
pin order                         chosen from the placement of the logic behind
                                  each interface, then fixed in the die DEF
netlist                           release 2.0's synthesized netlist, no RTL or
                                  testbench change
================================= ==============================================

Outline
~~~~~~~

The core keeps release 2.0's area, so the same cells give the same
utilization. With the 1.08 um margins of the landscape outline, 2,827 sites
by 851 rows give

================= ===================== ==================================
item              portrait              landscape (release 2.0)
================= ===================== ==================================
die               154.818 x 231.930 um  232.092 x 154.710 um
die area          35,906.9 um2          35,907.0 um2
width to height   1 : 1.4981            1.5002 : 1
core              152.658 x 229.770 um  229.932 x 152.550 um
core area         35,076.2 um2          35,076.1 um2
================= ===================== ==================================

Of the row counts whose die lands in the window with whole sites and these
margins, 851 comes closest to 2:3. Its neighbours are 850 rows (2,830
sites, 1 : 1.4948) and 853 rows (2,820 sites, 1 : 1.5052), and 852 rows
fit no whole number of sites.

Macros
~~~~~~

The twelve 16.72 x 42 um macros keep their pins on the 42 um edge, on M4,
so they cannot turn on their side without putting their pins across the
preferred direction of M4. Upright they fit neither of the obvious
arrangements:

* Two rows of six along the short edges. Three facing pairs are
  3 x 48.44 = 145.32 um of the 152.658 um core, which leaves 7.3 um. The
  pairs' backs would have to abut, with a strip too narrow for a tap at the
  end of each row, and the ingest and retire pins would sit behind 42 um of
  macro.
* A column of six along a long edge takes 6 x 42 = 252 um of a 229.77 um
  core.

So the pairs stand in two columns of three, along the west and east edges,
flush with the core. Each pair keeps its form from release 2.0: bank 2s on
the west (pins east) and bank 2s+1 on the east (pins west), both pin edges
facing a 15 um channel that holds the two bank controllers. Slots 0 to 2 are
the west column and slots 3 to 5 the east column, south to north. A macro's
clock pin sits at the top of its pin edge, so the two lower rows stand
upright (MY and R0) and the north row is flipped (R180 and MX), as release
2.0's north row is. Every clock pin then faces the group cells at the die
centre.

================== ================================================
item               size
================== ================================================
pair               2 x 16.72 + 15 = 48.44 um wide, 42 um tall
two columns        96.9 um of the core width
central band       152.658 - 2 x 48.44 = 55.8 um wide, full height
gaps               (229.77 - 3 x 42) / 4 = 25.94 um, south end,
                   between pairs, north end
================== ================================================

A channel now runs north to south, parallel to the die edge, and opens into
the gaps at both ends. Its macros' M4 pins point into it as before, so pin
access does not change. Wires from the band reach a channel over the inner
macro on M5 to M7 (16.72 um) or through the gaps. Pair rows start 25.94 um
above the core's bottom edge and repeat every 67.94 um. An upright row is
snapped to a multiple of 48 nm and the flipped row to a multiple of 48 nm
plus 24 nm, so that the macro pins land on M4 tracks. Keep-outs are
release 2.0's: rows stop 1.0 um short of a macro's side and 1.08 um short of
its top and bottom.

Units
~~~~~

No unit is fenced. The placer puts each cell near what it connects to, and
the pins and macros steer it:

* ingest at the south end of the band, next to its pins,
* the four locators along the band, with the sweep control and the
  crossbar's shared logic in the middle,
* retire at the north end of the band, next to its pins,
* the bank controllers in the channels, at their macro pins,
* the shift ring, capture controller, synchronizers and BIST near the
  southwest corner, where the clock, reset and test pins enter.

The crossbar's request and return paths are registered at the unit and at
the bank (locator loop, cycles 10 and 11), so a crossbar wire gets a whole
cycle. The bank check and the grant stay inside the bank controller at the
macro pins, between registers, and never see it.

============================================= ============ ============
distance (Manhattan)                          portrait     landscape
============================================= ============ ============
die centre to the farthest channel centre     120.0 um     124.9 um
band end to the farthest channel centre       234.9 um     238.6 um
``clk`` pin to the die centre                 189.3 um     189.4 um
group cells to the farthest macro clock pin   109.5 um     114.1 um
============================================= ============ ============

The band end is the middle of the band on the core edge next to the ingest
pins (south in the portrait, west in the landscape outline). The last two
rows are measured on run 38's database and on release 2.0's. The crossbar
wires and the clock tree therefore meet the distances of release 2.0, where
the 1.1 GHz grade closed with +19.3 ps (run 32).

Insertion is not the same, though. Run 38 measures 335.1 ps from ``clk``
against release 2.0's 309.9 ps, within the limit of 350 ps but over the
budget of 330 ps. Every sink is about 25 ps later, the nearest as much as
the farthest, and the difference sits ahead of the group cells. The tree
builder stacks six to eight small buffers on the ``clk`` trunk next to the
group cells, where release 2.0 has three, so the group cells' inputs see
``clk`` 91 to 122 ps after the pin against 90 to 105 ps (run 38's record).

Pins
~~~~

Signal pins keep release 2.0's shapes: M5 on the south and north edges and
M4 on the west edge, centred on a track. A west pin stands only beside a
gap, because a macro blocks M1 to M4 up to the core edge.

=============================================== ====== ====== ==================================
ports                                           side   layer  place
=============================================== ====== ====== ==================================
``clk``                                         south  M5     4.0 um from the corner
``test_clk``                                    west   M4     5.0 um from the corner
``rst_n``                                       south  M5     8.0 um from the corner
``ing_*``                                       south  M5     52 to 103 um, within the band
``ret_*``                                       north  M5     52 to 103 um, within the band
``test_rst_n``, ``test_mode``, ``scan_en``,     west   M4     south gap
``scan_phase``, ``bist_*``                                    7 to 16 um
``scan_in[k]``, ``scan_out[k]``                 west   M4     gap k mod 4, counted from the
                                                              south
=============================================== ====== ====== ==================================

The first placement took the pins in bit order. The order within each
interface was then taken from where that placement put the logic behind
each pin (the cells past its port buffer), and written into the pin plan
``flow/pins_portrait.txt``. ``flow/die_portrait.tcl`` writes the die DEF
``flow/die_portrait.def`` from the plan, and the floorplan reads die, rows,
tracks and pins from it. Both sign-off configurations of the portrait
outline judge ``frozen`` against it, so the layout keeps the pin plan that
the chip is built to.

At 1.1 GHz the retire outputs keep 909 - 550 - 30 = 329 ps from the mean
clock arrival for clock to output, the port buffer and the wire, and the
ingest inputs 909 - 450 - 30 = 429 ps to their first register. Ingest and
retire sit at the ends of the band next to their pins, so these wires are
as short as on release 2.0's west and east edges.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is release 2.0's, straps and pitches unchanged. The bump grid
from (25, 25) um gives three columns (x = 25, 75 and 125 um) and five rows
(y = 25 to 225 um), 8 VDD and 7 VSS bumps. The north row spans 215 to 235
um and overhangs the top edge (231.93 um). The M9 straps run north to south,
so every bump still lies over four whole straps of its net: 32 sources for
VDD and 28 for VSS. A source lies on the bump's centre line, or for the north
row at the middle of the part of the bump that is over the core (y = 222.925
um), as for the landscape outline's east column. ``make outline
OUTLINE=portrait`` writes them into the portrait outline's sign-off settings.
East of the last column (135 to 154.8 um) the M8 and M6 straps carry the
current across. In release 2.0 the M9 straps carry it north of the top row
(135 to 154.7 um). The drop at the point farthest from a bump should still
be close to release 2.0's (1.26% and 1.52% at 1.0 GHz, run 32), and
sign-off's ``ir`` judges it.

Clock
~~~~~

The clock stage is the same script. ``clk`` and ``test_clk`` enter at the
southwest corner, their trunks run on M6 and M7 at double width and space
to the four group cells at the die centre, and every cell on a clock path
is SLVT. The distances above match release 2.0's, but the trunk comes out
longer (Units), so the tree meets the limit of 350 ps and not the budget of
330 ps.

Scan
~~~~

Groups come from the RTL's units as before. Each group's flops are cut by y
into four strips of equal count, and chain 4g + j of group g runs its strip
j east and west in rows of about 5 um, starting and ending at the west edge,
where its pins stand in gap j.

Spare cells
~~~~~~~~~~~

The clusters follow the same rule, turned with the band: a grid of 3 x 9
logic clusters over the band, four more around its middle for the crossbar,
two small clusters in each channel at a quarter and three quarters of its
height, and two in each gap beside each column, 59 in all.

Checks
------

The flow stops on any of these, in the stage that makes them:

* a netlist whose cell area has moved more than 1% from the area that the
  outline was sized for (floorplan),
* a die DEF whose die or core differs from the outline block, or that has no
  pin for a port (floorplan),
* a macro outside the core, off the site grid, overlapping another, or turned
  away from its channel (floorplan),
* a supply pin of any instance not on its supply net, or a supply net in
  pieces (power grid, and again after global placement),
* an endpoint without a constraint, other than the scan inputs that are still
  open before stitching (global placement),
* a constraint that matches nothing, as the timer reports it (every stage),
* the two stages of a synchronizer on different group clocks (scan
  stitching), which is planted twice, once under names that only the
  structure rule finds.

``make check-floorplan`` holds the placed design and the flow's settings to
the targets above (with ``OUTLINE=portrait``, those of the portrait outline:
the 2:3 die, the two macro columns flush with the core edge, three pair rows
a column at least 14 um apart with only the north row flipped, and the
portrait's pin sides): the 3:2 outline, placed utilization from 40 to 52%, the
macro rows, orientations, channels, gaps and keep-outs, the pin sides, 16
chains within 5% of each other in their groups with no clock-control flop,
unbroken chain connections from each ``scan_in`` to its ``scan_out``, and no
signal, clock or pin layer above M7. Each of these checks is seen to fail on
the bad inputs in ``tests/cases``. On the final database,
``make check-outline-final`` holds utilization to 51 to 53% and fails on
``tests/cases/floorplan/low_utilization.def`` (49.3%). It reads only the
outline and utilization lines of the check, because the chain trace follows
buffers alone and repair adds inverter pairs to the chains after placement.

The stop on a changed netlist has no planted case in ``make
check-flow-faults``. It was seen to fail once, on a copy of the floorplan
stage sized for 7,700 um2 of cells against the netlist's 7,875 um2. The two
stops on the die DEF have no planted case either. Each was seen to fail once,
on a copy of the die DEF with the die 0.054 um wider and on one without the
pin of ``scan_in[0]``.

The portrait outline's branches of the check fail on six bad copies of its
own placed DEF that ``tests/cases/floorplan/portrait_faults.py`` makes, each
with its own message (``make check-floorplan-portrait-faults
OUTLINE=portrait``): the landscape die, bank 0's macro 1 um off the west
edge, the middle west pair row 12 um closer to the south one, the north row
upright, ``scan_in[1]`` beside bank 2 and ``test_clk`` on the south edge.
``make check-die-portrait-faults`` shows the die DEF check failing on a copy
with ``clk`` moved by one M5 track.

Equivalence
-----------

The placed netlist is compared with the RTL in func mode: ``scan_en`` and
``test_mode`` are held at 0, the scan outputs are taken off both sides
(the RTL ties them low), an unknown value of the RTL may be any value, and
the macros are compared at their pins. The tools and the job are described
in the tools document, "Tools".

=========================== ========================================== =======================
target                      candidate                                  run 15
=========================== ========================================== =======================
``make equiv``              the placed netlist as it is                equal, 51 s
``make equiv-rtl-groups``   the placed netlist with every pin that     equal, no pin moved
                            the scan stage moved put back
=========================== ========================================== =======================

The second target matters only when the stitch stage has moved clock pins.
The checker cannot follow a clock pin from one group cell to another, because
each group cell gates ``clk`` with an enable latch of its own, which powers
up in any state, and nothing ties the latches of two groups together (run
08). That is why the RTL assigns its units to balanced groups.

CI
--

``make ci-flow-all`` runs the CI part of the flow and prints one line a step
with its result and time. Every step runs even when one before it has failed.
Logs stay in ``build/flow/ci``.

=========================== =================================================
step                        make target
=========================== =================================================
synthesis                   ``synth``
placement                   ``place``, which stops on the faults under Checks
flow-faults                 ``check-flow-faults``, the six planted faults
floorplan-check             ``check-floorplan``
floorplan-check-faults      ``check-floorplan-faults``
scan-shift                  ``scan-shift`` on the placed netlist
equivalence-rtl-groups      ``equiv-rtl-groups``
equivalence                 ``equiv``, with a budget of 300 s
early-signoff               ``early``
portrait-die                ``check-die-portrait`` and its bad input
portrait-placement          ``place`` with ``OUTLINE=portrait``
portrait-floorplan-check    ``check-floorplan`` with ``OUTLINE=portrait``
portrait-floorplan-check-   ``check-floorplan-portrait-faults``
faults
portrait-outline            ``check-outline`` with ``OUTLINE=portrait``
portrait-early-signoff      ``early`` with ``OUTLINE=portrait``, both grades
=========================== =================================================
