Run history
===========

The README gives the state of each release. This page keeps how each release got
there, run by run; each run has a line in ``runs.csv`` and, where it decided
something, a record of its own in this folder.

Release 1.0
-----------

**Signed off.** Release 1.0 is commit 2113ed2. From a clean checkout with an
empty build folder, ``make signoff SIGNOFF_ARGS=--release`` (run r27) built
both levels, their hand-off views and the readback check, and ran the sign-off
command with ``--release`` at ``sf_slice`` and at ``sf_top``: both said SIGNOFF
PASS, with the die-area goals, the record and, at the top, the levels check.
Of the 37 steps of the run (2 h 20 min), 35 passed, every bad input among
them failing as it must. Two failed on a limit of their own testbench, which
still waited 2,000 cycles for power-on where the clear now takes 2,048: the
four-state power runs of the RTL and of the final netlists.
The limit was raised to the Specification's bound (commit 7cb1fbd, a test
file alone), and both passed on the same build (run r29).

Run r31 repeated the whole ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of commit a1c5948, which holds that fix, and all 37 steps passed:
SIGNOFF PASS at both levels with the goals, the record and the levels check,
and every own check and bad input. Its figures are those of run r27, line for
line. The layouts of runs r22, r23, r27 and r31 are identical (same DEF
checksums), so the DRC draws of run r25 are of the release layouts.

Run r36 repeated it from a clean checkout of commit 7f411ce, which adds
power-offs with lookups and the bound derived again from the RTL (run r32)
and proofs of every surviving mutant (runs r33 and r35), with their bad
inputs. All 53 steps passed, SIGNOFF PASS at both levels with the goals, the
record and the levels check, in 1 h 41 min. The RTL and the layout scripts
are those of release 1.0, the layouts are identical again, and every figure
is that of run r27. The figures below come from run r27 unless a row names
another run.

.. list-table::
   :header-rows: 1

   * - level
     - checks
     - setup at SS
     - hold at FF
     - die
     - run
   * - ``sf_slice``
     - SIGNOFF PASS, 29 checks
     - +101.5 ps
     - +14.0 ps
     - 112.482 x 180.09 um, 20,257 um2 (goal 20,300)
     - r27, r31 (a1c5948), r36 (7f411ce)
   * - ``sf_top``
     - SIGNOFF PASS, 30 checks, levels on the slice run
     - +72.6 ps
     - +14.8 ps
     - 500.418 x 419.31 um, 209,830 um2 (goal 210,000)
     - r27, r31 (a1c5948), r36 (7f411ce)



The project's own checks
------------------------

These cover what the sign-off command does not measure. ``make signoff`` runs
each, and each was seen to fail on a bad input from ``tests/cases/`` (the
targets named in ``scripts/signoff.sh`` that must fail).

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - result
     - run
   * - hand-off views read back as integration reads them
     - ``handoff-check``
     - 27 view comparisons, 3 access routes with 0 violations, 12 GDS comparisons, 0 failed
     - r27
   * - scan shift through every chain of the final netlists
     - ``scan-shift-slice``, ``scan-shift-top``
     - 4 chains and 6,374 flops in the slice, 36 chains and 54,788 flops in the top with its slices, no mismatch
     - r27
   * - four-state run of the final netlists
     - ``fourstate-netlist``
     - 0 unknown; results and snoops right (failed in r27 on its own testbench's power-on limit, repeated after the fix)
     - r29
   * - four-state reset and power runs of the RTL
     - ``fourstate-rtl``, ``fourstate-power-rtl``
     - 0 unknown (the power run repeated as the netlist's)
     - r27, r29
   * - flat timing, both netlists with each slice's SPEF by instance path, SS and FF, every mode
     - ``flat-timing``
     - pass, figures in the table above
     - r27
   * - SLVT share per level and in total
     - ``check-vt``
     - 0% at each level and in total (RVT and LVT only)
     - r27
   * - slice utilization within one point of 53%
     - ``check-util``
     - 52.3%
     - r27
   * - every slice output through a clamp
     - ``check-clamps``
     - 840 of 840, each gate on its clamp's enable (scan outputs on ``test_mode``)
     - r27
   * - SRAM power against 2.0 mW
     - ``sram-power``
     - 2.72 mW a macro (1.36 times)
     - r27
   * - power-off time against the Specification's bound
     - ``power-off-bound``
     - fifteen power-offs, five with the request ports idle and ten with lookups during the sweep, each within the bound (48,867 cycles against 92,929 for a full filter, random lookups and a slow host)
     - r32, r36
   * - BIST finds exactly the SRAM with a stuck cell, one in each bank
     - ``bist-stuck``
     - pass
     - r27
   * - IR drop in the march and its clear, both levels together
     - ``march-ir``
     - VDD_SF 2.32%, VSS 1.75%, VDD 0.18%, each at most 3% (the top's own check reads 1.81% against its storm share of 1.8%; see Open)
     - r27
   * - proofs of the mutants that the bench can't see, and of their conditions
     - ``mutant-proofs``
     - pass: slice 94 and top 98 (run r26), the condition of top 98 (run r33), top 8, 31, 92 and 93 and slice 30 and 93 (run r35), the clear's order for slice 30 (run r39)
     - r36, r39
   * - DRC windows that sign-off's draws covered
     - ``drc-windows``
     - 0 markers in every draw: eight draws drew 122 of the slice's 228 windows, five drew 1,203 of the top's 2,142
     - r25, r40



RTL freeze
----------

The RTL was frozen at commit df43f49 and changed once since, with a report as
the reason: the clear and the BIST march take the SRAMs in turn (commit
e8b07c6, the IR drop of run r21). Runs r22 to r27 were made on it.

Closed at release 1.0, in detail
--------------------------------

- Specification (``doc/plan.rst``, ``doc/interface.rst``), the review table
  (``doc/design_review.rst``) with findings R1 to R15 and S1 to S6 and the test
  or run that covers each, integration notes (``doc/integration.rst``), and the
  protocol models (``make model``), which pass with every rule on.
- RTL of both levels and the self-checking testbench with its reference
  model. Sign-off's bench, coverage, mutants and gate-level simulation pass at
  both levels, and the function checks run in CI.
- Constraints for both levels and every mode, each timing exception with its
  reason.
- Both levels routed to GDS at the 53% outline, with scan, clock trees, the
  VDD_SF grid of the slice and the split M8 and M9 mesh of the top fed at the
  bumps, a post-route ECO stage that logs what it changed, and the top's
  floorplan reading its power domains, supplies and isolation from the UPF.
- The clear and the BIST march take a slice's SRAMs in turn, one a cycle: with
  every SRAM busy they put 4.46% on the switched rail (run r21), now 2.32%
  (run r24).
- Hand-off views (``make handoff``): GDS, LEF with open pins, Liberty at SS, TT
  and FF (each corner written in a session of its own), routed and synthesized
  netlists, SPEF, mode SDCs and the UPF of both levels, with a manifest of
  checksums and the run that made them; ``make handoff-check`` reads them back.
- ``make signoff`` builds both levels from a clean checkout, runs the sign-off
  command at each and every own check, and checks that each bad input still
  fails. Release 1.0 is its run r27 with ``--release``, and run r36 passed
  all 53 steps of ``make signoff`` at commit 7f411ce. Ten steps added since
  (the clear-order proof and its nine bad inputs) ran on their own in run
  r39.

Open at release 1.0, in detail
------------------------------

No sign-off item is open (there is no ``signoff/pending``), and ``flow/pending``
lists no miss of the floorplan and scan targets. What is open lies outside
the sign-off command:

- Sizes above the requirements' estimates: the slice has 33,308 placed cells
  against about 25,000 and the top 23,793 against about 15,000, so the
  outlines are larger than the architecture's first 105 x 168 um and 470 x
  395 um. Nothing was padded or cut.
- SRAM power at every-cycle access is above the requirements' 2.0 mW by the
  kit's view, and that view charges no internal energy to the address and data
  pins (about 0.8 mW more). SRAM timing and power in every figure rest on the
  kit's typical-only view and are estimates.
- In the march a slice draws 1.18 times its storm power, mostly in registers
  that load every cycle, so the top's own IR check in the march run reads
  1.81% on VDD_SF against the 1.8% share that was set for the storm. The
  requirement (3% over both levels, at up to 1.25 times the storm's power) is
  met; loading the bank ports only for the SRAM in turn would take the march
  below the storm, and is not done.
- UPF: the three supply regions stay hand-drawn (the router's reader gives a
  domain one rectangle), it inserts no isolation (the clamps are AND2 cells,
  which ``make check-clamps`` checks), and the slice's own UPF is read by no
  tool.
- DRC: sign-off draws a fifth of the die's 10 um windows, favouring those with
  more wires. With further draws, 122 of the slice's 228 windows (eight draws)
  and 1,203 of the top's 2,142 (five draws) were checked, with no marker (runs
  r25 and r40), and the rest was not. At the slice the last draws added three
  windows each, and 61 of the 106 never drawn lie mostly over the SRAM
  macros, which the deck takes as their pins alone.
- Mutants that survive the sign-off command's check have proofs, some of
  them conditional. Slice 94 is proved equal at the slice's outputs, top 98 at
  the tag path under the rule that no stall follows a sweep grant (run r26),
  a rule proved in every slice of the top (run r33), and top 8 at the top's
  ports and top 31 with its condition proved (run r35). Top 92 and slice 30
  and 93 are proved equal under conditions on their surroundings that are
  argued from the RTL, not proved: invalid entries stay all zeros, the clear
  follows a quiet cycle, and the sequencer reads ``idle`` only after the drain.
  ``make mutant-proof-clear-order`` proves the quiet cycle in the slice under
  the sequencer's port order, and that order from the sequencer for slice 0
  (runs r37 and r39). What stays argued of that condition is the request rule
  (no request reaches a slice between a reset or BIST start and the end of
  the next clear, which rests on the sequencer's drain count) and the top's
  wiring of those ports, which the proof models for slice 0 only.
  Top 93 changes the order of the clear's steps, which the Specification does
  not define; a proof that the clear writes every step once stands in its
  place and passes for the mutant too. The invariant proofs start with every
  register at 0, and the condition proof models the clock gate from the
  kit's Liberty. Top 8 is equal at the RTL's ports only because the slice
  RTL ties its scan outputs low: once scan is inserted, it would block chain 2
  of slice 5 in test mode, and the scan shift run of the final netlists, which
  would see that, is not run on mutants. The message of commit 4457e4b says that its bench test
  catches slice survivor 94; it catches a sweeper without any reset, a
  stronger edit.
- The power-off bound's longest set visits (11 cycles for an empty set, 12
  beyond its entries for an occupied one) and its waits behind earlier
  results (90 cycles in the slice, 11 at the BISnp arbiter) are derived from
  the RTL. No run reached them (10, 10, 47 and 9 at most).
- The power-off bound was exceeded with lookups during the sweep (14,137
  cycles against 14,003, run r32) and was derived again, which nearly doubles
  it for a full filter (92,929 cycles with a slow host). Most of the increase
  comes from the BISnp arbiter, which holds a BISnp behind every result of its
  slice then in the top, later ones included. Holding it only behind results
  older than its own entry would shorten power-off under load; that RTL change
  is not made. The bench's lookups come from ``$random`` with a seed, whose
  sequence differs between simulators, so a Verilator build of the same
  power-offs runs other lookups and measures other times (10,423 against
  19,478 in one case, both within the bound).

Release 1.1
-----------

Release 1.1 holds a BISnp at the arbiter for the earlier results of its slice
alone, as a functional ECO on release 1.0's routed databases. Run r42
checked the patched RTL (models, bench with the review's cases U1 to U4 and
their faults, mutants, power-off runs and the bound derived again), run r43
made the ECO and signed off both ECO configurations without ``--release``,
and run r45 started the whole ``make signoff SIGNOFF_ARGS=--release`` from a
clean checkout of commit cf3340c: release 1.0 again, then the ECO, with
SIGNOFF PASS at ``sf_slice``, ``sf_top``, ``sf_slice_eco`` and
``sf_top_eco``, but it ended with the session before the ECO netlists' own
checks. After commit e2c9fa3 let those checks run beside the top's sign-off
runs, run r47 made the same ``make signoff`` from a clean checkout of commit
4c249c9 to its end: 93 of 93 steps in 203 minutes, the same four verdicts
and figures and byte-identical layouts, and every own check on both
releases' final netlists. Release 1.1 is that run. Run r46 drew four more DRC samples of the ECO slice, and run r49 two of the
ECO top, 0 markers in each. CI runs
the lock, design and bench checks of both ECO configurations on the patched
sources (runs r41 and r44).

Release 1.1's entry count was then found to take the allocating lookup's own
result as an earlier one, so that a BISnp could wait for the whole stall of
its own lookup's result port (design review U5). Commit 95584e6 mends it,
measures the BISnp wait where earlier results are still in the slice (8
cycles against the goal of 6, listed as a miss, U6), and lets the top's func
and bist modes time the clamp and clock-gate enables (U7). Run r52 timed the
new layouts and release 1.0's top under the new modes, run r50 rebuilt both
releases from a clean checkout with every own check passing but had its four
sign-off runs refused for asking for the record and the release bars at
once, and run r51 wrote the new record of both ECO configurations in whole
runs on r50's build.

The miss was then removed rather than listed (U6). Commit d8a2746 lets the
arbiter grant a BISnp in its first cycle and sends a BISnp taken with the
arbiter's staging register, skid entry and port register free straight to
the port register; test=stray then measures 6 cycles wherever earlier results
are still in the slice, and 3 where they are all in the top. The first ECO
layout of that patch was not equivalent to its synthesis: the netlist
comparison had paired two arbiter nets that agree on all 4,096 of its random
patterns and differ only where about a dozen inputs take one set of values,
and only the equivalence proof and sign-off's power run found it. Commit
ce1b5a5 gives the top's comparison 32,768 patterns and keeps the slice's
patch as it was, and both ECO netlists are proved equal (run r54). Run r54
also wrote the record of the new layouts, and of release 1.0's top under the
new modes, and run r55 made ``make signoff SIGNOFF_ARGS=--release`` from a
clean checkout of commit deb3662.
