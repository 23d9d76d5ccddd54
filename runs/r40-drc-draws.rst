r40: more DRC draws on the release layouts
==========================================

Sign-off's drc check runs the kit's deck on a drawn fifth of the die's 10 um
windows, favouring those that hold more wires. Run r25 added two draws at each
level and reached about 40% of each die. This run made further draws with
``signoff run ... --only drc --seed N``, each with its own ``--out``, on the
layouts of run r36, which are byte for byte those of the release run r27. The
draws of seeds 2 and 3 were made again, because their window lists had not
been kept. They drew the same windows as in run r25 (the same counts of new
windows and of markers not judged), so the draw depends on the seed alone.
``make drc-windows`` counts the union from each draw's window clips:

.. code-block:: text

   build/signoff/sf_slice/drc: 46 windows, 46 not drawn before
   so/slice_drc_seed2/drc: 46 windows, 30 not drawn before
   so/slice_drc_seed3/drc: 46 windows, 14 not drawn before
   so/slice_drc_seed4/drc: 46 windows, 14 not drawn before
   so/slice_drc_seed5/drc: 46 windows, 6 not drawn before
   so/slice_drc_seed6/drc: 46 windows, 6 not drawn before
   so/slice_drc_seed7/drc: 46 windows, 3 not drawn before
   so/slice_drc_seed8/drc: 46 windows, 3 not drawn before
   drc_windows: 8 runs drew 122 of the die's 228 windows (53.5%), 12 columns by 19 rows
   build/signoff/sf_top/drc: 429 windows, 429 not drawn before
   so/top_drc_seed2/drc: 429 windows, 249 not drawn before
   so/top_drc_seed3/drc: 429 windows, 194 not drawn before
   so/top_drc_seed4/drc: 429 windows, 176 not drawn before
   so/top_drc_seed5/drc: 429 windows, 155 not drawn before
   drc_windows: 5 runs drew 1203 of the die's 2142 windows (56.2%), 51 columns by 42 rows

============ =========== ============ ============ ==============================
level        draw        windows      markers      not judged (stock rules)
============ =========== ============ ============ ==============================
sf_slice     seed 2      46           0            21,807 in 11 rules
sf_slice     seed 3      46           0            22,251 in 11 rules
sf_slice     seed 4      46           0            22,192 in 11 rules
sf_slice     seed 5      46           0            22,992 in 12 rules
sf_slice     seed 6      46           0            22,733 in 11 rules
sf_slice     seed 7      46           0            23,825 in 11 rules
sf_slice     seed 8      46           0            22,250 in 11 rules
sf_top       seed 2      429          0            338,360 in 17 rules
sf_top       seed 3      429          0            335,697 in 17 rules
sf_top       seed 4      429          0            342,413 in 17 rules
sf_top       seed 5      429          0            341,009 in 17 rules
============ =========== ============ ============ ==============================

No draw found a marker outside the rules that stock blocks break too. The
first draw at each level is that of run r36. At the slice eight draws checked
122 of the 228 windows (53.5%), the last two adding only three each. Of the
106 windows never drawn, 61 lie at least half over the SRAM macros (a count
made for this record from the macros' places in the DEF, which ``make
drc-windows`` does not make), which the deck takes as their LEF pins alone, so
45 windows of standard cells and wiring were not checked. At the top five
draws checked 1,203 of the 2,142 windows (56.2%), and 939 were not checked.
Each slice draw took about 40 minutes on one core and each top draw about 55
minutes on six cores, two or three side by side. Each further draw adds fewer
new windows, since the draw favours windows with more wires.
