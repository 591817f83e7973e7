Runs
====

Each row is one run of the flow that decided something. The records beside
this file give the cause and the fix. WNS and TNS are setup at SS in func
mode with ideal clocks, OCV derates and 30 ps of uncertainty, from the
placement timing report (``build/flow/reports/place_summary.rpt``); hold is
the worst hold slack of the same report. Overflow and DRC come from routing,
which these runs did not reach. Area is the cell and macro area of the
placed design; cells count every placed instance but taps.

=========================== =============== ======== ========= ========= ========== ===== ============ ========
run                         stage reached   WNS ps   TNS ps    hold ps   overflow   DRC   area um2     cells
=========================== =============== ======== ========= ========= ========== ===== ============ ========
01 first synthesis, L=6     synthesis       -644     -2.9e6    not run   not run    --    21,379       93,177
01 first synthesis, L=4     synthesis       -659     not read  not run   not run    --    19,081       75,835
02 first placement          detailed place  -7.7     -21.6     1.1       not run    --    22,526       not read
03 balanced scan groups     detailed place  +40.4    0         -1.1      not run    --    22,545       92,502
04 four locators            detailed place  +17.0    0         -1.7      not run    --    17,548       59,065
05 equivalence, undecided   placed netlist  --       --        --        --         --    --           --
06 macro pins off track     global route    +64.0    0         +7.9      0 (26)     --    17,938       not read
07 scan groups by unit      detailed place  +20.5    0         -1.5      not run    --    17,612       59,410
08 equivalence, group moves placed netlist  --       --        --        --         --    --           --
09 first route to GDS       ECO, GDS        +42.3    0         +6.6      0 (16)     0     18,026       64,556
10 port buffers             ECO, GDS        +20.1    0         +7.5      0 (14)     0     18,077       64,631
11 latest RTL               detailed place  +16.7    0         -3.9      not run    --    17,436       57,804
12 scan_phase, GDS rows     ECO, GDS        +33.0    0         +6.5      0 (28)     0     18,039       64,625
13 committed flow to GDS    ECO, GDS        +28.9    0         +6.7      0 (25)     0     17,837       62,464
14 unit group clocks        ECO, GDS        +43.2    0         +7.4      0 (6)      0     18,011       63,894
15 groups balanced in RTL   detailed place  +52.8    0         +0.7      not run    --    17,469       58,254
16 power grid, bump column  detailed place  >= 0     0         -1.3      not run    --    17,412       57,441
17 final sign-off           sign-off, GDS   +64.2    0         +6.2      0          0     17,787       63,608
18 spill block period       testbench       --       --        --        --         --    --           --
19 outline at 52%           sign-off, GDS   +65.6    0         +7.1      0 (13)     0     18,065       not read
20 frozen RTL sign-off      sign-off, GDS   +36.2    0         +7.4      0 (13)     0     18,067       65,796
21 block period probes      testbench       --       --        --        --         --    --           --
22 epoch rules sign-off     sign-off, GDS   +34.6    0         +6.4      0 (2)      0     18,172       66,450
23 release 1.0              release run     +34.6    0         +6.4      0 (2)      0     18,172       66,450
24 1.1 GHz grade at 909 ps  sign-off, GDS   +26.7    0         +12.0     0 (28)     0     18,551       68,399
25 release 1.1              release run     +26.7    0         +12.0     0 (28)     0     18,551       68,399
26 spare cells              sign-off, GDS   +28.4    0         +11.8     0 (34)     0     18,475       68,737
27 trial metal-only ECO     metal ECO, GDS  +28.4    0         +11.8     not read   0     18,475       68,737
28 release 1.2              release run     +28.4    0         +11.8     0 (34)     0     18,475       68,737
29 flush fix, metal ECO     metal ECO, GDS  +28.4    0         +11.8     not read   0     18,475       68,737
30 release 1.3              release run     +28.4    0         +11.8     not read   0     18,475       68,737
31 unfiltered sample        testbench       --       --        --        --         --    --           --
32 rule 5, release 2.0       sign-off, GDS   +15.0    0         +11.8     0 (78)     0     18,529       69,663
33 release 2.0 candidate     release run     +15.0    0         +11.8     0 (78)     0     18,529       69,663
34 hand-off arc check       hand-off check  --       --        --        --         --    --           --
35 release 2.0              release run     +15.0    0         +11.8     0 (78)     0     18,529       69,663
36 late flush, mutant 26    bench, formal   --       --        --        --         --    --           --
37 portrait, first layout   sign-off, GDS   +15.0    0         +12.2     0 (9)      0     18,475       --
38 portrait, reviewed       sign-off, GDS   +14.5    0         +11.9     0 (12)     0     18,509       69,455
39 portrait, bump offsets   IR only         --       --        --        --         --    --           --
40 peak-load IR             IR only         --       --        --        --         --    --           --
=========================== =============== ======== ========= ========= ========== ===== ============ ========

Synthesis slacks are the synthesis tool's own estimate before layout repair,
not a placed figure. Runs 02 and 03 also differ in their RTL, which was being
written at the same time; their synthesized netlists had 86,998 and 88,293
cells. Run 04 is at LOCATORS = 4 on a fixed copy of newer RTL. Run 05, the
equivalence of the placed netlist, has its own record. Run 07 moves whole
units between the scan groups and passes the scan shift check, and run 08
finds that the equivalence checker cannot follow those moves. Run 11 places
the latest RTL and times the CI part of the flow. In run 15 the RTL clocks
its units from balanced groups, so the scan stage moves nothing and the
placed netlist is proved equal as it is. Run 16 sizes the power grid on the
RTL of run 11, and its placement report gives no setup figure beyond a WNS of
zero.

Runs 06, 09, 10 and 12 to 14 are back-end runs. There WNS and TNS are setup at SS in
func mode with propagated clocks, and hold is the worst hold slack of every
mode at the fast corner, both on extracted wires of the ECO database (on
global-route estimates for run 06, which stopped there). Overflow counts
gcell edges over the real capacity, with those over the derated capacity in
brackets, and DRC is the router's marker count after the ECO round. Runs 09,
10 and 12 ran on a placement with the macros on the M4 track grid, made by a
run-time copy of the floorplan stage (run 06).

Run 17 is the whole sign-off on the final database. Its WNS and hold are the
sign-off command's own, on its extraction (setup at SS, hold at FF, the worst
of the three modes); its area is cells and macros, and its cells are the
placed instances that sign-off counts.

Run 18 measures the block period of the record spill in the testbench and
tries to shorten it. Run 19 sizes the outline for 52% and runs a whole
sign-off on the spill RTL's database (9ab135d), which found a bump source in
the die margin. Run 20 is the whole sign-off of the frozen RTL (435cade) by
``make signoff`` from an export of commit 49e7411, with figures as for run
17. Its sign-off result is OPEN, the open item being the block period.
Run 21 simulates copies of the frozen RTL with changes to the carry-in, the
admission and the retire walk, to find how far each moves the block period.
The RTL in the repository is not changed by it. Run 22 puts the epoch rules
into the sweep control with the fixes of their reviews and the testbench's
flush run, and is the whole sign-off of that RTL by ``make signoff`` in the
project's checkout from an empty folder. Run 23 is release 1.0's release run:
``make signoff`` and the sign-off with its release bars in a clean checkout
of the release commit, on the same database as run 22, with figures as for
run 17. Run 24 closes the same RTL and outline at a ``clk`` period of
909 ps and signs the database off at 1.0 and 1.1 GHz. Its row gives the
flow's own timing of the ECO database at 909 ps (setup at SS in func mode,
hold at FF in every mode), the overflow of global routing as for the
back-end runs, the tool's design area with the taps, and the placed cells
that sign-off counts. Run 25 is release 1.1's release run, on the same
database as run 24, in a clean clone of the release commit. Run 26 adds the
spare cells, with figures as for run 24, and the last of its four attempts is
the row. Run 27 is a trial metal-only ECO on run 26's database, which
is not released. Its row gives the ECO stage's own timing at 909 ps, with
figures as for run 24, the router's markers after the ECO, and the design
area and cells, which the ECO does not change. Its sign-off ran only the
timing, DRC, LVS and frozen checks. Run 28 is release 1.2's release run, on
the same database as run 26, in a clean clone of the release commit. Run 29 is the flush fix, a metal-only ECO on release 1.2's database with
the stage's own timing at 909 ps as for run 27, and both grades signed off
and recorded. Run 30 is release 1.3's release run, which rebuilt run 29's
database in a clean clone of the release commit. Run 31 measures the block
period of release 1.3's RTL on an unfiltered sample of 100 workload draws
and accounts for the cycles of an epoch. It ran the testbench only, so its
row has no flow figures. Run 32 is the
schedule change of release 2.0 and its new layout, signed off at both grades
and recorded, with the flow's own timing at 909 ps as for run 24. Run 33 is the
release run of release 2.0's candidate, which rebuilt run 32's database and
failed the 1.0 GHz grade's planted faults under the release bars.

Runs 37 and 38 are the portrait outline's layouts, with the flow's own timing
at 909 ps after the ECO round as for run 24, and run 39 its IR with the
chip's bump grid moved. Run 36 changed no layout. Run 40 judged the
functional IR of the databases of runs 35 and 38 at the specification's peak
load and changed no layout.
