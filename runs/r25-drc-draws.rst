r25: further DRC draws on the release layouts
=============================================

Sign-off's drc check runs the kit's deck on a drawn fifth of the die's 10 um
windows, favouring those that hold more wires. Two further draws at each level
(``signoff run ... --only drc --seed 2`` and ``--seed 3``, each with its own
``--out``) ran on the layouts of runs r22 and r23, which are byte for byte
those of the release run r27. ``make drc-windows`` lists the windows of each
draw from its window clips and counts their union (the folder ``slice_r21``
holds run r22's sign-off):

.. code-block:: text

   /var/cache/kd/so/slice_r21/drc: 46 windows, 46 not drawn before
   /var/cache/kd/so/slice_drc_seed2/drc: 46 windows, 30 not drawn before
   /var/cache/kd/so/slice_drc_seed3/drc: 46 windows, 14 not drawn before
   drc_windows: 3 runs drew 90 of the die's 228 windows (39.5%), 12 columns by 19 rows
   /var/cache/kd/release_build/signoff/sf_top/drc: 429 windows, 429 not drawn before
   /var/cache/kd/so/top_drc_seed2b/drc: 429 windows, 249 not drawn before
   /var/cache/kd/so/top_drc_seed3b/drc: 429 windows, 194 not drawn before
   drc_windows: 3 runs drew 872 of the die's 2142 windows (40.7%), 51 columns by 42 rows

============ =========== ============ ============ ==============================
level        draw        windows      markers      not judged (stock rules)
============ =========== ============ ============ ==============================
sf_slice     first       46 of 228    0            22,535 in 13 rules
sf_slice     seed 2      46           0            21,807 in 11 rules
sf_slice     seed 3      46           0            22,251 in 11 rules
sf_top       first       429 of 2,142 0            335,263 in 17 rules
sf_top       seed 2      429          0            338,360 in 17 rules
sf_top       seed 3      429          0            335,697 in 17 rules
============ =========== ============ ============ ==============================

No draw found a marker outside the rules that stock blocks break too. The
first draw of the top is that of the release run r27. At the slice the three
draws checked 90 of the 228 windows, and at the top 872 of the 2,142 (each top
draw took about 80 minutes on seven cores); the other windows, 138 and 1,270,
were not checked. The draw favours windows with more wires, so later draws
repeat many of the first's.
