r31: make signoff from a clean checkout, every step passing
============================================================

Release 1.0 (run r27) signed off both levels, but two of its 37 steps, the
four-state power runs, failed on their own testbench's power-on limit, and
passed only when repeated after the limit was raised (run r29). This run
repeats the whole sign-off on the commit that holds that fix, so that one run
shows every step passing.

A fresh clone of commit a1c5948, with ``build/`` linked to an empty folder and
an empty home folder, ran ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=12 HANDOFF_RUN=r31``. It built both levels and their hand-off
views in 315 s at the thread counts that the Makefile pins, and the routed
DEFs are byte for byte those of runs r22, r23 and r27 (md5 67b63622... for the
slice, 23f2ef2e... for the top). The hand-off manifest names commit a1c5948
and run r31.

.. code-block:: text

   == slice-signoff: signoff run signoff/sf_slice.toml -j 12 --release --out build/signoff/sf_slice
      pass (1699 s)
      SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == top-signoff: signoff run signoff/sf_top.toml -j 12 --release --out build/signoff/sf_top
      pass (3806 s)
      SIGNOFF PASS sf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == fourstate-power-rtl: make fourstate-power-rtl
      pass (1 s)
      fourstate: rtl, 6154 cycles, 84 results, 28 snoops, 0 wrong, 0 unknown
   == fourstate-netlist: make fourstate-netlist
      pass (1719 s)
      fourstate: netlist, 6154 cycles, 84 results, 28 snoops, 0 wrong, 0 unknown
   signoff steps failed:
   37 passed, 0 failed

With ``--release`` the sign-off command compared every figure with
``runs/signoff.csv`` (the record check passed at both levels), and both
die-area goals and the top's levels check passed. Every line that the steps
print is the same as in run r27, apart from the two four-state runs and the
times:

============================== ==========================================
step                           figures
============================== ==========================================
hand-off readback              27 view comparisons, 3 access routes with
                               0 violations, 12 GDS comparisons, 0 failed
clamps                         840 output bits, 0 violations
utilization                    52.3% of 20,257 um2
scan shift                     36 chains, 54,788 flops, 0 mismatches
flat timing                    +72.9 ps setup at SS, +14.5 ps hold at FF
SRAM power                     2.720 mW a macro at SS, 2.722 at TT
march IR, both levels          VDD_SF 0.511% + 1.811% = 2.322%,
                               VSS 1.754%, VDD 0.176%
============================== ==========================================

Every bad input failed as it must (16 of the 37 steps). The top's march run
says SIGNOFF FAIL on its own ir share (VDD_SF 1.811% against the 1.8% set for
the storm), which the step takes as measured; ``make march-ir`` judges the
sum against 3%. The run took 2 h 23 min, with other work on the machine during
its first half hour. The DRC draws of run r25 were made on these same
layouts, and no further draw was run.
