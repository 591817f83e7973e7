33: Release run of release 2.0
==============================

The release run of release 2.0 started from a clean clone of commit a1f78a8
beside the project, with ``build/`` linked to a new empty folder
(``/var/cache/uaru/rel20_build``), at 08:32 UTC.

``make signoff THREADS=8 SIGNOFF_JOBS=10`` took 70.4 minutes. It rebuilt the
back end from ``rtl/``, whose base layers passed the check against the
committed digest (so the clone built run 32's layout, key 352a209a6e9b), made
the hand-off views and signed both grades off with the record compared:

======================== ================================================
step                     result
======================== ================================================
base digest              PASS
hand-off views           PASS
1.0 GHz sign-off         SIGNOFF PASS, 32 passed (record compared)
1.1 GHz sign-off         SIGNOFF PASS, 32 passed (record compared)
own checks               PASS but ``handoff``
======================== ================================================

The hand-off check failed on the same three arcs as in run 32, the open
item ``handoff_arcs``::

   FAIL setup ing_valid rise    model  89.30  block  87.56  +1.74 ps  clk at u_ingest.epoch_cap[5]$_SDFFE_PP0P_/D
   FAIL setup ing_data[0] fall  model 111.82  block 110.07  +1.75 ps  clk at u_ingest.epoch_cap[5]$_SDFFE_PP0P_/D
   FAIL setup ing_last rise     model  96.59  block  94.86  +1.73 ps  clk at u_ingest.epoch_cap[5]$_SDFFE_PP0P_/D

Then ``signoff run signoff/uaru_fec.toml --release -j 10`` started at 09:43.
It gave SIGNOFF FAIL after 31.4 minutes: 31 checks passed, with ``lock``,
``record`` (35 of 35) and ``frozen`` judged, and ``faults`` failed with 26
of 29 faults passing. The three planted faults of the hand-off check
(``late_model_arc``, ``slow_model_as_fast``, ``view_ingest_budget``) could
not be judged, because their check already fails on the clean copy, on the
three arcs of ``handoff_arcs``::

   error late_model_arc: the command fails without the fault: make: *** [flow/handoff.mk:134: build/handoff/check/arcs_func_slow.pass] Error 1

So the hand-off arc miss is what stands between this database and release
2.0: it must be mended, or the check's tolerance shown to misstate the
views' accuracy, before a release run can pass.

The ``--release`` run of the 1.1 GHz grade started at 10:14 and was stopped a minute
later, since the 1.0 GHz run had already failed on ``faults``. It has no
verdict.

DRC draws
---------

Each DRC draw checks 77 of the die's 384 windows of about 10 um, chosen by
its seed. Beside the draw of ``make signoff`` (default seed), 121 draws
(seeds 1 to 120 and the default) were probed on run 32's layout (same DEF,
sha256 667305e7...) and stopped once their clips were written, and nine were
run in full with ``signoff run signoff/uaru_fec.toml --only drc --seed N
-j 2`` in greedy order of new windows: seeds 18, 79, 59, 111, 32, 73, 76, 17
and 23, between 08:39 and 09:46. Every one passed (``PASS drc 3 of 3 items
passed``). A draw took 20 to 25 minutes beside the release run, so no more
were started after 09:27.

The ten passing draws checked 263 of the 384 windows by a count of shapes in
each clip, and 255 by ``scripts/drc_windows.py``. The script names a
neighbouring window when a clip holds few shapes of its own, mostly next to
an SRAM: it counts 3 windows that no draw checked and misses 11 that were,
six of them wholly over an SRAM. Run 25's figures come from the same script
and carry the same error. The script was not changed. The map by shape
count, north at the top, ``#`` for a checked window::

    .............#....###...
    ..#..#...#.##..##.##....
    ##..##.#######.##.##.#..
    .#..##.######.######....
    #######################.
    .#####################..
    .######################.
    .######################.
    .######################.
    .#######################
    .#######################
    .#.####################.
    .##.#########.###.##..##
    .##..#.###.##.##...#...#
    ....##..#.#......#.#.#..
    ...###.#...........#....

121 windows were checked by no draw, each after 121 probed seeds and 10
draws: 28 lie wholly over an SRAM, 49 partly over one (27 of them on the die
edge), 34 more on the die edge and 10 in the core. The probes reached many
of them, and drawing those seeds would have taken about two more hours.
By lower-left corner in um, each window 9.67 um square (S wholly over an
SRAM, s partly, e on the die edge, * reached by no probe by the script's
mapping)::

    y 145.0: 0.0e* 9.7e* 19.3se 29.0se* 38.7se 48.4se 58.0se* 67.7se 77.4e* 87.0se* 96.7se* 106.4se 116.0se 135.4se* 145.1e* 154.7se 164.4se* 203.1se 212.8e 222.4e*
    y 135.4: 0.0e 9.7 29.0S* 38.7s 58.0S* 67.7s 77.4 96.7S* 125.7S* 135.4s 164.4S* 193.4S* 203.1s 212.8 222.4e
    y 125.7: 19.3s 29.0S* 58.0S* 135.4s* 164.4S* 193.4S* 212.8 222.4e
    y 116.0: 0.0e 19.3s 29.0S* 58.0S* 125.7S* 193.4S* 203.1s 212.8 222.4e
    y 106.4: 222.4e
    y  96.7: 0.0e* 212.8 222.4e*
    y  87.0: 0.0e 222.4e
    y  77.4: 0.0e* 222.4e
    y  67.7: 0.0e 222.4e*
    y  58.0: 0.0e*
    y  48.3: 0.0e
    y  38.7: 0.0e 19.3s 222.4e*
    y  29.0: 0.0e 29.0S* 125.7S* 164.4S* 193.4S* 203.1s*
    y  19.3: 0.0e 29.0S* 38.7s 58.0S* 96.7S* 125.7S* 154.7s 164.4S* 174.1s 193.4S* 203.1s* 212.8
    y   9.7: 0.0e 9.7 19.3s* 29.0S* 58.0S* 67.7s 87.0s 106.4s 116.0s 125.7S* 135.4s 145.1 154.7s 174.1s 193.4S* 212.8 222.4e
    y   0.0: 0.0e 9.7e* 19.3se 58.0se* 77.4e 87.0se 96.7se* 106.4se 116.0se 125.7se* 135.4se* 145.1e 154.7se 164.4se* 174.1se 193.4se* 203.1se 212.8e* 222.4e*

