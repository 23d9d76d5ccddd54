r45: release 1.1 from a clean checkout
======================================

Release 1.1 is the functional ECO of runs r42 and r43 on release 1.0's routed
databases. Since run r43 (commit 52ca1c3) three things changed, none of them
in the RTL patch or the layout scripts:

- ``test=stray`` gained a case for the slice's surviving mutant 111 of run
  r43's second draw (a result of stream 1 taken in the cycle that a BISnp is
  loaded into the slice's output register, not counted as later, so the
  BISnp waits for it at the top). A BISnp of slice 3 is loaded while a
  lookup of the other stream, pushed one to eleven cycles after the
  eviction's request, leaves the slice, and that stream's result port is
  stalled; the BISnp must leave within 40 cycles. Two copies of the patched
  RTL that emulate the mutant, with the count missed in the load cycle and in
  the cycle before, fail it (at steps 8 and 6); the patched RTL passes. A
  first form of the case that also pushed both requests in the same cycle
  failed on the patched RTL as well, since the slice may then look up the
  other stream's request first, and its result is earlier: those steps were
  left out (commit 25e52e7).
- The mutant proofs take the RTL as a variable, and ``make
  mutant-proofs-eco`` runs every proof of release 1.0's survivors on the
  patched RTL, whose ``sf_out``, ``sf_tracker`` and ``sf_slice`` the slice's
  proofs read (all passed in 10 minutes by hand, commit 24c2044), with the
  idle proof's bad input on the patched RTL, which must fail.
- ``make signoff`` runs the sign-off command's runs beside the make steps:
  release 1.0's two levels and their march in one background chain,
  release 1.1's two configurations and their march in another once the ECO
  is built and its make checks have run, and the own checks of both releases
  in the foreground, so that no two makes run at once (commit cf3340c). A
  first start of this run on commit 24c2044, one step after another, was
  stopped after 1 h 50 min, at the top's sign-off run, since it would have
  ended after this session's time.

The run
-------

A fresh clone of commit cf3340c, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_ARGS=--release HANDOFF_RUN=r45
ECO_HANDOFF_RUN=r45`` (six cores a sign-off run, the default). It built
release 1.0 and its hand-off views in 487 s and release 1.1's ECO and its
hand-off set in 501 s, at the thread counts that the Makefile pins. The
routed DEFs are byte for byte those of earlier runs:

============ ============================ ============================
level        release 1.0 (runs r22, r23)  release 1.1 (run r43)
============ ============================ ============================
``sf_slice`` 67b636224458686da55d7507610f35e6 f602e5ebfac3ad941fd2ff2ca2e6097b
``sf_top``   23f2ef2e1b0528d75a956e4180a81422 cb5fca60526aed22e133cf644279e7d1
============ ============================ ============================

Run r43 did not give the ECO top's checksum; a build of commit 24c2044 in
another folder for run r46 gave the same four.

.. code-block:: text

   == slice-signoff: signoff run signoff/sf_slice.toml -j 6 --release --out build/signoff/sf_slice
      pass (2667 s)
      SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == top-signoff: signoff run signoff/sf_top.toml -j 6 --release --out build/signoff/sf_top
      pass (6424 s)
      SIGNOFF PASS sf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == slice-eco-signoff: signoff run signoff/sf_slice_eco.toml -j 6 --release --out build/signoff/sf_slice_eco
      pass (2502 s)
      SIGNOFF PASS sf_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   == top-eco-signoff: signoff run signoff/sf_top_eco.toml -j 6 --release --out build/signoff/sf_top_eco
      pass (6517 s)
      SIGNOFF PASS sf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

With ``--release`` the sign-off command compared every figure with
``runs/signoff.csv``: the record check passed at all four (19, 20, 20 and 21
figures), so every figure is that of runs r27 (release 1.0) and r43 (release
1.1). Against run r43 the ECO configurations gained the record check, which
``--record`` had left out. The goals passed: the die areas, throughput and
latency at both tops, and the ECO's goal of at most 6 cycles of BISnp wait at
both ECO configurations (6). Both tops' levels checks read their slice's
SIGNOFF PASS, and both ECO configurations' frozen checks passed. The two top
runs went side by side, each with six cores, and each spent most of its time
in its DRC draw of 429 windows (6,505 s at ``sf_top_eco``).

Release 1.0 against release 1.1 in this run's sign-off figures:

================================== ================== ==================
figure                             release 1.0        release 1.1
================================== ================== ==================
setup at SS, slice / top           +101.5 / +72.6 ps  +25.2 / +25.2 ps
hold at FF, slice / top            +14.0 / +14.8 ps   +14.0 / +14.4 ps
cells at synthesis, slice / top    28,863 / 16,510    29,878 / 16,658
slice wire length                  259,020 um         326,920 um
storm power, slice / top           13.31 / 113.5 mW   13.51 / 115.2 mW
evictions per 1,000 cycles         85                 85
lookup latency, unloaded           10 cycles          10 cycles
BISnp wait after its last earlier  not bounded        6 cycles
result
mutants caught, slice: all /       29 of 30 / 18 of   30 of 30 / 18 of
control                            20                 20
mutants caught, top: all / control 28 of 30 / 17 of   28 of 30 / 17 of
                                   20                 20
================================== ================== ==================

The mutants check of ``sf_slice_eco`` made run r43's first draw again: 30 of
30 caught, and 18 of 20 in the control logic, with survivors 93 (``pending !=
'0`` stuck at 0 in ``u_out.busy``) and 94 (the sweeper's set register without
its reset), release 1.0's slice 93 and 95, whose proofs ``make
mutant-proofs-eco`` ran on the patched RTL in this run. At ``sf_top_eco`` the survivors are 8, 31, 92, 93 and 100 (``port_lookup[0]`` kept on a sweep grant of bank 0, survivor 98 of
this run's ``sf_top`` draw, proved by ``make mutant-proof-top97``), all
release 1.0's edits in modules the ECO did not change; the same run of
``make mutant-proofs-eco`` proves them on the patched RTL as ``make
mutant-proofs`` does on release 1.0's. Slice mutant 111 was not drawn this
time, so its new case was not judged by the sign-off command's check.

Own checks
----------

Every own check and bad input of release 1.0 passed (64 steps), with the
figures of run r36: clamps 840 of 840, SLVT 0%, utilization 52.3%, the
four-state runs (RTL, power RTL, and the final netlists: 6,154 cycles, 84
results, 28 snoops, 0 wrong, 0 unknown, in 2,612 s), scan shift through 36
chains, flat timing, SRAM power, the fifteen power-offs, the BIST stuck-cell
run and every mutant proof (620 s). The march runs of release 1.0 gave:

.. code-block:: text

   march_ir: VDD_SF: slice 0.511% + top 1.811% = 2.322% (at most 3.0%) pass
   march_ir: VSS: slice 0.549% + top 1.204% = 1.754% (at most 3.0%) pass
   march_ir: VDD: slice 0.000% + top 0.176% = 0.176% (at most 3.0%) pass

As in every earlier run, the top's march run says SIGNOFF FAIL on its own ir
share (VDD_SF 1.811% against the 1.8% set for the storm), which the step
takes as measured.

Of release 1.1, the ECO's build, hand-off readback (27 view comparisons, 3
access routes, 12 GDS comparisons, 0 failed), both equivalence steps (rtl
and layout EQUIVALENT at both levels), ``eco-bench`` (``bisnp_wait_cycles``
6, 22,220 cycles), ``eco-bench-release`` and the three faults (each failing
as it must), clamps (840 of 840), SLVT share (0%), utilization (53.3%) and
the four-state runs of the patched RTL (0 unknown, 84 results right) passed.

Not run
-------

This record was written with the four-state run of the ECO netlists under
way (it started after the release 1.0 march runs, for which the own checks of
release 1.1 waited in this commit's order; commit e2c9fa3 runs them first),
and the run ended there with the session, so these steps of ``make signoff``
did not run in r45: ``eco-fourstate-netlist``, ``eco-scan-slice``, ``eco-scan-top``,
``eco-flat-timing``, ``eco-sram-power``, ``eco-power-off-bound``,
``eco-mutant-proofs``, the bad inputs ``eco-diff-bad``, ``eco-edit-bad``,
``eco-changes-bad`` and ``eco-mutant-proof-idle-bad``, the ECO's march runs
and ``eco-march-ir``. Each passed in run r43 on the same netlists (the
mutant proofs on the same patched RTL by hand, as above), but that does not
make this run whole: release 1.1 is released only when one ``make signoff``
under ``--release`` passes every step.

Not checked here
----------------

The sweeper's BISnps are not checked against earlier results by the bench,
and the new case's 40-cycle limit is its own choice. No DRC draw at
``sf_top_eco`` was made beyond sign-off's own (run r46 covers the slice).
