39: Portrait IR with the chip's bump grid moved
===============================================

Sign-off's functional IR takes the chip's bump grid at (25, 25) um of the
slice's origin, which holds for a slice whose origin lies on the grid's
100 um period. Slices standing side by side at the portrait's pitch of
154.818 um see the grid moved along x by 54.818 um from one slice to the
next, with VDD and VSS swapped every 50 um (design review S68). This run
measured the drop of run 38's database with the grid moved.

``make ir-offsets OUTLINE=portrait IR_OFFSETS=...`` writes, for each offset,
a copy of the portrait outline's sign-off settings whose sources come from
``scripts/size_outline.py --bump-x``, and runs ``signoff run --only
power,ir`` of the 1.1 GHz configuration with it and the shift IR check. An
offset is the x of the slice's origin on the chip grid, modulo 100 um. Each
offset took about 9 minutes, most of it the power check's simulation.
Offsets 32 and 86 um are where the review's sheet model found the worst VDD
and VSS drop; 54.818 and 64.454 um are the second and the fourth slice of a
row that starts on the grid. The others of such a row (9.636, 19.272,
28.908, 74.09 and 83.726 um) were not run.

=============== ============ ============ ============ ============
offset          VDD, 1.1 GHz VSS, 1.1 GHz VDD, shift   VSS, shift
=============== ============ ============ ============ ============
0 (sign-off)    1.31%        1.59%        0.44%        0.41%
32              1.95%        1.44%        0.50%        0.40%
54.818          1.67%        1.65%        0.40%        0.42%
64.454          1.94%        2.07%        0.46%        0.49%
86              1.58%        1.75%        0.55%        0.42%
=============== ============ ============ ============ ============

Every offset meets the limits (2.4% in the functional workload, 3% in
shift), so IR does not fail anywhere that was measured. The margin shrinks,
though. At 64.454 um the block's VSS drop is 2.07%, which at 1.25 times the
workload's power takes 2.59% of the 3% and leaves the chip 0.41%, against
1.01% at the sign-off's offset. The worst pins are always macro supply
pins at the outer macros of a column: banks 9 and 11 in the east column at
offset 0, banks 0, 2 and 4 in the west column at 32 and 86 um, and banks 7
and 9 at 64.454 um.

These figures are estimates, like every IR figure here, since they rest on
the assumed SRAM power. The offsets that were not run may be worse than the
ones that were. The integration notes give the chip these figures and ask
it either to place the slices on the grid's period or to take the worst
measured figure as the block's share.
