Clocking, test modes and resets
===============================

Every functional register, clock gate and macro of Uaru-FEC hangs below one
of four group clocks. Each group clock comes out of its own group cell,
``uaru_clock_mux``, which passes either ``clk`` or ``test_clk``. In func mode
all four group clocks are ``clk``. In shift mode group g sees one ``test_clk``
pulse in four, 1.25 ns after group g-1, so the scan chains never shift all at
once. In capture mode every group sees two ``clk`` pulses, launch and capture.

Clocks
------

================== ============================ ============================================
clock              source                       waveform
================== ============================ ============================================
``clk``            port, southwest corner       1.0 ns
``test_clk``       port, south edge next to it  1.25 ns, used only in test mode
``shift_clk<g>``   ``test_clk`` through group g 5.0 ns, rising at 1.25 g ns, high 0.625 ns
================== ============================ ============================================

In ``test_clk`` edge numbers (1 for the first rise), ``shift_clk<g>`` has the
edges 2g+1, 2g+2 and 2g+9. The two port clocks are asynchronous to each other
and no data crosses between them.

======== ============= =========== ==============================================
mode     ``test_mode`` ``scan_en`` group clocks
======== ============= =========== ==============================================
func     0             0           ``clk``, whatever ``test_clk`` does
shift    1             1           ``shift_clk<g>``, ``clk`` gated off
capture  1             0           two ``clk`` pulses after ``scan_en`` falls
======== ============= =========== ==============================================

Insertion budget
----------------

The limits are 350 ps of insertion at SS from ``clk`` and 420 ps through the
shift divider from ``test_clk``, with at most 80 ps of skew. The plan gives the
trunk from the southwest corner to the group cells 100 ps, the group cell
40 ps and the tree below it 190 ps (Floorplan, section Clock plan). On the die
of the frozen RTL (232.092 x 154.710 um) the trunk runs 116 + 77 = 193 um of
Manhattan wire to the centre, 3 um less than on run 17's die, so the trunk's
share hardly moves and the margin has to come from the tree.

================================= ========== ========== ==================
figure (SS, ECO database)         run 17     run 22     limit
================================= ========== ========== ==================
insertion from ``clk``            343.9 ps   336.0 ps   350 ps
insertion through the divider     335.9 ps   338.3 ps   420 ps
skew, ``clk``                     33.9 ps    34.1 ps    80 ps
skew, shift clocks                30.6 ps    32.4 ps    80 ps
================================= ========== ========== ==================

The latest sinks are mostly SRAM clock pins in the north and south rows
(``g_bank[10]`` from ``clk`` in run 22, and in three of the four shift
clocks), so the 14 ps left from ``clk`` belong to the macro branches. ``make clock-check`` gives these figures.

Group clock cell
----------------

The group cell is built from instantiated SLVT cells, because the clock
insertion budget at SS has no room for slower ones and because every
simulator must see the latches exactly as the netlist has them.

=================== ======================= ================================================
instance            cell                    job
=================== ======================= ================================================
u_clk_latch         DLLx1_ASAP7_75t_SL      holds ``clk_enable`` while ``clk`` is high
u_test_latch_clk    AND2x2_ASAP7_75t_SL     ``test_clk`` AND ``test_mode``, the test latch clock
u_test_latch        DLLx1_ASAP7_75t_SL      holds ``test_enable`` while that clock is high
u_clock_or          AO22x1_ASAP7_75t_SL     ``clk`` AND latched enable OR ``test_clk`` AND latched enable
=================== ======================= ================================================

Both latches are open while their clock is low, so an enable can only change
between pulses and the output never carries a runt pulse. The test latch is
clocked through the AND gate so that in func mode it stays open and loads
the low ``test_enable``, even if ``test_clk`` is parked high from power-up.
Clocked by ``test_clk`` alone it would hold an unknown value and could pass
``test_clk`` into a functional clock.

Note that the test latch closes one AND delay after ``test_clk`` rises, while
the ring bit that feeds it changes one clock-to-output delay after the same
edge. That hold check must be met on the enable path by the repair step. It
is an ordinary timed path and needs no exception.

Group clocks of the units
-------------------------

Each unit runs on one group clock. In the crossbar the skid and return
registers of unit u form its lane and run on ``lane_clk[u]``, and the rest
of the crossbar runs on its ``clk``. In the spill queue the register of
unit u runs on the group clock of unit u, and the head register and the
round-robin turns on ``clk``. The top gives each unit and lane the group
below, so that at LOCATORS = 4 the four shift groups hold the same number of
scan flops within 2% and the scan stage moves no clock pin. The equivalence
check of the placed netlist then relates every register to its RTL partner.

The counts are the registers of ``make synth`` at LOCATORS = 4 on the RTL of
commit 9d23b35, counted per instance in the flat netlist. Every one of them
becomes a scan flop.

=============================== ===== ===========
unit                            group scan flops
=============================== ===== ===========
``u_reset_sync``                0     2
``u_sweep``                     0     352
``u_mbist``                     0     61
``u_crossbar`` outside lanes    0     74
``u_retire``                    1     336
``u_carry``                     2     355
``u_ingest``                    2     126
``u_spill`` head and turns      2     31
``g_locator[u]``                u     929 each
``u_spill`` register of unit u  u     46 each
``g_bank[b]``                   b/3   363 each
crossbar lanes 1 and 3          1, 3  163 each
crossbar lanes 0 and 2          3     163 each
=============================== ===== ===========

This gives 2,553, 2,563, 2,576 and 2,553 scan flops in groups 0 to 3, which
lie 23 flops (0.9%) apart. No assignment of whole units, with the crossbar
as one, comes within 2%, which is why the crossbar has a clock per lane.
The lanes of units 0 and 2 sit on group 3 only to fill it, and the spill
head sits on group 2 for the same reason. With the head on group 1, next to
the retire port, group 1 would hold 2,594 and the groups would lie 1.9%
apart. In func and capture mode every group clock is ``clk``, so the choice
changes only the shift stagger and the clock tree. At LOCATORS = 6 locators 4
and 5, their lanes and their spill registers take groups 0 and 1, and the
groups are no longer balanced.

Shift ring and stagger
----------------------

``uaru_shift_clock_divider`` holds a one-hot ring of four flops on
``test_clk``. The ring moves one place per ``test_clk`` period, and the
enable of group g is ring bit g AND ``test_mode`` AND ``scan_en``. A group
clock pulses on a ``test_clk`` rise only if its ring bit was high in the low
phase before that rise. The ring runs whenever ``test_clk`` runs, also in
func mode, where its enables are forced low.

``scan_phase`` is the enable of group 0. It is high in the ``test_clk``
period that ends with the pulse of group 0, so the tester can find the
phase of the divider at the pins.

Test reset clears the ring to all zeros, which stops every shift pulse. Once
the reset ends the ring loads a one into bit 0, so group 0 always pulses
first. With ``scan_en`` high, the first pulse of group 0 comes on the fourth
``test_clk`` rise after ``test_rst_n`` goes high. An all-zero ring also
restarts by itself, so the ring can never lose its one-hot bit for good.

Capture burst
-------------

``uaru_capture_clock`` runs on ``clk``. In func mode ``clk_enable`` is
high. In test mode it is low except for exactly two ``clk`` cycles after the
synchronized ``scan_en`` has fallen. The group cells then pass the fourth and
fifth ``clk`` rises after ``scan_en`` falls, as the launch and capture pulses.
``test_clk`` passes nothing while ``scan_en`` is low.

Tester protocol
---------------

1. Set ``test_mode`` high with ``test_clk`` low and keep it static for the
   whole test.
2. Hold ``test_rst_n`` low for at least 8 periods of both ``test_clk`` and
   ``clk``, with both clocks running and ``scan_en`` high.
3. Shift: with ``test_clk`` low, raise ``scan_en``, then run ``test_clk`` at
   up to 800 MHz. A chain of N flops needs 4N ``test_clk`` periods. Scan
   inputs are timed against the shift clock of the chain's group.
4. Stop ``test_clk`` low after its last shift pulse.
5. Capture: with ``test_clk`` low and ``clk`` running, lower ``scan_en``.
   Keep it low for at least 8 ``clk`` periods, so that both pulses land
   before the scan flops switch back to their scan inputs.
6. Raise ``scan_en`` with ``test_clk`` still low and go back to step 3.

``test_clk`` must be low at every edge of ``scan_en`` and ``test_mode``.
``test_mode`` gates both the clock and the data of the test latch, so a
change while ``test_clk`` is high would race. ``clk`` may run freely through
all steps.

Resets
------

Both resets are asynchronous at the pins and pass a two-flop synchronizer
(``uaru_sync``) in their own domain, so each takes effect on the third rise
of its clock after the pin falls.

============== =================================== ==============================================
reset          synchronized by                     clears
============== =================================== ==============================================
``rst_n``      u_reset_sync on group clock 0       every functional register, BIST status low
``test_rst_n`` u_shift_clock_divider.u_reset_sync  the shift ring (group 0 next)
               on ``test_clk``
``test_rst_n`` u_capture_clock.u_reset_sync        the capture controller (no burst pending)
               on ``clk``
============== =================================== ==============================================

``test_rst_n`` is needed only in test mode. In func mode the ring and the
capture controller may hold any value, because ``test_mode`` low forces
every ``test_clk`` enable low and ``clk_enable`` high. A test reset that
meets a capture burst cuts it, and a fall of ``scan_en`` during test reset
starts no burst.

Clock-control flops
-------------------

These flops control the clocks and are not scanned. Every other flop is a
functional flop in one of the 16 chains.

======================================================== ===== ===========
instance                                                 flops clock
======================================================== ===== ===========
u_shift_clock_divider.u_reset_sync (meta, q)             2     test_clk
u_shift_clock_divider.ring[3:0]                          4     test_clk
u_capture_clock.u_reset_sync (meta, q)                   2     clk
u_capture_clock.u_scan_en_sync (meta, q)                 2     clk
u_capture_clock.scan_en_previous                         1     clk
u_capture_clock.pulses_left[1:0]                         2     clk
======================================================== ===== ===========

Clock gates and macros
----------------------

Clock gates are ``uaru_clock_gate``, a wrapper around ICGx1_ASAP7_75t_SL
with ``scan_en`` on its test pin, so every gated register shifts. The bank
macros sit behind ``uaru_sram_256x64``, which holds the macro's ``ce`` low in
test mode and returns the registered write data as read data. Capture then
sees a known value instead of the unscanned macro output.

Unit tests
----------

``make clocks-test`` runs the tests below, four-state and in Verilator, and
prints the count of passing runs. The clock runs drive the units wired as the
top wires them.

============ ================================================================
run          checks
============ ================================================================
stagger      group order 0 to 3, 1.25 ns steps, 0.625 ns pulses, scan_phase,
             no ``test_clk`` pulse with ``scan_en`` low
capture      exactly two ``clk`` pulses per group for four positions of the
             ``scan_en`` fall within the ``clk`` period, and no pulse while
             ``scan_en`` changes with ``test_clk`` low
test_reset   ``test_rst_n`` at 8 periods in each cycle of the ring and in each
             cycle of the capture burst
func_low     every group clock equals ``clk`` with ``test_clk`` stopped low
func_high    the same with ``test_clk`` high from power-up and no test reset
func_async   the same with ``test_clk`` running
sram         the macro wrapper in func mode and in test mode
============ ================================================================

Each run was seen to fail on a copy of the RTL with one deliberate fault
in it, such as the ring turning the wrong way, the test latch clocked by
``test_clk`` alone, a burst of three pulses or a missing latch.
