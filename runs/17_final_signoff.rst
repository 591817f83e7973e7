17: Whole sign-off on the final database
========================================

``make backend THREADS=8`` rebuilt every stage from an export of commit
aace737 (balanced group clocks in the RTL, the run 16 grid and die) in an
empty build folder, and the whole sign-off then ran on its final database,
``signoff run signoff/uaru_fec.toml -j 8 --record``, with the sign-off
configuration and pending lists of commit 38ec510. Between the two commits
only documents, a comment in the scan stitch stage and the testbench's
pending list changed.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        54 of 54 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS uaru_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run before it (run 14's database, first grid) failed in ``ir`` (VDD
4.23%, VSS 4.83% against 2.4%), ``structure`` (the group cells' enable
latches and the reserved bit ``ing_data[63]`` not yet listed), ``mutants``
(two pending rows for surviving mutants, under which nothing failed) and
``record`` (no ``runs/signoff.csv`` yet). The grid of run 16, the two
``[[allow]]`` entries with their reasons and the removal of the two rows
fixed these.

========================== ================ ==================
figure                     run 14 database  final
========================== ================ ==================
setup slack at SS          +54.0 ps         +64.2 ps
hold slack at FF           +7.3 ps          +6.2 ps
static IR                  4.83%            1.51%
power at the busy window   94.8 mW          94.7 mW
clock latency (max)        not read         310.8 ps
clock skew                 not read         30.0 ps
utilization                not read         49.5%
die                        234 x 156 um     236.142 x 157.410 um
========================== ================ ==================

The project's own checks on the same database all passed: clock insertion
343.9 ps from ``clk`` and 335.9 ps through the shift path with skews of 33.9
and 30.6 ps, the scan shift simulation through all 16 chains (612 to 617
flops) with capture, no unknown control output after reset, 4.8% SLVT, shift
IR 0.34% and 0.42%, and the floorplan and scan target check.

Not met: utilization is 49.5%, not the 52% of the outline target, because
the die is rounded up to take a fifth bump column, which the functional IR
needed, and the tree and repair took less than the 15% that the outline rule
allows for them. Hold at FF has 6.2 ps of margin.

Worst paths and margins
-----------------------

``scripts/run_excerpts.py`` printed the following from the run's output
folder and the back end's build folder (``python3 scripts/run_excerpts.py
build/signoff/uaru_fec build/backend``). It takes the worst path of each
report, checks it against the slack and the end points that the run's own
``report.json`` gives, and stops on a missing report or section and on any
line it cannot parse. Shown a setup report with one damaged delay, one with
a slack line removed and a route log without its congestion report, it
stopped on each.

.. code-block:: text

   sign-off uaru_fec: PASS, no check left out

   worst setup, func at SS: slack +64.2 ps, group clk
     start  ing_data[2] (input port clocked by clk)
     end    u_ingest.epoch_cap[7]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
     start at 0.7722 ns, data path 0.3818 ns through 12 cells, capture clock at 1.2702 ns
     6 hold buffers on the path, 0.1238 ns
                                     0.4500    0.7708 ^ input external delay
            1    0.6565    0.0134    0.0015    0.7722 ^ ing_data[2] (in)
            2    1.6812    0.0304    0.0530    0.9440 v _065109_/Y (OR5x1_ASAP7_75t_L)
           17   13.6488    0.0718    0.0638    1.0078 v _091950_/Y (OA33x2_ASAP7_75t_SL)
           18   10.5479    0.0529    0.0440    1.0517 ^ rebuffer1762/Y (INVx4_ASAP7_75t_L)
                           0.0093    0.0000    1.1540 ^ u_ingest.epoch_cap[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                    -0.0300    1.2402   clock uncertainty
                                     0.0000    1.2402   clock reconvergence pessimism
                                    -0.0220    1.2182   library setup time

   worst setup, shift at SS: slack +311.6 ps, group shift_clk2
     start  ing_data[2] (input port clocked by test_clk)
     end    u_ingest.epoch_cap[7]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by shift_clk2)
     start at 2.0204 ns, data path 0.3818 ns through 12 cells, capture clock at 2.7658 ns
     6 hold buffers on the path, 0.1238 ns
                                     0.4500    2.0189 ^ input external delay
            1    0.6565    0.0134    0.0015    2.0204 ^ ing_data[2] (in)
            2    1.6812    0.0304    0.0530    2.1922 v _065109_/Y (OR5x1_ASAP7_75t_L)
           17   13.6488    0.0718    0.0638    2.2559 v _091950_/Y (OA33x2_ASAP7_75t_SL)
           18   10.5479    0.0529    0.0440    2.2999 ^ rebuffer1762/Y (INVx4_ASAP7_75t_L)
                           0.0093    0.0000    2.4022 ^ u_ingest.epoch_cap[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                    -0.0300    2.7358   clock uncertainty
                                     0.0000    2.7358   clock reconvergence pessimism
                                    -0.0220    2.7138   library setup time

   worst setup, capture at SS: slack +64.2 ps, group clk
     start  ing_data[2] (input port clocked by clk)
     end    u_ingest.epoch_cap[7]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
     start at 0.7722 ns, data path 0.3818 ns through 12 cells, capture clock at 1.2702 ns
     6 hold buffers on the path, 0.1238 ns
                                     0.4500    0.7708 ^ input external delay
            1    0.6565    0.0134    0.0015    0.7722 ^ ing_data[2] (in)
            2    1.6812    0.0304    0.0530    0.9440 v _065109_/Y (OR5x1_ASAP7_75t_L)
           17   13.6488    0.0718    0.0638    1.0078 v _091950_/Y (OA33x2_ASAP7_75t_SL)
           18   10.5479    0.0529    0.0440    1.0517 ^ rebuffer1762/Y (INVx4_ASAP7_75t_L)
                           0.0093    0.0000    1.1540 ^ u_ingest.epoch_cap[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                    -0.0300    1.2402   clock uncertainty
                                     0.0000    1.2402   clock reconvergence pessimism
                                    -0.0220    1.2182   library setup time

   worst hold at FF, in func, shift, capture: slack +6.2 ps, group clk
     start  g_locator[1].u_locator.stage6_ratio_term[12]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
     end    g_locator[1].u_locator.stage6_ratio_term[13]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
     start at 0.1699 ns, data path 0.0230 ns through 1 cell, capture clock at 0.1957 ns
                           0.0178    0.0008    0.1699 ^ g_locator[1].u_locator.stage6_ratio_term[12]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_SL)
            2    1.2376    0.0095    0.0229    0.1928 v g_locator[1].u_locator.stage6_ratio_term[12]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
                           0.0095    0.0001    0.1929 v g_locator[1].u_locator.stage6_ratio_term[13]$_DFFE_PP_/SI (SDFHx3_ASAP7_75t_L)
                                     0.0080    0.2037   clock uncertainty
                                    -0.0255    0.1782   clock reconvergence pessimism
                                     0.0085    0.1867   library hold time

   global route (route stage)
     [INFO GRT-9038] Overflow of the first routes: 11808 tracks on 6873 gcell edges, 1025 edges short of tracks.
     [INFO GRT-9038] Overflow: 20 tracks on 20 gcell edges, 0 edges short of tracks.
     [INFO GRT-9010] 20 gcell edges exceed the adjusted capacity by 20 tracks; all have free tracks.
     Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
     ---------------------------------------------------------------------------------------
     M1                   0             0            0.00%             0 /  0 /  0
     M2              697336        101728           14.59%             1 /  0 /  5
     M3              900149        218831           24.31%             0 /  0 /  0
     M4              664238        191648           28.85%             1 /  0 /  8
     M5              713583         70033            9.81%             0 /  0 /  0
     M6              543985        135452           24.90%             1 /  0 /  7
     M7              591726         92381           15.61%             0 /  0 /  0
     ---------------------------------------------------------------------------------------
     Total          4111017        810073           19.70%             3 /  0 / 20
     [INFO GRT-9011] Tightest area (92.3, 91.2) (94.6, 93.5) um: 102% of what detailed routing can fill; 0.0% of the die is above 100%.
     after the repair on the routed estimates:
     [INFO GRT-9010] 12 gcell edges exceed the adjusted capacity by 12 tracks; all have free tracks.

   closest to the limits
     slack/hold/func,shift,capture/FF: 0.006172 ns (at least 0), g_locator[1].u_locator.stage6_ratio_term[12]$_DFFE_PP_/QN to g_locator[1].u_locator.stage6_ratio_term[13]$_DFFE_PP_/SI
     slack/output_hold/func,capture/FF: 0.063358 ns (at least 0), g_locator[1].u_locator.syndrome[2][9]$_DFFE_PP_/QN to scan_out[6]
     slack/setup/func,capture/SS: 0.06416 ns (at least 0), ing_data[2] to u_ingest.epoch_cap[7]$_DFFE_PP_/D
     slack/output_setup/func,capture/SS: 0.19728 ns (at least 0), u_reset_sync.q$_DFF_P_/QN to ing_ready
     goals/bench_block_cycles: 2371 (at most 2560), 93% of the limit
     ir/drop/VSS: 1.5089 % (at most 2.4), 10.6 mV at g_bank[9].u_bank.u_sram.u_macro (133.91, 135.528), 63% of the limit
     ir/drop/VDD: 1.2251 % (at most 2.4), 8.58 mV at g_bank[10].u_bank.u_sram.u_macro (172.79, 135.144), 51% of the limit
     clocks/slew/shift/TT: 28.24 ps (at most 60), g_locator[0].u_locator.stage7_flip_position[28]$_DFFE_PP_/CLK; 0 of 9845 pins over, 47% of the limit
     placement/taps: 12.42 um (at most 30), from FILLER_160_222 at (13.068, 44.28) to a tap; 0 cells are too far, 41% of the limit
     global route: the tightest gcell area is at 102% of what detailed routing can fill

The worst setup path in func and capture mode runs from the input
``ing_data[2]``, whose budget lets it arrive 0.45 ns into the cycle, into
``u_ingest.epoch_cap[7]``. Six of its twelve cells are hold buffers, three
behind the pin and three before the flop, and they take 124 ps of the path's
382 ps. They are there because the same input may arrive at once (a minimum
input delay of 0). In shift mode the same path has 311.6 ps. The worst hold
path at FF is a scan connection in locator 1, from the QN of
``stage6_ratio_term[12]`` straight into the SI of ``stage6_ratio_term[13]``,
with 6.2 ps in every mode. Global routing ended with no edge over its real
capacity and 20 edges over the derated one, and the incremental route after
the repair on the routed estimates left 12.

The next step would be limited first by hold at FF, where any added skew
between neighbouring flops of a chain takes from the 6.2 ps, and then by
the ingest inputs, whose setup margin is held down by their hold buffers.
The functional figures leave less room than the physical ones: the
workload's block takes 2,371 cycles against its limit of 2,560, and the
static IR drop is at 63% of its limit.
