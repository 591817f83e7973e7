19: Outline at 52% and bump sources over the die edge
=====================================================

The die of run 17 was rounded up to take a fifth bump column and came out at
49.5% utilization. ``make outline`` now sizes a 3:2 die for 52% from the
synthesized netlist and run 17's measured growth (Floorplan, section
Outline), and writes the bump sources, letting the east column, which stands
over the die edge, feed the straps beneath it. Three back-end runs used it,
each ``make backend THREADS=8`` in an export of its own:

============================ ============= ============= =============
figure                       RTL before    spill RTL     frozen RTL
                             the spill     9ab135d       435cade
============================ ============= ============= =============
die, um                      230.472 x     232.092 x     232.092 x
                             153.630       154.710       154.710
final utilization            51.85%        52.0%         52.0%
setup, SS (flow's ECO view)  +34.1 ps      +52.4 ps      +28.3 ps
hold, FF (flow's ECO view)   +7.5 ps       +6.2 ps       +7.5 ps
insertion from clk           not run       319.1 ps      336.0 ps
skew, clk                    not run       36.7 ps       34.8 ps
============================ ============= ============= =============

A whole sign-off ran on the spill RTL's database (``signoff run
signoff/uaru_fec.toml -j 8`` with a separate output folder). It failed in
three checks:

.. code-block:: text

   FAIL  goals        0 of 1 items passed
   FAIL  record       10 of 25 items passed
   SIGNOFF FAIL uaru_fec (not signed off): 25 passed; failed: ir, goals, record
   ir: drop/VSS error: power.sources: ['M9', 231.25, 75.0] lies on no wire of VSS
   ir: drop/VDD pass: 1.2381 % (at most 2.4), 8.67 mV at g_bank[10].u_bank.u_sram.u_macro

The generator had taken every strap that fits inside the die, but the grid
draws straps only inside the core, and x = 231.25 um lies in the 1.08 um
margin of the wider die. It now keeps to the core, and ``size_outline.py
verify`` against the placed DEF passes (30 VDD and 27 VSS sources). ``goals``
is the block period of run 18, and ``record`` compared the new figures with
run 17's, which the final run records anew. The frozen RTL's synthesized
netlist changed the outline's recorded cell area (8,071.7 to 8,092.8 um2)
but not the die.
