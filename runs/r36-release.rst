r36: make signoff from a clean checkout of the current design
==============================================================

Run r31 passed every step of ``make signoff`` on commit a1c5948. Since then
the power-off check gained ten power-offs with lookups and a bound derived
again from the RTL (run r32), and the mutant proofs gained the condition of
top survivor 98 (run r33) and the six remaining survivors (run r35), each with
bad inputs that must fail. The RTL and the layout scripts did not change. This
run repeats the whole sign-off on commit 7f411ce, which holds all of that, so
that one run shows every step of the current ``make signoff`` passing. An
earlier attempt on commit 663c4b9 (run r34) was cut off by a machine stop.

A fresh clone of commit 7f411ce, with ``build/`` linked to an empty folder and
an empty home folder, ran ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=12 HANDOFF_RUN=r36``. It built both levels and their hand-off
views in 220 s at the thread counts that the Makefile pins. The routed DEFs are
byte for byte those of runs r22, r23, r27 and r31 (md5 67b63622... for the
slice, 23f2ef2e... for the top), and the hand-off manifest names commit
7f411ce and run r36.

.. code-block:: text

   == slice-signoff: signoff run signoff/sf_slice.toml -j 12 --release --out build/signoff/sf_slice
      pass (1071 s)
      SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == top-signoff: signoff run signoff/sf_top.toml -j 12 --release --out build/signoff/sf_top
      pass (2146 s)
      SIGNOFF PASS sf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == fourstate-netlist: make fourstate-netlist
      pass (1703 s)
      fourstate: netlist, 6154 cycles, 84 results, 28 snoops, 0 wrong, 0 unknown
   == mutant-proofs: make mutant-proofs
      pass (336 s)
   power_bound: every run passed
   march_ir: VDD_SF: slice 0.511% + top 1.811% = 2.322% (at most 3.0%) pass
   signoff steps failed:
   53 passed, 0 failed

With ``--release`` the sign-off command compared every figure with
``runs/signoff.csv`` (the record check passed at both levels), and both
die-area goals and the top's levels check passed. The 53 steps are the 37 of
run r31, two more bad inputs of the power-off check and fourteen more of the
mutant proofs. Every figure that the steps print is that of runs r27 and r31:

============================== ==========================================
step                           figures
============================== ==========================================
sign-off, slice                setup +101.5 ps at SS, hold +14.0 ps at FF,
                               20,257 um2 (goal 20,300)
sign-off, top                  setup +72.6 ps at SS, hold +14.8 ps at FF,
                               209,830 um2 (goal 210,000)
hand-off readback              27 view comparisons, 3 access routes with
                               0 violations, 12 GDS comparisons, 0 failed
clamps                         840 output bits, 0 violations
utilization                    52.3% of 20,257 um2
scan shift                     36 chains, 54,788 flops, 0 mismatches
flat timing                    +72.9 ps setup at SS, +14.5 ps hold at FF
SRAM power                     2.720 mW a macro at SS
power-off bound                fifteen power-offs, each within the bound,
                               the figures of run r32
march IR, both levels          VDD_SF 0.511% + 1.811% = 2.322%,
                               VSS 1.754%, VDD 0.176%
============================== ==========================================

Every bad input failed as it must (32 of the 53 steps). As in every earlier
run, the top's march run says SIGNOFF FAIL on its own ir share (VDD_SF 1.811%
against the 1.8% set for the storm), which the step takes as measured, and
``make march-ir`` judges the sum against 3%. The run took 1 h 41 min, with
property proofs of at most two threads beside it for most of that time and
the CI test of run r38 for 17 minutes near its end. No DRC draw beyond sign-off's own
was made, and the draws of run r25 were made on these same layouts.

The condition proof of run r37 came after this commit and is not part of
``make signoff``.
