20: Whole sign-off of the frozen RTL
====================================

``make signoff THREADS=8`` ran in an empty build folder on an export of
commit 49e7411, with the RTL frozen at 435cade (record spill and the two
carry-in changes of run 18) and the outline of run 19. It built every stage
from synthesis to the GDS, the hand-off views, then the whole sign-off with
``--record`` and the project's own checks. The back end's database key
(50e089bae00c) equals that of the export that made the committed hand-off
views, so ``rebuilt`` compared like with like. The later commits change
documents, pictures and the recorded figures only.

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed
   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN uaru_fec (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, levels, faults, record
   goals: bench_block_cycles fail 2910 (at most 2560)
   PASS clock-check  PASS scan-shift  PASS x-check  PASS vt-mix  PASS shift-ir  PASS floorplan  PASS utilization

``lock`` has nothing to compare in an export outside the project's folder;
CI runs it from the checkout. The one open item is the block period of run
18, which ``signoff/pending`` lists.

=============================== ============= =============
figure                          run 17        run 20
=============================== ============= =============
RTL                             f9efea2       435cade
die                             236.142 x     232.092 x
                                157.410 um    154.710 um
utilization, final              49.5%         52.0%
synthesized cells               55,789        57,525
placed cells, no fill or taps   63,608        65,796
setup slack, SS                 +64.2 ps      +36.2 ps
hold slack, FF                  +6.2 ps       +7.4 ps
insertion from clk              343.9 ps      336.0 ps
insertion through the divider   335.9 ps      340.0 ps
skew, clk and shift             33.9, 30.6 ps 34.8, 27.4 ps
static IR, VDD and VSS          1.23%, 1.51%  1.23%, 1.51%
power at the busy window        94.7 mW       98.0 mW
shift IR, VDD and VSS           0.34%, 0.42%  0.38%, 0.40%
SLVT share                      4.8%          2.8%
scan chains                     612 to 617    638 to 644
block period, workload          2,371 (0.00239) 2,910 (0.004418)
mutants, all and control        30/30, 18/20  28/30, 18/20
=============================== ============= =============

Excerpts (``scripts/run_excerpts.py``):

.. code-block:: text

   worst setup, func at SS: slack +36.2 ps
     start  u_sweep.previous_left[12]$_DFFE_PP_
     end    u_sweep.g_unit[2].u_reader.request_valid$_DFFE_PP_
     start at 0.3164 ns, data path 0.9106 ns through 23 cells, capture clock at 1.2703 ns
   worst setup, shift at SS: slack +302.3 ps
     u_crossbar.g_return[0].word[0] (shift_clk3) -> g_locator[0].u_locator.stage1_numerator_cube[0] (shift_clk0)
   worst setup, capture at SS: +36.2 ps, the func path
   worst hold at FF, every mode: slack +7.4 ps
     g_locator[2].u_locator.out_spill_count[1] QN -> g_bank[8].u_bank.rmw_address[2][0] SI (scan path, no cell)
   global route: first routes 7980 tracks over on 5550 edges; final 13 edges over the adjusted capacity
     Total 3949571 848302 21.48%  3 / 1 / 13; tightest area (101.5, 106.0)-(103.7, 108.3) um at 100%
     9 edges after the repair on the routed estimates

The worst setup path is new. It runs from the sweep control's record of the
previous half through the half assignment, which now gives the carry-in
source's halves first, into a unit reader's request flag: 23 cells in
0.91 ns. It is 28 ps worse than run 17's worst path and the first thing to
look at if the sweep control changes again. Hold is still set by a direct
scan connection at the fast corner, and insertion from ``clk`` keeps 14 ps to
its limit. What limits the next step is the block period, not the layout.

Not run here: ``make model`` (the protocol models, outside CI) and the
reference model's report, whose figures come from their own runs; DRC ran on
77 of 384 windows, as sign-off draws them; the SRAM has no layout and only a
typical timing view, so IR and macro paths are estimates.
