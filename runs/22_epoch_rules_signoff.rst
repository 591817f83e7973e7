22: Epoch rules, to a signed-off database
=========================================

Run 20 left one open item, the block period at the threshold workload
(2,910 cycles against 2,560). Run 21 traced it to the sweep control and
found a candidate set of epoch rules. This run lifts the RTL freeze for the
sweep control alone, puts the rules in with the fixes that two reviews and
the testbench asked for, and takes the design through ``make signoff`` from
an empty build folder in the project's checkout, so that the lock check is
judged.

Cause and fixes
---------------

In the frozen RTL the carry-in target owed two sweeps after its carry-in,
and the second closed the epoch as a phase of that boundary alone. The next
epoch then swept the same boundary first, with no sweep of a neighbour in
between. The rules in the window chapter (Window store and control, section
Epoch rules) let the target owe one sweep and open the next epoch with the
other, start each epoch with the source's parity, sweep the target's parity
first after a carry-in, and count a slot unchanged since its last sweep
without reading it.

The first version (8c6cd9e) gave 2,514 cycles. A second review of it, from
the requirements and the changed chapters only, found that the epoch's first
phase, held until the carry-in started, stopped every sweep during a paused
payload, and that a phase running at a cap admission was counted twice. In
6833987 the hold went, the carry-in follows a sweep of its source instead,
and such a phase belongs to the old epoch. That gave 2,349 cycles, but the
testbench's new flush run at the threshold rate (``threshold_flush``) then
left blocks 0107 to 010B with errors. The source had spent both of its
sweeps before its carry-in, so nothing swept it after its target. In
906c20b the source owes one sweep after its carry-in, and every pair is
decoded j, carry-in, j+1, j. The design review lists all of it (S21 to S32).

The epoch rules added 116 flops to shift group 0, past the scan stage's 2%
balance, and the stage moved the memory BIST's clock pins to group 3. The
sign-off's RTL comparison cannot follow a moved clock pin (61 registers'
clocks differed in a trial run), so the BIST now sits on group 3 in the RTL
(6bef73d) and the stage moves nothing.

The outline stays fixed at 232.092 x 154.710 um. ``make outline`` now keeps
the rows and sites of the freeze and stops when the netlist would leave the
51 to 53% band; the netlist of this run predicts 52.3%.

Figures
-------

``make signoff THREADS=8`` on commit 99a28b6 in an empty folder
(``/var/cache`` on this machine) took 40 minutes. Its sign-off gave SIGNOFF
FAIL with 28 checks passing, the one failure being the open-items row of the
block period, which the sign-off judged as holding nothing to fail. With the
row removed, a second ``make signoff`` from another empty folder gave the
result that the README states. The database key is 787007591540 in both.

=============================== =============== ===============
figure                          run 20          run 22
=============================== =============== ===============
block period, workload case     2,910           2,506
worst / least                   3,059 / 2,751   2,725 / 2,287
seeds 22 and 24, mean           not run         2,485 / 2,560
cut sweeps at the workload      0               0
rejected decodes, workload      13,858          10,619
synthesized cells               57,525          58,158
placed cells                    65,796          66,450
utilization                     52.0%           52.3%
setup slack, SS                 +36.2 ps        +34.6 ps
hold slack, FF                  +7.4 ps         +6.4 ps
insertion from clk / shift      336.0 / 340.0   336.0 / 338.3
skew clk / shift                34.8 / 27.4     34.1 / 32.4
longest scan chain              644             654
SLVT share                      2.8%            4.3%
functional IR VDD / VSS         1.23 / 1.51%    1.24 / 1.51%
shift IR VDD / VSS              0.38 / 0.40%    0.41 / 0.40%
power at the workload           98.0 mW         98.3 mW
mutants, all / control          28/30, 18/20    28/30, 19/20
=============================== =============== ===============

The worst setup paths at SS are inside the locator units, from stage 3's
cube to stage 4's inverse (+34.6 ps) and from stage 1's determinant to
stage 2's inverse (+37.3 ps). Run 20's worst path ran through the sweep
control's half assignment; with the epoch rules no sweep-control path is
among the reported worst. The worst hold path at FF is inside locator 0
(stage 6, +6.4 ps), then a crossbar skid register (+7.1 ps).

Global routing ended with an overflow of 2 (one gcell edge each on M4 and
M6) and 21.5% of the routing resource used, and detailed routing with no
violation. The hand-off views are deterministic: the second build wrote the
same abstract, models and constraints as the committed ones.

What was not run or not met
---------------------------

* The aim of 2,432 cycles (5% in hand) is missed on the mean by 74 cycles,
  and the workload case of seed 24 runs at 2,560, the limit itself. The
  epoch has five phases, the last often of the source alone, which the pair
  order j, carry-in, j+1, j needs.
* The hand-off arc check failed in run 21 on ``ing_valid``'s setup arcs of
  candidate F's database. Static timing of that database under both the
  check's constraints and the model's gives 104.11 ps for the worst rise
  path (``u_ingest.malformed[0]``), so the 106.79 ps of the model comes from
  the model writer itself; its cause inside it was not found. On this run's
  database every arc of the four models lies within 1.5 ps.
* Hold at FF is 6.4 ps, just above the 6 ps that flat timing at the top
  takes from a block.
* The reference model's cycle model does not run phases during the ingest
  and the carry-in, so its epoch lengths are not the RTL's.
