28: Release 1.2
===============

This is the release run of release 1.2, commit 3862de9: the spare-cell
database of run 26 rebuilt from a clean clone and signed off at both grades
under the release bars.

How it was run
--------------

The repository was cloned beside the project, so that the lock check finds
the locked files, and checked out at 3862de9. ``build/`` was linked to the
new empty folder ``/var/cache/uaru/rel12`` on a disk with 105 GB free, and
no probe or scratch data was written to that disk during the run. No step
failed for want of space, so none was repeated. ``make signoff THREADS=8``
ran first, and the two sign-off runs with the release bars then ran side by
side, each with ``-j 7``, to finish inside the working day::

    make signoff THREADS=8
    signoff run signoff/uaru_fec.toml --release -j 7 --out build/signoff_release_uaru_fec
    signoff run signoff/uaru_fec_1g1.toml --release -j 7 --out build/signoff_release_uaru_fec_1g1

Results
-------

``make signoff`` took 71.7 minutes (20:40 to 21:52 UTC). It rebuilt the
database with key ``66df74a356af``, the key of run 26, and the hand-off views
named run 26 and commit dcebbb1 as the committed ones do. Its lines::

    PASS signoff       SIGNOFF PASS uaru_fec: 31 passed; not applicable: frozen, antenna, levels
    PASS signoff-1g1   SIGNOFF PASS uaru_fec_1g1: 31 passed; not applicable: frozen, antenna, levels
    PASS grade-design
    PASS clock-check   insertion 323.9 ps (clk), 346.5 ps (shift); skew 41.0 / 31.2 ps
    PASS scan-shift    16 chains, at most 656 flops, 0 unknown bits, 0 misses
    PASS x-check
    PASS vt-mix        SLVT 10.2%
    PASS shift-ir      0.346% VDD, 0.398% VSS at 28.89 mW
    PASS floorplan
    PASS utilization
    PASS spare-cells
    PASS spare-cells-faults
    PASS handoff

Under the release bars, run side by side at ``-j 7``, both configurations
gave SIGNOFF PASS in 38 minutes each (21:52 to 22:30 UTC)::

    SIGNOFF PASS uaru_fec: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS uaru_fec_1g1: 31 passed; not applicable: frozen, antenna, levels

In both, ``lock`` passed (3 and 2 items), ``record`` compared 35 of 35
figures with ``runs/signoff.csv`` and ``faults`` judged 27 of 27 planted
faults, the spare check's among them. ``frozen``, ``antenna`` and
``levels`` were not applicable, with the sign-off's reasons (nothing frozen,
no antenna rules in the kit, no hardened block). Nothing is open and
``signoff/pending`` is empty. The recorded figures came out equal to run
26's: setup +121.1 ps at 1.0 GHz and +30.1 ps at 1.1 GHz, hold +11.8 ps,
power 98.5 and 104.0 mW.

What was not done
-----------------

The two release runs ran side by side rather than one after the other, to
fit the day. No extra DRC seeds were drawn on this layout, so each
configuration's draw checked 77 of the 384 windows.
