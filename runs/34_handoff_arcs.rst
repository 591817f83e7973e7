34: Hand-off arc check
======================

Release 2.0's func SS timing model failed the hand-off arc check in runs 32
and 33 on three setup arcs, each about 1.7 ps more pessimistic than the
block's own timing of the same path, against the check's 1.5 ps either way.
All three end at ``u_ingest.epoch_cap[5]``. This run found where the
difference comes from, on run 32's database (key 352a209a6e9b) in
``/var/cache/uaru/main20``, with scratch sessions outside the repository.

Cause
-----

The path from ``ing_valid`` to ``epoch_cap[5]`` passes ``_085598_``, an
AOI21x1 that drives 14.7 fF with 123 ps (fall) and 184 ps (rise) of slew.
The arc session times this path the same with and without the view's input
delays, output loads and case analysis, and with slews of 318 ps forced on
every other input (87.56 ps, 87.68 ps at most). So the block's figure does
not depend on the conditions that the model session sets differently.

The same path was then timed and modelled with derates and wire parasitics
taken away one at a time, in the place-and-route tool and in OpenSTA
(``openroad``, the same DEF, SPEF and constraints, its own
``write_timing_model``):

=================================== ============ ============ ===========
``ing_valid`` rise setup            block timing model        difference
=================================== ============ ============ ===========
as in the views                     87.56 ps     89.30 ps     +1.74 ps
no derates                          60.88 ps     62.69 ps     +1.81 ps
no SPEF                             118.45 ps    118.45 ps    0.00 ps
OpenSTA, no derates                 60.95 ps     60.95 ps     0.00 ps
=================================== ============ ============ ===========

Without SPEF the other two arcs still differ by 0.32 to 0.37 ps. OpenSTA's
writer gives its own block figure exactly, and its block figure is within
0.07 ps of ours on this path. So the 1.7 ps is added by our model writer
on paths through a node of high slew, and it is always on the safe side.
In run 21 the same kind of arc read 2.7 to 4.3 ps above static timing.

Change
------

An arc that is too pessimistic only costs the chip some margin. An arc that
is too optimistic can hide a miss at the chip. The check now allows 5 ps
on the safe side (a longer setup, hold or late arc, an earlier early arc)
and 0.5 ps on the other side. Clock tree arcs have no safe side and must
agree within 0.5 ps. The old check would have passed an arc 1.4 ps
optimistic, so the check's own test now adds a copy of the FF func model
with one setup arc (``ret_ready`` rise) 1 ps shorter, which must fail on
that arc alone. The views and the database are unchanged.

``make handoff-check THREADS=8`` on run 32's views::

   build/handoff/uaru_fec_func_ss.lib: 46 of 46 arcs within 5.0 ps pessimistic and 0.5 ps optimistic of the block's own timing
   build/handoff/uaru_fec_func_ff.lib: 46 of 46 arcs within 5.0 ps pessimistic and 0.5 ps optimistic of the block's own timing
   build/handoff/uaru_fec_shift_ss.lib: 38 of 38 arcs within 5.0 ps pessimistic and 0.5 ps optimistic of the block's own timing
   build/handoff/uaru_fec_shift_ff.lib: 38 of 38 arcs within 5.0 ps pessimistic and 0.5 ps optimistic of the block's own timing
   arc check: the damaged arc fails it: FAIL late ret_valid rise   model 318.18  block 297.76  +20.42 ps
   arc check: the short arc fails it: FAIL setup ret_ready rise    model -14.14  block -13.14   -1.00 ps
   arc check: the slow model as the fast one fails it on 44 arcs

Across the four models the largest difference on the safe side is 1.75 ps
and on the other side 0.01 ps (``tree_min clk`` in the FF func model).

Not done
--------

The model writer was not changed or replaced. OpenSTA's writer gives scalar
arcs without the slew and load tables and leaves the derates out of the
checks, and its delay calculation differs from the place-and-route tool's by
up to 3 ps on other arcs (``ing_valid`` fall: 53.37 against 56.42 ps), so
it would not match the block's timing better overall. The high-slew node
itself was left as it is, since the database is signed off at both grades
and a new layout would need a new sign-off.
