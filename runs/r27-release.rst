r27: release 1.0, make signoff from a clean checkout
====================================================

A fresh clone of commit 2113ed2, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12 HANDOFF_RUN=r27``.
It built both levels and their hand-off views in 322 s, with the thread counts
that the Makefile pins, and the routed DEFs are byte for byte those of runs
r22 and r23 (md5 67b63622... for the slice, 23f2ef2e... for the top). The
sign-off command then ran with ``--release`` at each level, comparing every
figure with ``runs/signoff.csv``:

.. code-block:: text

   == slice-signoff: signoff run signoff/sf_slice.toml -j 12 --release --out build/signoff/sf_slice
      pass (1238 s)
      SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == top-signoff: signoff run signoff/sf_top.toml -j 12 --release --out build/signoff/sf_top
      pass (3810 s)
      SIGNOFF PASS sf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both die-area goals, the levels check and the record check passed. Figures:
slice setup +101.5 ps at SS and hold +14.0 ps at FF, 20,257 um2; top setup
+72.6 ps and hold +14.8 ps, 209,830 um2; storm IR drop 0.36% in the slice and
1.53% on the top's VDD_SF. The gate-level runs include the new BIST marches
with stuck cells.

The manifest of the hand-off views names commit 2113ed2 and run r27, and the
readback check passed (27 view comparisons, 3 access routes with no
violation, 12 GDS comparisons).

Of the run's 37 steps, 35 passed: the build, the readback check, both
sign-off runs, the clamp, SLVT and utilization checks (52.3%), the four-state
reset run, scan shift through all 36 chains (54,788 flops, no mismatch), flat
timing (+72.9 ps setup at SS, +14.5 ps hold at FF), SRAM power (2.72 mW a
macro), the power-off bound (five fills within it), BIST with a stuck cell in
each bank, the mutant proofs, the march IR runs and their sum (2.32% on the
switched rail), and every bad input, each failing as it must.

.. code-block:: text

   == fourstate-power-rtl: make fourstate-power-rtl
      FAIL (1 s)
      | ERROR: tests/fourstate/sf_top_power_tb.sv:326: power-on: pm_slice_on_ack not 1 after 2000 cycles
   == march-ir: make march-ir
      pass (1 s)
   signoff steps failed: fourstate-power-rtl fourstate-netlist
   35 passed, 2 failed

The four-state power runs of the RTL and of the netlists failed because their
testbench still allowed power-on 2,000 cycles, set when the clear took 256.
The netlist run was stopped once the RTL run had shown the cause. Both were
repeated after the limit was raised, in run r29. The top's march run says
SIGNOFF FAIL on its own share (VDD_SF 1.811% against 1.8%), which the step
takes as measured; ``make march-ir`` judges the sum. The run took 2 h 20 min.
