Static IR drop
==============

The specification limits the static IR drop to 3% of the supply on each rail
in two workloads. In functional mode the limit holds at 1.25 times the peak
power, with input just above the decoding threshold and every unit and
update queue busy. Sign-off measures a lighter load, the busiest window of
the testbench's workload at the threshold workload, against 2.4%, which is
the 3% at 1.25 times that window's power. ``make peak-ir`` judges the
required load, with a bound of its power (section "Functional drop at the
peak load"). In scan shift the limit is 3% with the toggle activity of the
chain-shift simulation, and sign-off does not measure it. ``make shift-ir``
does, with the same method as sign-off's functional check.

Every IR figure here is an estimate, because it rests on an assumed SRAM
power and on a macro model that is only a typical view.

Method
------

``scripts/shift_ir.tcl`` reads the final routed database and its SPEF, the
shift-mode constraints and the dump of the shift simulation. It then solves
VDD and VSS on their own, each fed at sign-off's sources, and reports the
worst drop at any cell or macro supply pin as a share of the supply.

The script follows sign-off's functional check where the two can differ:

* The corner is the one that the ``[power]`` table of the sign-off
  configuration names. That table names none, so both take the typical
  libraries at 0.7 V.
* The feed points are the ``sources`` of the same table, read from the file
  at run time. Each is a point on an M9 strap under a bump, so a bump's
  current enters through the four straps of its net beneath it (three for
  the east column's bumps, which overhang the die edge).
* Resistances are the kit's per-layer values. The kit gives M8 and M9 none,
  and 0.01 kohm per um is set for both, as sign-off takes. At the layers'
  0.04 um width that is 0.4 ohm a square, the figure in sign-off's own
  resistance table of run 22 for M7, M8 and M9. The flow's extraction rules
  would give 8.4e-3 and 8.9e-3, a little lower.
* Every macro gets its assumed power on top of what its Liberty view gives.
* At least 95% of the pins must take their activity from the dump.

The run fails if an input is missing, if a line of the ``[power]`` table is
one that the script does not understand, if the dump does not cover the
window, or if the activity covers too few pins.

Shift activity
~~~~~~~~~~~~~~

``make shift-ir`` first runs the scan shift check on the final netlist
(``make scan-shift`` with ``SCAN_ACTIVITY``), which must pass. That dump
starts at a pulse of group 0, four pulses after every chain has filled with
``0011``, and holds 40 periods of the 5 ns shift clock. Every scan flop then
toggles on every second pulse of its group, which is the usual 50% shift
activity.

We read 39 whole shift periods (195 ns) from 0.25 ns after the dump starts.
No clock edge falls at either end of that window, so each of the four groups
pulses exactly 39 times inside it. ``clk`` keeps running at 1 GHz up to the
group cells, as the tester protocol has it.

The four groups pulse 1.25 ns apart, and the dump holds that stagger as it
happened. A static analysis takes the mean current over the window, which
the stagger does not change. The stagger lowers the peak current, which only
a dynamic analysis would see.

SRAM power in shift
~~~~~~~~~~~~~~~~~~~

The macros hold ``ce`` low in test mode, so no macro is accessed while the
chains shift. Their clock still pulses at 200 MHz with their group. The
Liberty view charges each clock edge 1.345 pJ whatever ``ce`` is, which gives
0.54 mW a macro in shift, and 0.13 mW of leakage.

We add 0.7 mW to each macro on top of that. This is the specification's
3.5 mW scaled from 1 GHz to the 200 MHz of the shift clock, as if every shift
pulse were an access. It is an upper bound for an idle macro, and it is set by
``SHIFT_MACRO_MW``.

Running the check
-----------------

``make shift-ir`` prints the figures and passes when both rails are within
3%. It takes its inputs from the back end's build folder unless told
otherwise:

==================== ============================================= ==========================
variable             default                                       input
==================== ============================================= ==========================
``IR_BACKEND_BUILD`` ``build/backend``                             folder of the three below
``IR_DB``            ``$(IR_BACKEND_BUILD)/11_eco.odb``            routed database
``IR_SPEF``          ``$(IR_BACKEND_BUILD)/11_eco.spef``           its parasitics
``IR_NETLIST``       ``$(IR_BACKEND_BUILD)/11_eco.v``              netlist that is shifted
``IR_CHAINS``        ``build/flow/scan_chains.json``               chain file
``IR_CONFIG``        the outline's sign-off settings               corner and sources
``SHIFT_MACRO_MW``   0.7                                           power added to each macro
==================== ============================================= ==========================

The figures are ``shift_ir_vdd_pct``, ``shift_ir_vss_pct``, the same in mV,
and ``shift_ir_power_mw``. The voltage of every pin is written to
``build/ir/shift/VDD.voltage.csv`` and ``VSS.voltage.csv``.

``make shift-ir-test`` makes two bad inputs by script and expects the check
to fail on each:

================== ================================================ ===========================
bad input          made by                                          the check must
================== ================================================ ===========================
cut-vias           ``tests/cases/ir/cut_vias.tcl`` keeps VDD's M7   fail on VDD and not on VSS
                   to M8 vias only in the west 50 um of the die
unparsed-config    a copy of the sign-off configuration with        fail on that line
                   ``volts.VDD = 0.6`` in its ``[power]`` table
================== ================================================ ===========================

Results
-------

``make shift-ir`` ran within run 24's ``make signoff`` on the routed
database closed at 909 ps (die 232.092 x 154.710 um), its netlist and chain
file. The scan shift check passed on all 16 chains in it. The shift clocks
do not change with the speed grade.

================================= ================= ================= ===========
figure                            run 22            run 24            limit
================================= ================= ================= ===========
power, with 0.7 mW a macro added  29.03 mW          28.97 mW
VDD drop                          2.89 mV, 0.413%   2.39 mV, 0.342%   3%
VSS drop                          2.79 mV, 0.398%   2.91 mV, 0.415%   3%
================================= ================= ================= ===========

On the first grid (run 12, M8 and M9 straps of 1.6 um at 10 um, four bump
columns) the same check read 1.19% and 0.72%. ``make shift-ir-test`` passed
on both bad inputs on run 12's database, and on the cut grid VDD read
12.49%. It is not part of ``make signoff`` and was not run on run 22's
database.

Functional drop
~~~~~~~~~~~~~~~

Functional IR is judged by the sign-off command, on its own simulation of the
workload run over the busiest window that the run marks (``busy_start_ns`` to
``busy_end_ns``), with 3.5 mW added to each macro. Its figures are estimates
for the same reason as ours.

================================= =============== ============== ===========
grid                              run             drop           limit
================================= =============== ============== ===========
first grid, four bump columns     sign-off run of VDD 4.23%,     2.4%
                                  run 14          VSS 4.83%
run 16 grid, five bump columns,   sign-off run of VSS 1.51%      2.4%
die 236.142 x 157.410 um          run 17          (10.6 mV),
                                                  94.7 mW
run 16 grid, five bump columns    sign-off run of VDD 1.24%      2.4%
with the east one over the die    run 22          (8.66 mV), VSS
edge, die 232.092 x 154.710 um                    1.51% (10.57
                                                  mV), 98.2 mW
same grid, layout closed at       1.0 GHz         VDD 1.25%,     2.4%
909 ps                            sign-off of     VSS 1.53%,
                                  run 24          98.3 mW
same                              1.1 GHz         VDD 1.31%      2.4%
                                  sign-off of     (9.16 mV), VSS
                                  run 24          1.61% (11.24
                                                  mV), 103.7 mW
================================= =============== ============== ===========

Before run 16 we estimated the drop with this script on the
workload's activity, dumped by a wrapper outside the repository over the same
window. On the first grid it read 4.35% on VDD and 2.69% on VSS, which showed
that the straps of M8 and M9 carried about 90% of the drop, and led to the
grid of run 16 ("Floorplan, power grid and clock plan", section "Power
grid").

Functional drop at the peak load
--------------------------------

Sign-off's workload runs below the decoding threshold, and in its busiest
window the units issue in about 72% of the cycles and 8 to 10 of the 12
update queues take updates (Verification). ``make peak-ir`` takes the load
that the specification names instead.

The input is the case ``peak``: independent errors at a rate of 0.0045, the
first rate of the threshold bisection at which the model, in the sweep order
that the RTL runs, leaves a block with errors (Reference model, section
Threshold). Of the 100 draws at that rate with seeds 1001 to 1100, seed 1090
has the highest sum over the four units and twelve queues of each one's
busiest 1,500 cycles in the RTL, and ``make peak-screen`` ranks them. 22 of
the 100 draws leave a block with errors. Seed 1090 is corrected in full, so
the testbench passes on it.

No window of that run has every update queue busy, because a phase sends
crossing updates only into the banks of the other parity. Each queue is
busiest in a window of its own, taking updates in 17% to 26% of its cycles,
while in every window of 1,500 cycles some queue takes at most one update
(``make peak-activity-report``). The units issue in 80% to 84% of the
cycles of their busiest windows. We therefore bound the peak rather than
measure it:

1. The testbench's workload run drives the final netlist with the case, at
   the grade's period, with cells without timing, and dumps every net of the
   block. The run must pass.
2. ``scripts/peak_activity.cpp`` counts each net's toggles in steps of 50
   cycles from cycle 100 to the end of the run (55,858 cycles), and finds
   each net's own busiest window of 1,500 cycles.
3. It writes a dump of one window in which every net toggles that many times,
   evenly spaced. Every unit and queue is then at least as busy as in its own
   busiest window, all at the same time. The dump has about 1.66 times the
   toggles of the run's busiest single window. Windows and steps count
   rising edges of ``clk``, and the run must reach its last cycle.
4. ``scripts/shift_ir.tcl`` computes the power of that dump and solves the
   grid as for shift, fed at the sign-off's sources. Each macro gets the
   specification's 3.5 mW for an access every cycle at 1 GHz, scaled with the
   clock (3.85 mW at 1.1 GHz), on top of its Liberty power.
5. The drop is judged at 1.25 times that power against 3%. The grid is solved
   at the power itself and the drops are scaled by 1.25, which is exact,
   because the static solution is linear in the currents.

The bound is pessimistic by construction. As a check of the method, the
same script on the raw dump of the netlist run of the sign-off's workload
(draw 1073), over the window that the testbench marks, gives 100.06 mW, VDD
1.35% and VSS 1.58% at 1 GHz on the landscape database, against sign-off's
99.62 mW, 1.26% and 1.52%.

Results of ``make peak-ir`` on the databases of runs 35 and 38 (run 40),
estimates:

=========== ======= ============ ============= ============= ======
outline     grade   power bound  judged power  VDD, VSS      limit
=========== ======= ============ ============= ============= ======
landscape   1.0 GHz 108.83 mW    136.04 mW     1.75%, 2.05%  3%
landscape   1.1 GHz 119.55 mW    149.44 mW     1.93%, 2.26%  3%
portrait    1.0 GHz 108.73 mW    135.91 mW     1.80%, 2.10%  3%
portrait    1.1 GHz 119.43 mW    149.29 mW     1.98%, 2.31%  3%
=========== ======= ============ ============= ============= ======

The worst pins are macro supply pins, bank 4 on VDD and bank 9 on VSS on the
landscape outline. With the chip's bump grid moved (section "Bump grid
offsets") the portrait outline at 1.1 GHz reads VDD 2.69% at 32 um and VSS
2.75% at 64.454 um, which leaves the chip 0.25% of the 3%.

``make peak-ir-test`` makes three bad inputs and expects the check to fail on
each:

================ ============================================== ===========================
bad input        made by                                        the check must
================ ============================================== ===========================
bad-case         ``tests/cases/ir/bad_peak.err``, a case with a fail on the testbench's
                 word out of range                              verdict of the netlist run
short-dump       the first tenth of the 1 GHz run's dump        fail on a dump that ends
                                                                before the run
cut-vias         ``tests/cases/ir/cut_vias.tcl`` on the final   fail on VDD and not on VSS
                 database, with the 1 GHz peak dump
================ ============================================== ===========================

Each grade takes about 2 minutes on 4 threads: the netlist run about 40 s,
the count 30 s and the solve 25 s. ``make peak-ir`` and ``make peak-ir-test``
run within ``make signoff`` for each outline. ``PEAK_PERIODS_PS`` picks the
grades.

Maps
----

``make ir-maps`` draws the drop of each rail over the die from the voltage of
every supply pin that the analyses wrote: the sign-off run's functional
check (``VDD.voltage.csv`` and ``VSS.voltage.csv`` of its ``ir`` folder) and
``make shift-ir`` (``build/ir/shift``). Each 2 um square shows the worst drop
of the pins in it, and each macro the drop at its own supply pin. The scale
runs from white at no drop through yellow and red to dark red at the worst
pin of the map, as the bar on the right shows, and grey squares hold no pin.
The macros are outlined. Before it draws, the script requires the worst drop
in the voltage file to equal the one that the analysis reported, and ``make
ir-maps`` passes only if a copy of the functional VDD file with one pin 20 mV
lower stops it.

The maps below are of run 24's database, drawn by ``make ir-maps`` in its
build folder after ``make signoff``, the functional ones from the 1.1 GHz
sign-off. Every figure is an estimate, because it
rests on an assumed SRAM power (3.5 mW a macro in the workload, 0.7 mW in
shift).

.. figure:: ir_func_vdd.png

   Functional VDD at the busiest window of the 1.1 GHz workload (104.0 mW
   summed over the pins): worst 9.16 mV (1.31%) at the supply pin of bank 10
   in the north row, estimate.

.. figure:: ir_func_vss.png

   Functional VSS, same window: worst 11.24 mV (1.61%) at bank 9 in the north
   row, estimate. This is the figure that sign-off holds to 2.4%.

.. figure:: ir_shift_vdd.png

   VDD in chain shift (29.0 mW): worst 2.39 mV (0.34%) at bank 4 in the
   south row, estimate.

.. figure:: ir_shift_vss.png

   VSS in chain shift: worst 2.91 mV (0.42%) at bank 9 in the north row,
   estimate.

The light spots lie under the bumps of each rail, and in the functional maps
the drop is largest in the macros between them. In run 22's shift map the
worst VDD pin was a single clock buffer just north of the south macro row
(2.89 mV). In run 24 the tree is placed differently and the worst VDD pin is
a macro (bank 4). The VSS map in shift looks like the functional one, with
its worst pin at the same macro.

Bump grid offsets
-----------------

Both the sign-off and ``make shift-ir`` take the chip's bump grid at (25, 25)
um of the slice's origin. ``make ir-offsets IR_OFFSETS="..."`` moves the grid
along x by each offset (the slice origin's x on the chip grid, modulo
100 um), writes the moved sources into a copy of the outline's sign-off
settings with ``scripts/size_outline.py --bump-x``, and runs sign-off's
power and IR checks of the 1.1 GHz grade and the shift check with them. Run
39 ran it on the portrait outline at five offsets: every one met both
limits, and the worst functional drop was 2.07% on VSS at 64.454 um, the
fourth slice of a row of abutted slices. The integration notes give the
table. The landscape outline was not run with a moved grid.

Not covered
-----------

The check is static. It does not see the peak current of a shift pulse, the
drop inside a macro or the chip's own drop above the bumps. Current density
is not judged. 
