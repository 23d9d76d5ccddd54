r46: DRC draws on release 1.1's slice
=====================================

Sign-off's drc check runs the kit's deck on a drawn fifth of the die's 10 um
windows, favouring those that hold more wires (run r40). Release 1.1's slice
layout differs from release 1.0's where the ECO placed its cells and routed
its nets again, so release 1.0's draws (runs r25 and r40) say nothing of
those places. This run made four further draws on the slice's ECO layout
with ``signoff run signoff/sf_slice_eco.toml --only drc --seed N -j 1``, each
with its own ``--out``, on a layout built by ``make handoff`` and ``make eco``
at commit 24c2044 (final slice DEF md5 f602e5eb..., that of run r43).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4039 s        (seed 2)
   PASS  drc          3 of 3 items passed, 3926 s        (seed 3)
   PASS  drc          3 of 3 items passed, 3758 s        (seed 4)
   PASS  drc          3 of 3 items passed, 3760 s        (seed 5)

``make drc-windows`` counts the union from each draw's window clips:

.. code-block:: text

   build/so/eco_slice_drc_seed2/drc: 46 windows, 46 not drawn before
   build/so/eco_slice_drc_seed3/drc: 46 windows, 24 not drawn before
   build/so/eco_slice_drc_seed4/drc: 46 windows, 20 not drawn before
   build/so/eco_slice_drc_seed5/drc: 46 windows, 12 not drawn before
   drc_windows: 4 runs drew 102 of the die's 228 windows (44.7%), 12 columns by 19 rows

============ =========== ============ ============ ==============================
level        draw        windows      markers      not judged (stock rules)
============ =========== ============ ============ ==============================
sf_slice_eco seed 2      46           0            29,268 in 11 rules
sf_slice_eco seed 3      46           0            29,531 in 11 rules
sf_slice_eco seed 4      46           0            28,828 in 11 rules
sf_slice_eco seed 5      46           0            29,458 in 13 rules
============ =========== ============ ============ ==============================

No draw found a marker outside the rules that stock blocks break too. The
cells that the ECO's patch added lie in 53 of the 228 windows (a count made
for this record from the patch's instance names and their places in the final
DEF, which ``make drc-windows`` does not make; 1,959 of the patch's 2,064
names were found there, the rest having been taken out or renamed by the
repair steps). The four draws checked 42 of those 53 windows, which hold
1,842 of the 1,959 cells; 11 windows with 117 of them were not drawn.

The markers not judged are more than in release 1.0's draws (21,807 to
23,825 a draw, run r40); the windows drawn differ, so the counts were not
compared window by window. Each draw took
about an hour on one core beside the release run of run r45. A draw at
``sf_top_eco`` (seed 2, four cores) was stopped after 113 of its 429 windows,
since it would have run for three more hours; the top's ECO layout is checked
by sign-off's own draw alone.
