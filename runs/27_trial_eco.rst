27: Trial metal-only ECO on the spare cells
===========================================

This run is a dry run of the metal-only ECO stage on the spare-cell database
of run 26 (key ``66df74a356af``). It makes one small change of the sweep
control from spare cells and metal alone, checks it and signs the ECO layout
off at both grades with ``--only``. The change is a trial and is not
released. It tries the stage, its checks and the sign-off on a change of the
kind that a late fix makes, and nothing in the product asks for it. The
stage is described in the back-end chapter, section "Metal-only ECO", and
the spares in the floorplan chapter, section "Spare cells".

The change
----------

The sweep control takes a syndrome header only after the header has waited
one whole cycle outside an admission. A new register ``header_waited`` in
``uaru_sweep`` holds ``header_pending & ~admit`` of the cycle before, reset
by ``rst``, and ``header_ready = header_pending & header_waited`` takes the
place of ``header_pending`` in the numbering compare and in the admission.
As a late fix it would give the numbering compare and the admission a
boundary that the ingest port, on another group clock, has held for a full
cycle. The cost is one cycle more from a header to its admission.

An earlier draft qualified retire's bank reads with a register of empty
skids. It was proved equal to its own RTL, but the check against the
unchanged RTL stayed undecided after 10 minutes, because a difference needs
a long sequence of traffic from a chosen start state. The admission is a few
cycles from the block's inputs after a reset. A header on ``ing_*`` sets
``header_pending``, the admission follows, and ``ing_ready`` and the ingest
writes into the banks move with it. The new register therefore shows at a
port within a few cycles, and the check for a difference can decide. The
patch changes ``rtl/uaru_sweep.sv`` only, by 17 added and two changed lines.

How it was run
--------------

Every result went to ``/var/cache/uaru/eco_trial``, with the release
database read where it stands. The project's checkout was at commit
3862de9, with the trial's three files not committed. The stage's own files
were those of commit 0d6563c and were not changed. Before each ``make``
target, ``make -n`` showed that nothing outside the trial's folder would be
made. The variables of every ``make`` call were::

    ECO=eco/trial BACKEND_BUILD=/var/cache/uaru/spare_k/backend
    FLOW_BUILD=/var/cache/uaru/spare_k/flow
    METAL_ECO_BUILD=/var/cache/uaru/eco_trial/eco/trial

========================================= ======== ========= ======== ==================================
step                                      start    wall      threads  result
========================================= ======== ========= ======== ==================================
synthesis of the changed RTL              20:44:59 41 s      2        59,207 cells, 10,391 registers
``make metal-eco``                        20:45:01 53 s      4        30 edits, 12 nets, 0 markers
``make metal-eco-equiv``                  20:47:20 29 s      4        EQUIVALENT
``make metal-eco-differs``                20:47:49 78 s      4        NOT-EQUIVALENT
``make metal-eco-base``                   20:49:07 92 s      4        PASS
sign-off at 1.0 GHz, ``--only``           20:52:27 25.7 min  4        PARTIAL, 11 checks passed
sign-off at 1.1 GHz, ``--only``           21:20:27 24.1 min  4        PARTIAL, 11 checks passed
========================================= ======== ========= ======== ==================================

Times are UTC on 24 December. Synthesis ran beside the stage. The timing of
the changed paths was read in a short timing session on two threads beside
the 1.0 GHz sign-off. The bad inputs of the stage (``make metal-eco-faults``)
were not run again, since no file of the stage was changed.

The sign-off ran in a clone of the repository at 3862de9 with
``eco/trial/rtl.patch`` applied to its ``rtl/`` (``patch -p1``). Its
``build/`` was a folder that held ``flow/synth`` and ``flow/scan_chains.json``
of the release, ``backend/11_eco.def`` of the release as the frozen start,
and ``eco/trial`` as the trial's results. The commands were::

    signoff run signoff/uaru_fec_eco.toml --only timing,drc,lvs,electrical,frozen \
        -j 4 --out /var/cache/uaru/eco_trial/so_1g0
    signoff run signoff/uaru_fec_eco_1g1.toml --only timing,drc,lvs,electrical,frozen \
        -j 4 --out /var/cache/uaru/eco_trial/so_1g1

Edits
-----

The edits take four spare gates and one spare flop from two clusters of
group 0. That group's clock drives the sweep control and the crossbar
(``group_clk[0]`` in the RTL, the clock nets ``clknet_*__011156_`` in the
netlist), and the spare report gives group 0 to both clusters. Each spare
input was first taken off its tie net.

============================= ============ =======================================================
cell                          master       connections after the ECO
============================= ============ =======================================================
``spare_c05_inv``             INVx1        A ``_009912_`` (QN of ``u_sweep.admit``), Y ``eco_admit``
``spare_c05_nor3``            NOR3x1       A ``_032903_``, B ``eco_admit``, C ``net2209``, Y
                                           ``eco_header_wait_next``
``spare_c05_flop``            SDFHx1       D ``eco_header_wait_next``, QN
                                           ``spare_c05_flop_scan_qn``, SI, SE and CLK unchanged
``spare_c05_or2``             OR2x2        A ``_032903_``, B ``spare_c05_flop_scan_qn``, Y
                                           ``eco_header_ready_low``
``spare_c04_or2``             OR2x2        A ``_032903_``, B ``spare_c05_flop_scan_qn``, Y
                                           ``eco_header_ready_low_admit``
``_081547_``                  OR2x2, SLVT  A from ``_032903_`` to ``eco_header_ready_low``
``_081741_``                  NOR2x1, SLVT B from ``_032903_`` to ``eco_header_ready_low_admit``
============================= ============ =======================================================

``_032903_`` is ``header_pending`` low, the WAIT decode of the ingest, and
``net2209`` a buffered copy of the reset beside cluster c05. The header net
was cut. Its two loads in the sweep control, the numbering compare
(``_081547_``) and the admission (``_081741_``), moved to the qualified
header, while its other two loads, in the ingest's WAIT state logic, stayed.
Cluster c05 stands beside the admit register and the numbering compare, and
c04 beside the admission's gate, about 25 um to the west. Four nets were
created. The spare flop keeps its place in its scan chain, and its QN now
also drives the two OR gates.

``registers.txt`` gives ``spare_c05_flop`` the name that synthesis gave the
new register, ``u_sweep.header_waited$_SDFF_PP0_``.

Base check and routing
----------------------

The router reported 0 markers after the ECO and the antenna check 0 net and
0 pin violations. The stage found all 171,151 instances with their master,
place and orientation. The base check gave an empty XOR on every base layer
(wells, fins, active, gate, the implant and threshold-voltage layers, LIG,
LISD, V0, boundary and die area) and found 0 of the 171,151 components
changed. It passed in 92 s.

============ ============== ==============
layer        XOR polygons   XOR area um2
============ ============== ==============
M1           0              0
M2           71             1.437
V1           62             0.020
V2           116            0.038
M3           98             1.094
V3           76             0.033
M4           64             3.932
V4           53             0.031
M5           27             0.663
V5           4              0.003
M6           5              1.070
V6           6              0.006
M7           3              0.083
V7 to M9     0              0
============ ============== ==============

Eight existing nets got other wiring or pins, the eight that the edits
name (``_009912_``, ``_032903_``, ``net2209``, the QN net of the spare flop
and four tie nets), and four nets were added. No neighbouring net was
routed again, and the special nets did not change. The changed shapes lie
between (68, 47) and (150, 72) um.

The touched nets' wire grew by 68.6 um in the DEFs, from 168.0 to
236.5 um, most of it on the spare flop's QN net (+28.3 um) and the header
net (+14.6 um). The router's total for the design rose from 486,571 um
(the release's ECO round) to 486,640 um, by 69 um.

Equivalence
-----------

=========================================== ================ ==========================================
check                                       verdict          detail
=========================================== ================ ==========================================
ECO netlist against the changed RTL         EQUIVALENT       mode replace, registers free, 29 s
ECO netlist against the unchanged RTL       NOT-EQUIVALENT   differs at ``ing_ready`` in frame 12, 78 s
=========================================== ================ ==========================================

The verdict line of the first is "EQUIVALENT (exit 0): the Lean checker
accepted the certificate of mode replace, with registers free (not paired
one to one), assuming inputs held at constants: scan_en=0, test_mode=0".
The second printed "Verdict: NOT-EQUIVALENT (exit 1)" and "Found difference
for PO: ing_ready", the first port where the later admission shows.

Timing of the changed paths
---------------------------

The worst paths through each new net and the header net were read on the
ECO database with its SPEF, the stage's constraints and its scenes, setup
at SS and hold at FF in func mode (capture gave the same paths and slack).
Hold at FF is the same at both grades.
The release column is the same net's worst path on the release database.

================================ ============ ============ ============ ===========================================
through                          setup 1.1G   setup 1.0G   hold FF      worst setup path (from, to)
================================ ============ ============ ============ ===========================================
``eco_header_ready_low_admit``   +76.6 ps     +167.6 ps    +127.0 ps    ``u_ingest.state[2]``, ``u_sweep.last_rejected[49]``
``eco_header_ready_low``         +84.5 ps     +175.5 ps    +92.6 ps     the same
``spare_c05_flop_scan_qn``       +181.3 ps    +272.3 ps    +31.3 ps     spare flop, ``u_sweep.last_rejected[49]``
``eco_header_wait_next``         +591.4 ps    +682.4 ps    +66.7 ps     ``u_ingest.state[2]``, spare flop
``eco_admit``                    +649.4 ps    +740.4 ps    +69.8 ps     ``u_sweep.admit``, spare flop
``_032903_``, release            +107.1 ps    +198.1 ps    +101.5 ps    ``u_ingest.state[2]``, ``u_sweep.last_rejected[49]``
================================ ============ ============ ============ ===========================================

The worst changed path has 30.5 ps less slack than on the release database
at both grades. It now passes the spare OR2 of c04, which takes 65.5 ps,
and keeps +76.6 ps at 1.1 GHz. The hold of the spare flop's scan connection
into ``g_locator[0]`` rose from +13.0 to +31.3 ps with its longer QN net.

The stage's timing report of the whole ECO design gave the figures below.
At 909 ps they equal those of run 26's row.

================================ ============ ============
figure                           1.1 GHz      1.0 GHz
================================ ============ ============
setup WNS at SS, func, capture   +28.4 ps     +119.4 ps
setup WNS at SS, shift           +198.9 ps    +244.4 ps
hold WNS at FF, every mode       +11.8 ps     +11.8 ps
TNS, setup and hold              0 and 0      0 and 0
================================ ============ ============

Sign-off
--------

Both configurations ran the checks of the timing group, ``drc`` and
``lvs`` of the decks group and ``frozen`` of the logic group, 11 checks, at
``-j 4``. The verdict lines were, as printed::

    SIGNOFF PARTIAL uaru_fec_eco (not signed off): 11 passed; not run: lock, design,
        bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
        placement, macros, grid, routing, antenna, power, ir, rebuilt, levels, goals,
        faults, record
    SIGNOFF PARTIAL uaru_fec_eco_1g1 (not signed off): 11 passed; not run: lock,
        design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
        crossings, placement, macros, grid, routing, antenna, power, ir, rebuilt,
        levels, goals, faults, record

PARTIAL is the verdict of a run with ``--only``. Every check that ran
passed at both grades.

============================================ ======================= =======================
item                                         1.0 GHz                 1.1 GHz
============================================ ======================= =======================
checks passed                                11 of 11                11 of 11
setup WNS at SS, func and capture            +120.3 ps               +29.3 ps
hold WNS at FF, every mode                   +11.8 ps                +11.8 ps
release database (run 26), setup and hold    +121.1 and +11.8 ps     +30.1 and +11.8 ps
``frozen``, 7 items                          0 changes               0 changes
cells added, removed, resized, moved         0, 0, 0, 0              0, 0, 0, 0
nets routed again, as sign-off counts them   12                      12
nets without parasitics                      0 of 69,026             0 of 69,026
worst slew and load (``electrical``)         216.1 ps, 10.23 fF      216.1 ps, 10.23 fF
DRC violations, judged rules                 0                       0
DRC markers in rules not judged              109,989                 109,989
``lvs``, 7 items                             passed                  passed
timed endpoints                              65,539                  65,539
============================================ ======================= =======================

The worst setup path at SS is ``ing_data[9]`` into
``u_ingest.epoch_cap[14]`` at both grades, as on the release database. It
passes none of the edited nets, yet has 0.7 ps less slack at both grades
than in run 26's sign-off (+120.3 against +121.1 ps and +29.3 against +30.1
ps as rounded). The cause was not looked into. The worst hold path at FF is
the scan connection from ``stage3_cube[4]`` to ``stage3_cube[7]`` in locator
0. The frozen items are the base layers, placement, clock tree, ports, pins,
pin order and outline, each held to the release DEF. The limits are 320 ps
of slew and 23.04 fF of load. The sign-off counts three more timed endpoints
than on the release database. The kit has no LVS deck, so ``lvs`` traced the
GDS's metal and vias to the cells' pins and extracted no device.

DRC windows
-----------

The deck runs on a draw of 77 of the die's 384 windows, a grid of 24 by 16
windows of 9.67 um. Both grades drew the same windows, found from the
drc check's window clips as the project's window count finds them. The
changed shapes lie in 13 windows, found from the XOR of the two GDS on each
layer from M2 to M7. The draw held 6 of them. Windows are given as column
and row from the southwest corner, counted from 0, with the place of their
southwest corner.

========== ================ ============== ========= ==========================================
window     corner, um       layers         checked   edited nets with wires there
========== ================ ============== ========= ==========================================
(7, 5)     (67.7, 48.3)     M2 to M7       yes       header net, at its driver
(8, 5)     (77.4, 48.3)     M4 to M6       no        header net
(9, 5)     (87.0, 48.3)     M4, M5         no        header net
(10, 5)    (96.7, 48.3)     M2 to M5       yes       header net, admit QN
(11, 5)    (106.4, 48.3)    M2 to M5       no        header net, admit QN, a tie net of c04
(12, 5)    (116.0, 48.3)    M2 to M7       no        cluster c04 and the admission's gate
(13, 5)    (125.7, 48.3)    M2 to M6       no        header net, admit QN, flop QN
(14, 4)    (135.4, 38.7)    M3 to M5       no        header net, qualified header
(14, 5)    (135.4, 48.3)    M2 to M7       no        cluster c05 and the numbering compare
(14, 6)    (135.4, 58.0)    M2 to M5       yes       reset copy
(14, 7)    (135.4, 67.7)    M2 to M5       yes       reset copy
(15, 4)    (145.1, 38.7)    M2 to M4       yes       admit QN
(15, 5)    (145.1, 48.3)    M2, M3         yes       admit QN
========== ================ ============== ========= ==========================================

The header net is ``_032903_``, admit QN ``_009912_``, the reset copy
``net2209`` and the flop QN ``spare_c05_flop_scan_qn``, each in the ECO DEF
or the release DEF.

The two clusters and the two moved loads lie in windows that the draw did
not hold, so DRC did not check the densest changes. In the windows it held,
the deck found no violation of a judged rule. At 1.0 GHz it found 109,989
markers in the 13 rules that it does not judge, 3 more than the same draw on
the release database in run 26's 1.0 GHz sign-off (109,986), and none fewer.
All three sit on changed shapes. Two are M5.S.5 markers at (96.8, 54.8) um
in window (10, 5), and one is a V5.M6.AUX.2 marker at (71.0, 52.9) um in
window (7, 5). The router's own check had found no marker there. The 1.1 GHz
deck found the same markers as the 1.0 GHz one.

What the dry run does not show
------------------------------

* The change's behaviour is shown only as equivalence. No bench or
  simulation ran on the changed RTL, so its effect on the block period, the
  workload and the testbench's checks is not known, and nothing shows that
  a header needs to wait.
* The equivalence holds with ``scan_en`` and ``test_mode`` at 0. The spare
  flop stays in its scan chain, but no scan shift check ran on the ECO
  netlist.
* The sign-off ran with ``--only`` and left out the function, logic other
  than ``frozen``, layout and project groups, power and IR drop among them.
* DRC checked 6 of the 13 windows that hold changed shapes, and no other
  draw (``--seed``) was run. The three new markers are in rules that the
  deck does not judge, and they were not judged further here.
* The hand-off views (LEF, Liberty, SDC and the spare report) were not made
  again from the ECO database. The ECO used 5 of the 1,046 spares, which
  the spare report still lists as free.
* The figures rest on one run, and the database is not a release.
