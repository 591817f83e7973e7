24: The 1.1 GHz grade, first layout at 909 ps
=============================================

This run closes the frozen RTL in the release 1.0 outline at a ``clk``
period of 909 ps and signs the one database off at both grades. It is the
first build after the constraints took the period from ``CLK_PERIOD_PS``.

How it was run
--------------

In the project's checkout, ``build/`` was linked to the new empty folder
``/var/cache/uaru/g909_a``. Synthesis and placement at 909 ps came first, and
the worst paths were read after the tree (``8_post_cts.odb``) before anything
was changed. The review of the grade's plan (design review S33 to S41) was
read before the first full layout. Its findings changed the shared
constraints (a late derate on the macro's setup check) and the hold margins
of the flow, and then ``make backend THREADS=8`` took the placement to the
GDS in 4.1 minutes. At commit a12daee, with the committed hand-off views of
that database, ``SIGNOFF_RECORD=1 make signoff THREADS=8`` ran both
configurations and every own check and wrote their figures into
``runs/signoff.csv``.

The 1.0 GHz sign-off failed its ``faults`` check, because the outline
script still read the bump sources from ``signoff/uaru_fec.toml``, where
they no longer stand, so the clean copies failed too. That was mended at
commit ee6b88a, before the 1.1 GHz sign-off reached its fault check, which
passed. The outline check then asked for the guard in the floorplan script
to take the cell area of the 909 ps netlist (8,235.0 against 8,192.8 um2,
inside its 1% band). That change of a stage input (commit 58b3d58) gave a new
database key, ``49705f7a8597``. The layout was built again at that commit in
``/var/cache/uaru/g909_b``, where the DEF, netlist and SPEF came out byte for
byte the same and the GDS equal in every shape (only its time stamps
differ), and the hand-off views were made from it.

Paths at 909 ps
---------------

After the tree the flow's own timing read +16.9 ps at SS. The worst paths
fell into two classes, the ingest's ``epoch_cap`` registers behind the
``ing_data`` inputs, and the locators' GF inverse and cube stages
(``stage2_determinant_fifth_inverse``, ``stage4_cube_inverse``,
``stage6_ratio_term``, ``stage7_flip_position``). Of the worst 300 endpoints
241 were in the locators and 16 in ``epoch_cap``. The rest were the sweep
control's reject counters and reader tags, the ingest's header register,
four clock-gate enables of the crossbar's skid buffers (the worst at
+35.1 ps) and four registers of bank 4. No macro pin was among them.
Repair behind the tree and after routing met every class with the existing
floorplan, so no floorplan, Vt or tree change and no RTL change was tried.

The sign-off's worst setup paths at 1.1 GHz, func mode at SS::

    +29.4 ps  ing_data[2] -> u_ingest.epoch_cap[13]
    +35.3 ps  g_locator[1] stage1_determinant_fifth[9] -> stage2_determinant_fifth_inverse[6]
    +36.2 ps  ing_data[2] -> u_ingest.epoch_cap[9]

and the worst hold paths at FF, func and shift mode::

    +12.0 ps  g_locator[1] stage6_ratio_term[1] -> stage6_norm_term[14]
    +12.1 ps  g_bank[4] rmw_delta[1][10] -> u_queue.head_delta[6]

The clocks check's window for port registers is 5% of the period at 1.1 GHz,
45.5 ps, and the worst port register (``u_ingest.write_even[18]``) sits
17.0 ps after the mean (design review S40).

Results
-------

===================================== ================= ================= =================
figure                                run 23, 1.0 GHz   run 24, 1.0 GHz   run 24, 1.1 GHz
===================================== ================= ================= =================
verdict                               SIGNOFF PASS      FAIL (faults)     SIGNOFF PASS
setup slack, SS                       +34.6 ps          +120.4 ps         +29.4 ps
hold slack, FF                        +6.4 ps           +12.0 ps          +12.0 ps
power at the busiest window, TT       98.3 mW           98.3 mW           103.7 mW
leakage, TT                           1.681 mW          1.685 mW          1.685 mW
functional IR, VDD / VSS              1.24 / 1.51%      1.25 / 1.53%      1.31 / 1.61%
shift IR, VDD / VSS                   0.41 / 0.40%      0.34 / 0.42%      same
insertion from clk / shift            336.0 / 338.3 ps  311.2 / 331.3 ps  same
skew clk / shift                      34.1 / 32.4 ps    32.9 / 29.2 ps    same
SLVT share                            4.3%              4.8%              same
synthesized / placed cells            58,158 / 66,450   58,582 / 68,399   same
utilization, final                    52.3%             52.9%             same
block period, seeds 21 / 22 / 24      2,506 / -- / --   2,506 / 2,485 /   same
                                                        2,560
===================================== ================= ================= =================

The flow's own timing of the ECO database read +26.7 ps at SS and +12.0 ps
at FF, with no router violation, and global routing ended with no overflow
on the real capacity and 28 gcell edges over the derated one. Every own
check passed: clock-check, scan-shift, x-check, vt-mix, shift-ir,
floorplan, utilization and handoff, with the SDC of both grades held to the
project's constraints (1,960 port slacks each).

What was not run
----------------

Faults marked for release were not planted in this run. The 3.85 mW per
macro figure of the grade was not run in the sign-off; it is scaled from
this run's drop in the release notes.
