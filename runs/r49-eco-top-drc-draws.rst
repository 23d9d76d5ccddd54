r49: DRC draws on release 1.1's top
===================================

Sign-off's drc check runs the kit's deck on a drawn fifth of the die's 10 um
windows, favouring those that hold more wires (run r40). Until this run the
top's ECO layout had been checked by the sign-off command's own draw alone
(runs r43, r45 and r47); run r46 drew more of the ECO slice, and a draw at
``sf_top_eco`` in that run was stopped unfinished. This run made two further
draws with ``signoff run signoff/sf_top_eco.toml --only drc --seed N -j 14``,
each with its own ``--out``, one after the other with nothing else running,
on the layouts of run r47 (ECO top DEF md5 cb5fca60..., the release's).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2280 s        (seed 2)
   PASS  drc          3 of 3 items passed, 2459 s        (seed 3)

``make drc-windows DRC_DIE="500.418 419.31"`` counts the union of the
sign-off run's draw and these two from their window clips:

.. code-block:: text

   build/signoff/sf_top_eco/drc: 429 windows, 429 not drawn before
   build/so/eco_top_drc_seed2/drc: 429 windows, 249 not drawn before
   build/so/eco_top_drc_seed3/drc: 429 windows, 194 not drawn before
   drc_windows: 3 runs drew 872 of the die's 2142 windows (40.7%), 51 columns by 42 rows

============ =========== ============ ============ ==============================
level        draw        windows      markers      not judged (stock rules)
============ =========== ============ ============ ==============================
sf_top_eco   sign-off    429          0            345,580 in 17 rules
sf_top_eco   seed 2      429          0            350,468 in 17 rules
sf_top_eco   seed 3      429          0            352,508 in 17 rules
============ =========== ============ ============ ==============================

No draw found a marker outside the rules that stock blocks break too. Seeds 2
and 3 added as many windows to the sign-off run's draw (249 and 194) as they
did on release 1.0's top in run r40, as the draw follows the seed. Each draw
took 38 to 41 minutes at fourteen cores, of which the first 13 minutes clip the
windows one after another on one core.

Not checked here
----------------

Which of the draws' windows hold the cells that the ECO's patch placed at the
top was not counted. The union stays below release 1.0's top (1,203 of 2,142
windows in run r40).
