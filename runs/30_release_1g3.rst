30: Release 1.3
===============

This is the release run of release 1.3, commit ab2e481: release 1.2's base
rebuilt from a clean clone, held to the committed digest, the flush fix
``eco/flush_sweep`` made on it as a metal-only ECO, and both grades signed
off on the fixed database under the release bars.

How it was run
--------------

The repository was cloned beside the project, so that the lock check finds
the locked files, and checked out at ab2e481. ``build/`` was linked to a new
empty folder. ``make signoff`` ran first, and then the two sign-off runs
with the release bars, one after the other, with 12 workers each since
nothing else ran on the machine::

    make signoff THREADS=8 SIGNOFF_JOBS=12
    signoff run signoff/uaru_fec_eco.toml --release -j 12
    signoff run signoff/uaru_fec_eco_1g1.toml --release -j 12

A CI run (``bash .ci/run`` in another clean clone of ab2e481, with an empty
``HOME``) ran beside the first 11 minutes of ``make signoff`` and passed 4 of
4 steps in 645 s.

Results
-------

``make signoff`` took 58.7 minutes (02:12 to 03:11 UTC) and passed every
step. It rebuilt release 1.2's base with key ``66df74a356af`` and held it to
the digest, and made the fix's database with key ``395898edfd24``, the key
of run 29, so the hand-off views named run 29 and commit 4663a2a as the
committed ones do. Its lines::

    PASS base-digest
    PASS metal-eco          40 edits, 14 nets touched, 0 router violations
    PASS metal-eco-base     every base layer equal, digest equal
    PASS metal-eco-equiv    EQUIVALENT with the patched RTL
    PASS metal-eco-differs  NOT-EQUIVALENT with release 1.2's netlist
    PASS handoff-views
    PASS signoff            SIGNOFF PASS uaru_fec_eco: 32 passed; not applicable: antenna, levels
    PASS signoff-1g1        SIGNOFF PASS uaru_fec_eco_1g1: 32 passed; not applicable: antenna, levels
    PASS grade-design
    PASS clock-check        insertion 323.9 ps (clk), 346.5 ps (shift); skew 41.0 / 31.2 ps
    PASS scan-shift         16 chains, at most 656 flops, 0 unknown bits, 0 misses
    PASS x-check
    PASS vt-mix             SLVT 10.2%
    PASS shift-ir           0.346% VDD, 0.398% VSS at 28.89 mW
    PASS floorplan
    PASS utilization
    PASS spare-cells
    PASS spare-cells-faults
    PASS base-digest-faults
    PASS handoff

Under the release bars, one after the other at ``-j 12``, both
configurations gave SIGNOFF PASS, in 21.9 and 21.9 minutes (03:11 to 03:55
UTC)::

    SIGNOFF PASS uaru_fec_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS uaru_fec_eco_1g1: 32 passed; not applicable: antenna, levels

In both, ``lock`` passed, ``record`` compared 35 of 35 figures with
``runs/signoff.csv`` (recorded by run 29), ``faults`` judged 29 of 29
planted faults, the two of the base digest among them, and ``frozen``
found 0 changes in base layers, placement, clock tree, ports, pins, pin
order and outline against release 1.2's DEF. ``antenna`` and ``levels``
were not applicable, with the sign-off's reasons (no antenna rules in the
kit, no hardened block). Nothing is open and ``signoff/pending`` is empty.
The figures came out equal to run 29's: setup +121.1 ps at 1.0 GHz and
+30.1 ps at 1.1 GHz, hold +11.8 ps, power 98.5 and 104.0 mW, and the block
period 2,506 cycles (2,560 at the worst of the three seeds).

What was not done
-----------------

* The sign-off's DRC draw of this run checks window (15, 5) of the four
  that hold the fix's shapes. The other three were checked by draws of
  seeds 1 and 3 on run 29's database, which this run rebuilt with the same
  stage key; they were not drawn again here.
* No seed sweep ran on the rebuilt RTL or netlist; the sweep of seeds 1 to
  201 ran on the patched RTL of commit 4663a2a, which the release commit
  carries unchanged.
