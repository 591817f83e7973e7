26: Spare cells in the base layers
==================================

This run adds 59 clusters of spare cells to the release 1.1 layout and closes
it again at 909 ps. The RTL, constraints, outline and floorplan are those of
release 1.1. The plan is the floorplan chapter's section "Spare cells", and
its review is design review S42 to S51.

How it was run
--------------

Each attempt was a new build folder under ``/var/cache/uaru``, with the
synthesized netlist and the first three stages copied from run 24's folder
(their stage keys are unchanged), then ``make place backend THREADS=8``. The
flow's own figures were read after each, and the 1.1 GHz sign-off was run on
the two that looked closed. The last attempt, at commit dcebbb1 with database
key ``66df74a356af``, passed the whole 1.1 GHz sign-off with
``--record``, then the 1.0 GHz one, and every own check.

Attempts
--------

========================================== ========= ======== ========= ========= =============
attempt                                    setup ps  hold ps  clk ps    util      sign-off
========================================== ========= ======== ========= ========= =============
a, spares as planned                       +23.0     +12.1    316.6     not read  not run
a2, middle cluster off the group cells     +16.1     +10.0    328.3     53.0%     see below
h, delay cells free in the back end        +28.6     +12.3    327.0     52.3%     see below
k, delay cells for hold repair only        +28.4     +11.8    323.9     52.3%     PASS
release 1.1 (run 24)                       +26.7     +12.0    311.2     52.9%     PASS
========================================== ========= ======== ========= ========= =============

Setup and hold are the flow's own after the ECO round (SS and FF), clk is
the insertion from ``clk`` by ``make clock-check`` and util the final
utilization of the design's own cells.

Attempt a2 moved the middle cluster 6 um south, off the rows where the clock
tree stage puts the group cells (S47). Its 1.1 GHz sign-off failed in two
ways. Every check that reads the netlist stopped, because each tie cell and
its net had one name (``spare_c00_tie0_0``), which the netlist reader refuses,
and the same 149 nets had no parasitics. Setup at SS was +6.8 ps on
``ing_data[8]`` into ``u_ingest.epoch_cap[15]``, the class that the release
notes watch. The path carried four hold buffers at the port, and the
capturing flop's clock came 42 ps before the ports' mean arrival. The final
utilization of the design's own cells was 53.0%, over its band. Against run
24 the hold cells had grown by 14 um2 and the clock tree by 14 um2, the
spare flops' share, while 6,632 hold cells already took 551 um2.

Attempt h named the tie nets apart (``spare_c00_low_0``) and let the back end
use the LVT delay cells HB1xp67 to HB4xp67, which the kit's default list bars.
Hold cells fell to about 370 um2 and utilization to 52.3%, and the flow's
setup rose to +28.6 ps, but sign-off failed ``electrical``: the resizer had
also turned 595 repair buffers and 89 port buffers into delay cells to save
area, and their slew reached 746 ps against 320. Attempt k frees the delay
cells only inside each hold repair (``repair_hold`` in
``flow/backend_setup.tcl``). 14 input and 5 output port buffers still became
delay cells during hold repair, with a slew of at most 105 ps at SS in the
flow's timing, and sign-off passed ``electrical``.

Results
-------

Sign-off at 1.1 GHz on attempt k, ``signoff run signoff/uaru_fec_1g1.toml -j
8 --record`` (29.3 min): SIGNOFF PASS, 30 checks passed, ``frozen``,
``antenna``, ``levels`` and ``record`` not applicable. The worst paths::

    setup +30.1 ps  ing_data[9] -> u_ingest.epoch_cap[14]       (func, SS)
    hold  +11.8 ps  g_locator[0] stage3_cube[4] QN -> stage3_cube[7] SI  (FF, every mode)

================================== ============== ==============
figure                             run 24         run 26
================================== ============== ==============
setup at SS, 1.1 GHz               +29.4 ps       +30.1 ps
hold at FF, every mode             +12.0 ps       +11.8 ps
power, 1.1 GHz workload            103.7 mW       104.0 mW
leakage at TT                      1.685 mW       1.725 mW
functional IR, VDD / VSS           1.31 / 1.61%   1.30 / 1.59%
clock insertion, clk / shift       311.2 / 331.3  323.9 / 346.5 ps
skew, clk / shift                  32.9 / 29.2    41.0 / 31.2 ps
utilization, design's own cells    52.9%          52.3%
utilization with the spares        --             52.7%
placed cells                       68,399         68,737
chains                             642 to 654     647 to 656
================================== ============== ==============

Spare cells: 59 clusters, 1,046 cells, 114.8 um2, 1.18% of the final
standard-cell area. The farthest design cell is 15.2 um from a cluster.
The spare flops number 16, 17, 17 and 9 in groups 0 to 3, and the
chains are 647 to 656 flops long, 1.4% apart. ``handoff/spare_cells.rpt``
has every cluster.

The ingest port class stays the worst setup class at 1.1 GHz, now +30.1 ps
against +29.4 ps. Clock insertion from ``clk`` rose by 12.7 ps and skew by
8.1 ps, with the latest sinks still macros in the north row. Both stay well
inside their limits of 350 and 80 ps.

What was not run
----------------

The attempts a, a2 and h were not taken further, and no attempt with the
delay cells barred and the tie nets renamed was built, so the share of each
change in the final figures is not separated.
