Scan chains and netlist checks
==============================

Every functional flop of Uaru-FEC is an ASAP7 scan flop (SDFH) in one of 16
chains. The scan stage of the flow swaps the flops after the floorplan and
stitches the chains by location after the first global placement. Chain k
sits in shift group k/4, and all of its flops hang below the group cell of
that group, so each chain shifts on exactly one of the four staggered shift
clocks. SDFH has only a QN output and the next flop takes QN on its SI pin,
so every stage inverts and a chain of odd length returns its input inverted.

The clock-control flops (the shift ring, its test reset synchronizer and the
capture controller, listed in the clocking document "Clocking, test modes and
resets", section "Clock-control flops") stay plain flops outside the chains.

Chains as built
---------------

The flow writes the chains and groups to ``scan_chains.json`` in its build
folder, next to the placed netlist.

====== ============= ======== ====== ===========================
group  shift clock   rise     chains flops a chain (run 22)
====== ============= ======== ====== ===========================
0      shift_clk0    0 ns     0-3    652, 652, 652, 652
1      shift_clk1    1.25 ns  4-7    643, 643, 643, 642
2      shift_clk2    2.50 ns  8-11   644, 644, 644, 644
3      shift_clk3    3.75 ns  12-15  654, 653, 654, 653
====== ============= ======== ====== ===========================

The lengths are those of run 22's placed netlist ``build/flow/6_place.v``,
whose stage key ``6_place.key`` starts with ``d90b62246433``, 10,369 scan
flops in all.

======================== =====================================================
field                    meaning
======================== =====================================================
``groups[].group``       shift group 0 to 3
``groups[].clock``       name of its shift clock in the shift-mode constraints
``groups[].rise_ns``     rising edge within the 5 ns shift period
``groups[].chains``      the four chains of the group
``chains[].chain``       chain number, 0 to 15
``chains[].group``       its group, chain / 4
``chains[].scan_in``     input port
``chains[].scan_out``    output port
``chains[].length``      number of flops
``chains[].inverting``   every stage inverts (SDFH has only QN)
``chains[].flops``       flop instances from ``scan_in`` to ``scan_out``
======================== =====================================================

The flop names are written as the netlist writes them, without the
database's escapes.

Chain and group definitions
---------------------------

For the tester, ``make handoff`` writes the chains and the shift groups of the
final netlist as plain text, ``uaru_fec_chains.txt`` and
``uaru_fec_groups.txt`` in ``build/handoff``. The chains are traced through
the ECO round's netlist with the same tracer as ``make scan-shift`` and held to
``scan_chains.json``, so a chain that the ECO round changed stops the views.
The groups are held to the shift clocks of the hand-off constraints. Each line
is a keyword and then words separated by spaces, and lines that start with
``#`` are comments.

The chain file has one block per chain:

.. code-block:: text

   chain 0 scan_in scan_in[0] scan_out scan_out[0] length 613 group 0 clock shift_clk0 out_invert 1
   flop 0 0 u_reset_sync.meta$_DFF_P_
   flop 1 1 u_reset_sync.q$_DFF_P_
   flop 2 0 g_bank[0].u_bank.sram_wdata[20]$_DFF_P_
   ...
   end

============================ ==========================================================
field                        meaning
============================ ==========================================================
``chain``                    chain number, 0 to 15
``scan_in``, ``scan_out``    its ports
``length``                   number of flops
``group``, ``clock``         its shift group and that group's shift clock
``out_invert``               1 where ``scan_out`` shows the complement of the state of
                             the last flop
``flop`` position            0 for the flop next to ``scan_in``
``flop`` invert              1 where the flop holds the complement of the bit that
                             entered at ``scan_in``
``flop`` instance            the name as the netlist writes it, without escapes
============================ ==========================================================

A bit applied at ``scan_in`` before the first of N pulses of the chain's group
is in the flop at position N-1 after the last of them. Every SDFH passes its
state on inverted, so with no inverter between the flops the invert column
alternates and ``out_invert`` is 1.

The group file gives the clocking of the shift and the capture:

.. code-block:: text

   test_clock test_clk period 1.250 high 0.625
   shift_period 5.000 pulses 4
   scan_phase high_before_pulse 0
   test_reset test_rst_n low_min_test_clk_periods 8 low_min_clk_periods 8 first_pulse_test_clk_rise 4
   group 0 clock shift_clk0 pulse 0 rise 0.000 chains 0 1 2 3
   group 1 clock shift_clk1 pulse 1 rise 1.250 chains 4 5 6 7
   group 2 clock shift_clk2 pulse 2 rise 2.500 chains 8 9 10 11
   group 3 clock shift_clk3 pulse 3 rise 3.750 chains 12 13 14 15
   capture clock clk pulses 2 first_clk_rise_after_scan_en_fall 4 scan_en_low_min_clk_periods 8 test_clk low

Times are in ns. The ``test_clk`` rises are counted 0 to 3 in each shift
period, from the rise that group 0 passes, and ``pulse`` is the rise that a
group passes. ``scan_phase`` is high in the ``test_clk`` period that ends with
pulse 0. After ``test_rst_n`` rises, the fourth ``test_clk`` rise is group 0's
first pulse. In capture, with ``test_clk`` low, the group cells pass the
fourth and fifth ``clk`` rises after ``scan_en`` falls, and ``scan_en`` stays
low for at least 8 ``clk`` periods. Both files name the run, commit and
database key that they come from in their first line.

``make handoff-test`` gives the chain views two bad chain files, one with
two flops of chain 5 swapped and one with group 1 at the rise of group 2, and
passes only if the views stop with that chain or group named. On run 17's
database both stopped, and the views listed 16 chains of 612 to 617 flops,
9,824 scan flops in all.

Shift protocol
--------------

The shift check applies the tester protocol of the clocking document as it
stands. It raises ``test_mode`` and ``scan_en`` with ``test_clk`` low, holds
``test_rst_n`` low for 12 periods of ``test_clk`` with both clocks running,
and then runs ``test_clk`` at 800 MHz. ``clk`` runs at 1 GHz throughout. The
divider of the design makes the four shift clocks, and the testbench only
watches the outputs of the four group cells to learn which group has just
pulsed. After each ``test_clk`` period it samples the outputs of that group's
chains and changes their inputs at the falling edge, 0.625 ns after the
group's rising edge, so every scan input is timed against its own shift
clock.

Each chain gets its own stream of bits:

* a flush of ``0011`` repeated, as long as the longest chain plus 52,
* a 16-bit identity word that differs between chains,
* a single one between two runs of zeros, each as long as the longest chain
  plus 16 (the walking one),
* a random fill as long as the longest chain, which is what capture starts
  from.

For the capture, ``test_clk`` stops low after a pulse of group 3, ``scan_en``
falls, stays low for 12 ``clk`` periods and rises again, all with
``test_clk`` low. The testbench then reads every flop's QN, shifts the
captured state out behind a second random stream and samples the outputs as
before.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - target
     - checks
     - fails on
   * - ``make scan-shift``
     - The trace of every chain from its ``scan_in`` port through the netlist,
       buffers and inverters included, and the group of each flop from its
       clock pin.
     - A chain of another length or order than the chain file, a break, a
       chain that ends at another ``scan_out``, a scan flop in no chain or in
       two, a clock-control flop in a chain, a flop on another group's clock.
   * -
     - Load: every output after the chain's length equals the bit that went
       in, inverted once per stage.
     - A wrong or unknown bit. The walking one gives the measured length.
   * -
     - Stagger: exactly one group pulses in each ``test_clk`` period, in the
       order 0 to 3, and ``scan_phase`` is high in the period before group 0.
     - A pulse out of order, two groups on one edge, an unknown group clock,
       ``scan_phase`` out of step.
   * -
     - Capture: two ``clk`` pulses at every group cell.
     - A group with another count.
   * -
     - Unload: the first bits equal the captured QN of each flop in chain
       order, and the unload stream follows them.
     - An unknown bit at any output, a bit that is not the flop's captured
       state, a wrong bit behind it.
   * - ``make x-check``
     - Four runs from an all-unknown start: the RTL and the synthesized
       netlist, each with ``test_clk`` parked low and parked high, in func
       mode.
     - Any cycle with an unknown control output, a BIST run that never ends,
       a flush that retires nothing.
   * - ``make vt-mix``
     - SLVT cells over all cells, with taps, fill, decap and macros left out.
     - A share above 35%, a cell of no known flavour, a statement that the
       netlist reader does not understand.

In the unknown-state runs both resets are held for 8 ``clk`` periods, the
minimum length of ``rst_n``. From the third ``clk`` rise after ``rst_n``
falls, where the synchronized reset reaches the registers, every ``clk``
cycle is checked: ``ing_ready``, ``ret_valid``, ``bist_done``,
``bist_fail``, ``scan_phase``, and ``ret_data`` while ``ret_valid`` is high.
After the reset the run writes the epoch cap, runs BIST, sends one boundary
of zero syndromes and flushes it, which retires its end record.

Because ``test_clk`` is parked, the test reset reaches only the capture
controller, and the shift ring keeps its unknown start. Func mode forces
every ``test_clk`` enable low, so ``scan_phase`` and the functional outputs
must stay known in spite of the ring, and the runs check that.

The netlist runs use the kit's cell models, written from the Liberty
functions into ``build/scan/cells`` at run time, with the project's models of
the clock gate and the macro from ``tb/models``. They run without delays, in
four states, at three threads.

``make scan-checks-test`` makes each bad input by a script from the good
netlist and expects its check to fail:

============== ==================================================== ==========================
bad input      made by                                              check
============== ==================================================== ==========================
chain-break    the middle flop of chain 5 takes 0 on SI             scan-shift must name chain 5
chain-cross    the middle flops of chains 5 and 6 swap their SI     scan-shift must name chain 5
chain-group    the middle flop of chain 5 moved to group 2's clock  scan-shift must name chain 5
reset-cut      a reset input in front of the ``bist_done`` register x-check must see unknowns
               left open
vt-flip        LVT cells turned SLVT up to 40% of the cells         vt-mix must fail
garbage        a statement that no netlist holds                    vt-mix must fail
============== ==================================================== ==========================

Results
-------

Run 22 ran these checks in its ``make signoff`` on the final routed netlist
of the back end (``11_eco.v``), built from the RTL of commit 906c20b, and its
chain file. The unknown-value runs read the RTL and the synthesized netlist
of the same build.

========================= ================================================
command                   result
========================= ================================================
``make scan-shift``       PASS on all 16 chains, 642 to 654 flops
                          (``FIGURE scan_shift_misses 0``,
                          ``FIGURE scan_unknown_bits 0``), shift, capture
                          with two ``clk`` pulses, and shift again
``make x-check``          PASS, no control output unknown after reset, with
                          ``test_clk`` parked low and parked high
``make vt-mix``           PASS, ``FIGURE slvt_share_pct 4.3``
========================= ================================================

An earlier placement failed the shift check on chain 0, because the scan
stage had moved the second stage of ``u_reset_sync`` to another group cell
than its first stage. In shift the two stages then took the same pulse
sequence 3.75 ns apart and acted as one flop. The scan stage now keeps both
stages of a synchronizer on one group cell, and the RTL clocks its units from
balanced groups, so nothing moves.

Other netlists
--------------

Each target takes its inputs from the flow's build folder unless told
otherwise, so the same check runs on the routed netlist:

=================== ======================================== ===================================
variable            default                                  used by
=================== ======================================== ===================================
``SCAN_NETLIST``    ``build/flow/6_place.v``                 scan-shift, and vt-mix by default
``SCAN_CHAINS``     ``build/flow/scan_chains.json``          scan-shift
``X_NETLIST``       ``build/flow/synth/uaru_fec.v``          x-check
``VT_NETLIST``      ``SCAN_NETLIST``                         vt-mix
=================== ======================================== ===================================

For example, ``make scan-shift SCAN_NETLIST=build/flow/final.v`` shifts
through the chains of a routed netlist named so. A missing input fails the
target.

Shift activity
--------------

The static IR drop in shift is computed from the toggle activity of this
simulation. ``make scan-shift SCAN_ACTIVITY=FILE`` writes a VCD of the whole
design over 40 pulses of each group (200 ns), starting 4 pulses after the
longest chain has filled with ``0011``. Every scan flop then toggles on every
second pulse of its group, which is the usual 50% shift activity. On a copy
of the placed netlist with the second reset stage moved back to group 0, the
file held 200 ns of activity in 98 MB, and the run took 66 s of simulation.

Not covered
-----------

The shift simulation has no delays, so it shows neither hold nor setup in
shift; the shift-mode timing of sign-off covers those. The captured state is
compared with what the flops hold after capture, not with an independent
model of the logic. The unknown-state runs cover func mode only.
