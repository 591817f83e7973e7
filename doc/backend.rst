Back end: clock tree, routing, GDS and ECO
==========================================

The back end takes the placed database of the flow (``6_place.odb``), builds
the clock tree, repairs timing in every mode at both corners, routes on M1
to M7, fills the rows and writes the final database, DEF, netlist, SPEF and
GDS. A scripted ECO round on the routed database then writes the database
that is handed on. Each stage is a Tcl script in ``flow/`` that runs in a
fresh session, reads the database of the stage before and writes its own
into ``build/backend``. A stage reruns when the content of its scripts, the
constraints or the stage before it changes (``flow/backend.mk``). The tools
that run each step are listed in the Tools document, section Back end.

============================ ========================== ==========================================
stage                        script                     result
============================ ========================== ==========================================
clock tree                   ``flow/cts.tcl``           ``7_cts.odb``
repair behind the tree       ``flow/post_cts.tcl``      ``8_post_cts.odb``
global and detailed routing  ``flow/route.tcl``         ``9_global_route.odb``, ``9_route.odb``
fill and final views         ``flow/finish.tcl``        ``10_final.odb``, ``.def``, ``.v``, ``.spef``
leakage recovery             ``flow/leakage_recovery``  ``10_leakage.odb``
                             ``.tcl``
ECO round                    ``flow/eco.tcl``           ``11_eco.odb``, ``.def``, ``.v``, ``.spef``
GDS merge                    ``scripts/gds_merge.py``   ``uaru_fec.gds``
============================ ========================== ==========================================

``make backend`` runs all of them. Every stage after the tree loads the
three modes (func, shift and capture) from their own constraint files, each
with a slow scene (SS Liberty) and a fast scene (FF Liberty), so that setup
and hold are repaired and reported at both corners in one session. The
macro has a typical view only, which serves both scenes and which the
constraints derate by 10%.

The flow closes at the clk period of the 1.1 GHz grade, 909 ps, which the
build passes to the constraints as ``CLK_PERIOD_PS``. The one layout then
serves the 1.0 GHz grade as well. Hold is repaired with 8 ps of margin
behind the tree and 10 ps on global routes and in the ECO round, against
5, 5 and 2 ps before release 1.1, because the sign-off's hold at FF had
come out at +6.4 ps with the smaller margins.

On release 1.1 the hold cells took 551 um2, 3% of the cell area, as 6,632
BUFx2 and BUFx4 cells. With the spare cells the final utilization then came
to 53.0%, on the ceiling of its band. The back end therefore offers hold
repair the LVT delay cells (HB1xp67 to HB4xp67) as well, which the kit's
default list bars with every other ``xp`` cell.

Clock tree
----------

The four group cells (``g_group[g].u_group_clock``, each an AO22 with its two
enable latches and the AND gate that clocks the test latch) are moved to the
centre of the central band before the tree is built, so that every group's
tree starts from the middle of the die. The tree builder then buffers the
way from the ``clk`` and ``test_clk`` pins at the southwest corner to these
cells, and builds one tree below each group cell. Only SLVT buffers are
offered to it (BUFx4 to BUFx16f), and the stage stops if any cell that
drives a clock net is not SLVT. ``-max_skew 40`` keeps half of the 80 ps
limit for routing and derates.

The tree builder would give the macros a tree of their own, clocked well
ahead of their flops. Their clock pins are therefore taken off the group
nets before the tree is built. Afterwards each macro gets a buffer of its
own, of the same size as the nearest leaf buffer of its group (past no
clock gate) and driven from the same net, so it is clocked with the bank
controller's flops beside it. Hung on the leaf itself, the 25 fF clock pin
made the macros about 65 ps later than their flops. A buffer of the leaf's
own size still left them up to 13 ps behind the latest flop (run 13), so
theirs is one size larger.

The nets from both clock pins to the group cells are the trunks. They get a
routing rule of twice the width and spacing on M6 and M7, and are routed on
those two layers. Clock wires are estimated as M5 until they are routed.
The finish stage writes ``reports/trunks.rpt``. In run 13 all 26 trunk nets
stayed on M6 and M7, the two trunks side by side over about 190 um, and in
run 17 all 28 did.

The plan's budget against what run 13 measured at SS on extracted wires,
along the clock path of the worst setup path (a locator flop of group 1):

=============================== ========= ============ =======================================
segment                         plan ps   run 13 ps    note
=============================== ========= ============ =======================================
trunk, pin to group cell        100       114          three buffers, about 190 um
group cell (AO22, SLVT)         40        31
tree                            190       167          six buffers to the flop
total                           330       312          latest pin 325, limit 350
=============================== ========= ============ =======================================

The tree builder balances the groups with the trunk as well as the trees, so
the trunk to group 0 in run 09 had five buffers and 128 ps, and its tree was
shorter by as much.

Clock check
~~~~~~~~~~~

``make clock-check`` runs ``scripts/clock_report.tcl`` on the ECO database
with its extracted parasitics. It times func and shift mode at the slow
corner and takes the late arrival of the rising edge at every flop and macro
clock pin, less the clock's own edge time:

* insertion from ``clk`` is the latest arrival of ``clk`` in func mode,
  limit 350 ps,
* insertion through the shift path is the latest arrival of any
  ``shift_clk<g>`` in shift mode, counted from the ``test_clk`` pin,
  limit 420 ps,
* skew is the spread of those arrivals over all of ``clk``, and within each
  shift clock, whose groups are apart on purpose, limit 80 ps.

It also requires every cell that drives a clock net to be SLVT, the rule
that the clock tree, finish and ECO stages apply to their own results.

It prints ``FIGURE clock_insertion_clk_ps``, ``clock_skew_clk_ps``,
``clock_insertion_shift_ps`` and ``clock_skew_shift_ps``, one ``FAIL`` line
for each limit missed, and exits with an error on any miss. The limits are
written in the script and cannot be set from outside. ``make
clock-check-faults`` builds two bad databases from the ECO database and
passes only if the check fails on each for its own reason:
``tests/cases/backend/slow_clock.tcl`` puts eight small buffers in series
behind the ``clk`` pin (``FAIL clk insertion``; on run 13 the bad database
read 455 ps), and ``tests/cases/backend/lvt_clock_cell.tcl`` swaps the root
buffer of the ``clk`` tree for its LVT twin (``FAIL 1 clock cells are not
SLVT``). The sign-off's fault check plants the same two databases in a copy
of the project (``make fault-plant-slow-clock``, ``make
fault-plant-lvt-clock-cell``) and runs ``make clock-check`` there.

Timing repair
-------------

After the tree the constraints are read again with ``::clock_tree_built``
set, so that the port budgets count from the mean clock arrival at the
registers, as the specification has them. ``buffer_ports`` then puts a
buffer beside every switching port, and setup is repaired with 10 ps and
hold with 5 ps in hand, because the placement estimate runs a few
picoseconds short of extraction at the fast corner. Hold in shift mode is
repaired together with func and capture, with the staggered shift clocks
loaded. After global routing the repair runs once more on the routed
estimates with 5 ps in hand for both.

Routing
-------

Signals and clocks are routed on M2 to M7 (pin access may use M1), and M8
and M9 carry only the grid. Global routing keeps a quarter of every layer's
tracks back for pin access. Its congestion report goes to
``reports/congestion.rpt``, and the log names the tightest area. Before
detailed routing the rows are filled with decap cells, largest first, and
fillers of both flavors, so that the router sees the decap cells' M1 and
routes around it. The router's remaining markers are counted from its report
(``reports/route_drc.rpt``).

The kit's technology LEF has no antenna rules and the kit has no diode cell,
so ``check_antennas`` runs after global and after detailed routing and is
expected to find nothing. No antenna repair is made.

The macro pins are M4 stripes of 24 nm on the macro's edge. The router can
reach a pin only if its centre lies on an M4 track (offset 12 nm, pitch
48 nm), so a south-row macro must stand at a y that is a multiple of 48 nm,
and a north-row macro, which is flipped, at a multiple of 48 nm plus 24 nm.
Flush with the core edge, both rows were off that grid and detailed routing
stopped with DRT-0073 (run 06), until the floorplan put them on it. The
route stage checks every macro pin against the tracks of its layer before
global routing and stops with the macros named. It also stops after global
routing if setup misses by more than 20 ps there, and global routing itself
stops on overflow.

Fill, final views and GDS
-------------------------

``flow/finish.tcl`` closes any gap left in the rows with plain fillers,
writes ``10_final.odb``, ``.def`` and ``.v`` before extraction, then extracts
with the kit's rules, writes ``10_final.spef`` and reports slack in every
scene.

``scripts/gds_merge.py`` streams the DEF with KLayout and the kit's layer
map (``asap7.lyt``), in which pins are datatype 251 and labels datatype 2.
The .lyt names the technology LEF relative to the DEF's folder, and a DEF
streamed from elsewhere would lose its vias with only a warning, so the
script gives every LEF by its full path and stops if no via cell came out.
The cell and macro LEFs give each cell's size, without which every flipped
row stood one row off (run 10), and the name of its layout (FOREIGN), so
every cell stays empty until the LVT and SLVT cell layouts are read into
it. The kit ships no layout for ``fakeram_256x64``,
which stays an empty cell, as the kit's own flow leaves it. Any other cell
without a layout stops the merge. The DEF is in nanometres and the layout in
quarter nanometres, which KLayout reports with a warning and converts
exactly.

Leakage recovery
----------------

Repair after the tree and after global routing picks SLVT cells wherever a
path is short of slack, and many of them keep far more slack once the design
is routed and extracted. Release 1.2 ended with 10.2% SLVT cells, against
4.8% in release 1.1. ``flow/leakage_recovery.tcl`` therefore swaps SLVT cells
back to their LVT twins on the finished database (``10_final.odb`` with its
SPEF). A twin has the same footprint and pins, so nothing is placed or routed
again, and the ECO round reads the finish stage's SPEF with the recovered
database.

Every SLVT cell is a candidate, except fill, decap and tap cells, cells that
drive a clock net (the clock cells stay SLVT for the insertion budget) and
``dont_touch`` cells. The candidates are sorted by the worst setup slack at
their outputs, most first, and swapped in groups of 256. After each group the
timer is updated incrementally and the group is held to these bars:

* setup in each mode at the slow corner at least +15 ps, or what the mode had
  if that was less,
* hold in each mode at the fast corner no worse than before,
* the worst slew and capacitance slack no worse than before, or not negative.

A group that breaks a bar is swapped back and tried again in halves, down to
single cells, which then stay SLVT. The 15 ps are 5 ps above the ECO round's
margin, because the round's hold repair takes setup slack from paths that
stand at the margin. The stage writes ``reports/leakage.rpt`` with the cell
counts, the leakage at the slow corner and the worst slack of every scene
before and after, and ``leakage_before.rpt`` and ``leakage_after.rpt`` in the
format of the other summaries.

ECO round
---------

``flow/eco.tcl`` is one round on the routed database, run even when nothing
misses so that its report shows that. It reads ``10_leakage.odb`` with the
finish stage's extracted SPEF, removes the fill, opens an incremental global route, runs
``repair_design`` and setup and hold repair with 10 ps of margin each,
legalizes, fills the rows again, closes the incremental route, routes
in detail and extracts again. ``reports/eco_before.rpt`` and
``eco_after.rpt`` hold the slack of every scene around the round.

Metal-only ECO
--------------

A fix after the base masks are made may change only M1 and the layers above
it. The base layers are every GDS layer below M1: wells, fins, active, gate,
the implant and threshold-voltage layers, the local interconnect and V0.
``make metal-eco ECO=eco/NAME`` makes such a fix on the routed release
database (``11_eco.odb``, fill included) in ``build/eco/NAME``. The folder
``eco/NAME`` holds the fix:

=================== =========================================================
file                contents
=================== =========================================================
``rtl.patch``       the changed RTL, as a patch to ``rtl/``
``connections.txt`` the netlist edits: ``net NET`` creates a net,
                    ``disconnect INST PIN`` takes a pin off its net,
                    ``connect INST PIN NET`` puts it on one
``registers.txt``   each spare flop that the fix uses and the name that
                    synthesis of the changed RTL gives its register
=================== =========================================================

The equivalence checker pairs registers by the names that synthesis gives
them, with the synthesis stages as hints, and a spare flop's name is none of
them. ``registers.txt`` renames each used spare flop in the checker's copy of
the netlist only. The database keeps the spare's name.

The edits name spare cells and existing cells alike. A spare input is first
taken off its tie net. ``flow/metal_eco.tcl`` applies the edits and nothing
else: it stops if an edit names an instance or pin that does not exist, and
it compares every instance's master, place and orientation before and after,
so that no cell is added, removed, moved, resized or swapped. It then opens
an incremental global route, destroys the wires of every net that the edits
touched, closes the incremental route and routes in detail. The router may
move the wires of neighbouring nets to make room, and those changes are
counted. The stage writes the database, DEF, netlist and SPEF, the GDS by the
same merge as the release, and the flow's timing report at 909 ps and at
1,000 ps.

Three checks belong to the stage, and each has a bad input that it must
fail on:

* ``make metal-eco-base`` compares the ECO GDS with the release GDS layer by
  layer. Every layer below M1 must give an empty XOR, and every instance of
  the DEF must keep its master, place and orientation. It counts the shapes
  that changed on each layer from M1 up. It also holds the ECO GDS and DEF
  to the committed base digest described below.
* ``make metal-eco-equiv`` proves the ECO netlist equal to the changed RTL
  with the equivalence checker, as ``make equiv`` does for the release.
* ``make metal-eco-differs`` compares the ECO netlist with the release
  netlist register by register and passes only when the checker finds them
  different, so the fix is shown to be in the netlist. The release netlist
  is proved equal to the unchanged RTL by the release's sign-off. Against
  the unchanged RTL itself the checker gave no answer for release 1.3's
  fix, because with its registers free it found no relation between them,
  and a difference that only a long stream reaches is out of its reach from
  reset.

Base digest
~~~~~~~~~~~

The release GDS that the base check reads is a rebuild, and it is the
database that the masks were made from only while its stage key is the
release's. If a tool version or a setting changed the rebuild, an ECO made on
it would still pass the XOR. We therefore keep a digest of the release's
base and hold both the ECO and any rebuilt release to it. Release 1.2's is
``eco/release_1g2.digest``, written from the database with key 66df74a356af,
which release 1.3's ECO was held to. Release 2.0's will be
``eco/release_2g0.digest``, written by ``make base-digest`` once its final
database is accepted, and not written yet. The file is generated and is never
edited by hand.

==================== ==========================================================
line                 contents
==================== ==========================================================
``top``, ``dbu``     top cell and database unit
``layer L/D NAME``   shape count over the whole die and SHA-256 of the layer,
                     for every layer below M1 in the kit's layer table, drawn
                     or not
``instances``        component count and SHA-256 of every component's master,
                     place status, place and orientation in the DEF
==================== ==========================================================

A layer's hash is built up through the hierarchy. A cell's own shapes on the
layer are hashed in the cell's coordinates as normalized polygons, so a box
and a polygon of the same outline hash alike. A parent hashes its own shapes
together with the placement of each child (mirror, rotation, magnification
and offset), grouped by the child's hash of that layer. Equal hashes then
mean equal flattened shapes, and yet each cell is read once and only the
instances of cells that hold base shapes are visited, which keeps the digest
to seconds on this layout. A change of hierarchy alone, such as a cell split
in two, changes the hash although the masks are the same, so the check errs
on the side of failing.

``make base-digest BASE_DIGEST_KEY=KEY`` writes the digest from
``$(BACKEND_BUILD)`` and stops unless that database's stage key starts with
KEY, the key of the release's database. ``make base-digest-check`` holds the
GDS and DEF in ``$(BACKEND_BUILD)`` to the committed digest and names every
layer that differs, so the release flow runs it after the back end. Until
release 2.0's digest is written it fails with "cannot read the digest". Neither target runs the back end. Its bad inputs
(``make base-digest-faults``) are the rebuilt GDS with a cell moved by one
site, an inverter swapped for a larger one, an LVT implant over an SLVT cell
and a layer that the kit lacks, the DEF with a component moved, and a missing
digest. ``metal-eco-faults`` adds three for the base check: the LVT implant
in the ECO, and the LVT implant or the moved component in both the release
and the ECO, which the XOR and the component compare pass and only the
digest fails.

Release 1.3's sign-off configurations, ``signoff/uaru_fec_eco.toml`` and
``uaru_fec_eco_1g1.toml`` in its commit, read the ECO's files, with the same
limits as the release and a ``[frozen]`` table that holds the base layers to
the release DEF. Their design descriptions, ``design_eco.json`` and
``design_eco_1g1.json``, are written by ``scripts/eco_design.py`` from
``design.json`` and the fix's ``bench.json``: the RTL is the patched copy
that ``make metal-eco-rtl`` writes into the fix's build folder, and the
bench entries are those that the fix changes. ``make metal-eco-database``
links the fix's results under the back end's file names, so that the
hand-off views and the own checks read the fixed database as they read the
release's. ``make signoff`` of release 1.3 rebuilt release 1.2's base,
held it to the digest, made and checked the fix ``eco/flush_sweep`` and
signed off both grades on it. Release 2.0 takes that fix in its RTL, and its
``make signoff`` runs the back end, holds it to release 2.0's digest, makes
the hand-off views from ``build/backend`` and signs off both grades and the
own checks on it. The metal-only ECO stage makes no fix unless
``ECO=eco/NAME`` names one, and then takes ``build/backend`` as its base.

The trial ECO in ``eco/trial`` is not a release. It shows the flow on a
change of the sweep control's header admission with one spare flop, four
spare gates of two clusters and one existing net cut and reconnected. Its
record is run 27.

Results
-------

Run 13 is the first that ``make backend`` took from the committed placement
to the GDS, in under 4 minutes at ``THREADS=6``. Runs 09, 10 and 12 had
reached a GDS on a run-time copy of the floorplan stage with the macros on
the track grid, and found the port buffers and the GDS rows that run 13
starts with. Run 14 is the same flow on the RTL with a group clock per unit,
and its ECO round mended the last hold miss (0.4 ps in shift mode at FF).
Run 17 rebuilt every stage of the final RTL, grid and die in an empty build
folder at ``THREADS=8``. Extraction at the finish stage left hold at FF
3.9 ps short, and its ECO round mended that with 209 hold buffers and 15
resized cells. Slack in the table is on the tool's own extraction of the ECO
database.

============================================ =============== =============== ===============
figure                                       run 13          run 14          run 17
============================================ =============== =============== ===============
setup WNS at SS, func and capture            +28.9 ps        +43.2 ps        +59.1 ps
setup WNS at SS, shift                       +286.4 ps       +287.2 ps       +307.0 ps
hold WNS at FF, every mode                   +6.7 ps         +7.4 ps         +6.2 ps
hold WNS at SS, every mode                   +20.9 ps        +24.5 ps        +20.2 ps
TNS, setup and hold                          0 and 0         0 and 0         0 and 0
global route overflow                        0               0               0
gcell edges over the derated capacity        25              6               20
router markers, route and ECO                0 and 0         0 and 0         0 and 0
clock insertion from ``clk``                 325.1 ps        317.5 ps        343.9 ps
clock insertion through the shift path       339.1 ps        331.9 ps        335.9 ps
clock skew, ``clk``                          29.1 ps         33.8 ps         33.9 ps
clock skew, shift clocks                     25.7 ps         26.4 ps         30.6 ps
cells, taps and fill aside                   62,464          63,894          63,608
SLVT share of the cells                      3.6%            6.3%            4.8%
design area, cells and macros                17,837 um2      18,011 um2      17,966 um2
============================================ =============== =============== ===============

The tool's design area counts the tap cells as well, 179 um2 in run 17,
which the sign-off figure of 17,787 um2 leaves out.

The whole sign-off passed on run 17's database, 28 checks passed and six
not applicable, with setup +64.2 ps at SS and hold +6.2 ps at FF on its own
extraction and a static IR drop of 1.51% against 2.4%. Its worst paths, the
global route's congestion and the figures closest to their limits are given
in the run record "Whole sign-off on the final database", section Worst
paths and margins. The whole run before it, on run 14's database and the
first grid, had failed on IR drop, on two allowances that the sign-off
configuration still lacked, on two stale pending rows and on the missing
run table. A partial run on run 13's DEF and GDS had passed every check it
ran.

The layout pictures are drawn from run 17's ECO DEF and GDS by
``make layout-picture``. ``doc/layout.png`` shows the placement, with every
standard cell coloured by its unit, the macros, the channel sides that carry
the macro pins, the clock trunks and the top two levels of each group's
tree. Only flops, clock gates and a few named cells keep their unit's name
through flat synthesis, so every numbered gate takes the unit of its nearest
named cells on the netlist, and 268 cells that reach no named cell stay
grey. ``doc/layout_routed.png`` shows the signal and clock wires of each
layer from M2 to M7 in a panel of its own. The power grid is left out of it,
because at the size of the picture its straps would cover the wires.

Known limits
------------

* The ECO round's figures rest on the tool's own extraction. The sign-off
  command extracts again and is the judge of timing. On run 17's database
  it found 5.1 ps more setup slack at SS (+64.2 against +59.1 ps) and the
  same hold slack at FF (+6.2 ps).
* Hold at FF has 6.2 ps of margin, on a scan connection from one flop's QN
  straight into the next one's SI in locator 1, and clock insertion from
  ``clk`` is 343.9 ps against the limit of 350 ps.
* 1,267 nets have no parasitics in the SPEF of run 17 (64,647 of its 65,914
  nets are in it). They are exactly the unused ``CON`` outputs of the full
  adders, whose nets have no load and no wire.
* The sign-off layout checks are partial. Its DRC deck ran on 77 of the
  die's 384 windows. The kit has no LVS deck, so the GDS's metal and vias
  were traced to the cells' pins without device extraction. In both,
  ``fakeram_256x64`` is a black box taken as its LEF pins.
* ``u_clk_latch`` of each group cell came out of placement as an LVT latch.
  It is a sink of ``clk`` and drives only the enable of the AO22, so no
  clock passes through it.
