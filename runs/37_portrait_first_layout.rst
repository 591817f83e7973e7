37: First layout of the portrait outline
========================================

The portrait outline (floorplan document, section "Portrait outline") was
built for the first time from release 2.0's synthesized netlist, with
``make place OUTLINE=portrait`` and ``make backend OUTLINE=portrait
THREADS=8`` in the project's checkout (commit 51bfc9d), into
``build/portrait``. The macros stood upright in all three pair rows and
``test_clk`` on the south edge, as the plan then had them.

Pin order
---------

The first placement took every interface's pins in bit order. ``make
pin-logic OUTLINE=portrait`` then wrote the mean place of the cells behind
each port, past its buffers, and ``scripts/pin_plan.py --logic`` sorted each
interface by it (x on the south and north edges, y on the west edge). That
order is the committed pin plan. ``ing_data[63]``, which nothing reads, stands
beside ``ing_data[62]``. Placing again with the new plan and sorting again
moved 10 lines of the plan, so the order is not a fixed point of this loop.
It is the first placement's, and it is now frozen in the die DEF.

Placement and routing
---------------------

Placement took 16 s and the whole back end 6 min 53 s at 8 threads. The
placement by unit (``doc/layout_portrait.png`` of this run) put ingest at the
south end and retire at the north end of the band, as planned. The locator
units spread over the band and into the gaps beside both macro columns,
because the band is only 55.8 um wide. Global routing left 9 gcell edges over
the adjusted capacity, all with free tracks, the tightest at (70.7, 73.0) um
with 102% of what detailed routing can fill. The router left no violation.

=============================== ================= ======================
figure                          run 37            release 2.0 (run 32)
=============================== ================= ======================
placed utilization              51.0%             --
final utilization               52.3%             52.5%
setup at SS, 909 ps (flow)      +14.99 ps         +15.0 ps
hold at FF (flow)               +12.17 ps         +11.8 ps
insertion from ``clk``          335.8 ps          309.9 ps
insertion through the divider   350.1 ps          329.3 ps
skew, ``clk`` and shift         33.2, 31.1 ps     30.5, 27.5 ps
=============================== ================= ======================

Sign-off
--------

``signoff run signoff/uaru_fec_portrait_1g1.toml -j 10`` passed 29 checks.
It failed only ``record``, because ``runs/signoff.csv`` had no row for the
new configuration yet. ``frozen`` passed against the die DEF. No hand-off
view and no planted fault was listed yet, so ``rebuilt`` and ``faults`` were
N/A.

=============================== =================
figure                          1.1 GHz
=============================== =================
setup slack at SS               +14.3 ps
hold slack at FF                +12.1 ps
power, busiest window           105.29 mW
=============================== =================

The fresh review of the plan (design review, eleventh review) read this
layout and found the clock pins of the north pair row at the far end of
their macros (S66) and ``test_clk`` on the wrong edge (S67). Run 38 has
both fixes. The 1.0 GHz grade was not run on this layout.
