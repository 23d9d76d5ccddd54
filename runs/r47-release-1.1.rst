r47: release 1.1 from a clean checkout, whole
=============================================

Run r45 gave SIGNOFF PASS at all four configurations but ended with the
session before the last own checks of release 1.1. This run is the same
``make signoff`` under ``--release`` from a clean checkout, run to its end.
Between run r45's commit cf3340c and this run's commit 4c249c9, the design,
the ECO patch, the layout scripts and the checks did not change; commit
e2c9fa3 moved the wait for release 1.0's sign-off chain behind release 1.1's
own checks, and the rest were records and documents.

The run
-------

A fresh clone of commit 4c249c9, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_ARGS=--release HANDOFF_RUN=r47
ECO_HANDOFF_RUN=r47`` (six cores a sign-off run, the default), from 20:16 to
23:39 (203 minutes). It ended with:

.. code-block:: text

   signoff steps failed:
   93 passed, 0 failed

It built release 1.0 and its hand-off views in 298 s and release 1.1's ECO
and its hand-off set in 521 s, at the thread counts that the Makefile pins.
The routed DEFs are byte for byte those of runs r22, r23, r43 and r45:

============ ================================ ================================
level        release 1.0                      release 1.1
============ ================================ ================================
``sf_slice`` 67b636224458686da55d7507610f35e6 f602e5ebfac3ad941fd2ff2ca2e6097b
``sf_top``   23f2ef2e1b0528d75a956e4180a81422 cb5fca60526aed22e133cf644279e7d1
============ ================================ ================================

Both hand-off manifests name commit 4c249c9 and run r47, and both sets read
back with 27 view comparisons, 3 access routes without a violation and 12
GDS comparisons, 0 failed.

Sign-off command
----------------

.. code-block:: text

   == slice-signoff: signoff run signoff/sf_slice.toml -j 6 --release --out build/signoff/sf_slice
      pass (3082 s)
      SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == top-signoff: signoff run signoff/sf_top.toml -j 6 --release --out build/signoff/sf_top
      pass (5876 s)
      SIGNOFF PASS sf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == slice-eco-signoff: signoff run signoff/sf_slice_eco.toml -j 6 --release --out build/signoff/sf_slice_eco
      pass (2639 s)
      SIGNOFF PASS sf_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == top-eco-signoff: signoff run signoff/sf_top_eco.toml -j 6 --release --out build/signoff/sf_top_eco
      pass (6076 s)
      SIGNOFF PASS sf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed at all four (19, 20, 20 and 21 items), so every
recorded figure is that of runs r27 (release 1.0) and r43 (release 1.1).
The goals passed: the die areas, throughput (85 evictions per 1,000 cycles,
at least 80) and unloaded latency (10 cycles, at most 12) at both tops, and
the ECO's BISnp wait of at most 6 cycles at both ECO configurations (6).
Both tops' levels checks read their slice's SIGNOFF PASS of this run, and
both ECO configurations' frozen checks passed (4 items at the slice, 5 at
the top). The figures:

================================== ================== ==================
figure (this run)                  release 1.0        release 1.1
================================== ================== ==================
setup at SS, slice / top           +101.5 / +72.6 ps  +25.2 / +25.2 ps
hold at FF, slice / top            +14.0 / +14.8 ps   +14.0 / +14.4 ps
storm IR drop, slice / top         0.36% / 1.53%      0.36% / 1.56%
storm power, slice / top           13.31 / 113.5 mW   13.51 / 115.2 mW
mutants caught, slice: all /       29 of 30 / 18 of   30 of 30 / 18 of
control                            20                 20
mutants caught, top: all / control 28 of 30 / 17 of   28 of 30 / 17 of
                                   20                 20
DRC windows drawn, slice / top     46 of 228 / 429 of 46 of 228 / 429 of
                                   2,142, 0 markers   2,142, 0 markers
================================== ================== ==================

The mutants check made the draws of run r45: survivors 30, 93 and 94 at
``sf_slice``; 93 and 94 at ``sf_slice_eco``; 8, 31, 92, 93 and 98 at
``sf_top``; 8, 31, 92, 93 and 100 at ``sf_top_eco``. Each has its proof in
``make mutant-proofs`` and ``make mutant-proofs-eco``, which passed in this
run. Slice mutant 111 of run r43 was not drawn, so its bench case was again
not judged by the sign-off command's check.

Own checks
----------

All 93 steps passed: 62 of release 1.0 (with its sign-off and march runs,
and 41 bad inputs that must fail, and failed) and 31 of release 1.1 (with its
sign-off and march runs, 4 bad inputs that must fail, and the patched bench
on release 1.0's RTL and with three faults, each of which must fail, and
failed). Release 1.1's own checks, on the ECO's netlists and patched RTL:

==================================== =========================================
step                                 result
==================================== =========================================
equivalence, both levels             rtl and layout EQUIVALENT
``eco-bench`` and its three faults   BISnp wait 6 cycles in 22,220; each fault
                                     fails; release 1.0's RTL fails the
                                     patched bench
clamps, SLVT share, utilization      840 of 840, 0%, 53.3%
four-state, patched RTL              0 unknown, 84 results right
four-state, ECO netlists             6,154 cycles, 84 results, 28 snoops, 0
                                     wrong, 0 unknown (1,806 s)
scan shift                           slice 4 chains, 6,456 flops; top 36
                                     chains, 55,444 flops; 0 mismatches
flat timing, every mode              +8.9 ps setup at SS (+24.8 ps across the
                                     slice edge), +12.1 ps hold at FF
SRAM power                           2.72 mW a macro at every-cycle access
power-off runs                       15 of 15 within the bound; full filter,
                                     slow host: 48,696 cycles (bound 76,545)
mutant proofs on the patched RTL     pass (490 s), and the idle proof's bad
                                     input fails
``eco-diff-bad``, ``eco-edit-bad``,  each fails, as it must
``eco-changes-bad``
march IR sum                         VDD_SF 0.511% + 1.828% = 2.339%, VSS
                                     0.549% + 1.216% = 1.765%, VDD 0.176%
                                     (at most 3%)
==================================== =========================================

Release 1.0's march sum gave VDD_SF 0.511% + 1.811% = 2.322%, VSS 1.754%
and VDD 0.176%. As in every earlier run, each top's march run says SIGNOFF
FAIL on its own ir share (VDD_SF 1.811% and 1.828% against the 1.8% set for
the storm), which the step takes as measured; the sum over both levels is
the requirement, and it is met.

Not checked here
----------------

The sweeper's BISnps are not checked against earlier results by the bench,
and the stray case's 40-cycle limit is its own choice. No DRC draw at
``sf_top_eco`` was made in this run beyond sign-off's own (run r46 covers
the slice; run r49, after this one, made two more at the top).
The run printed no ``march_ir`` lines in its summary (the step's filter does
not pass them); they were read from the steps' logs.
