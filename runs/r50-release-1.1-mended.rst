r50 to r53: release 1.1 with the mended tracker count and timed enables
=======================================================================

Commit 95584e6 changes release 1.1 in three ways. A new tracker entry takes
the results already queued in its slice (``pending - taken_q``) instead of
``results_pending_next``, which counted the result written in the allocating
cycle, the allocating lookup's own, as an earlier one. The bench measures the
BISnp wait where it is longest, with earlier results still in the slice when
the victim is chosen. The top's func and bist modes no longer hold the clamp
enables and the slice clock-gate enables by case analysis.

Timing before the release run (r52)
-----------------------------------

Sign-off's timing group (``--only timing``) ran on the working tree's build,
whose four DEFs are byte for byte those of run r50:

============== ============ =========== ==================== ==========
configuration  setup at SS  hold at FF  timed endpoints      exceptions
============== ============ =========== ==================== ==========
``sf_top``     +72.6 ps     +14.8 ps    38,594 (was 38,578)  16 (was 20)
``sf_slice_eco`` +32.8 ps   +14.0 ps    40,848               7
``sf_top_eco`` +37.2 ps     +14.8 ps    38,594               16
============== ============ =========== ==================== ==========

All 8 timing checks passed in each. At ``sf_top`` the worst slacks are those
of release 1.0's run r27; the 16 new endpoints are the eight clock-gate
enables and the clamp paths that case analysis had removed. Release 1.1's
setup slack rises from +25.2 ps (runs r43 and r47) to +32.8 ps at the slice
and +37.2 ps at the top, because the ECO's synthesis and repair came out
differently (30,408 cells at synthesis instead of 29,878).

The release run (r50)
---------------------

A fresh clone of commit 95584e6, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_ARGS="--release --record" HANDOFF_RUN=r50
ECO_HANDOFF_RUN=r50`` from 20:34 to 22:22. It ended with:

.. code-block:: text

   signoff steps failed: slice-signoff top-signoff march-ir slice-eco-signoff top-eco-signoff eco-march-ir
   88 passed, 6 failed

The sign-off command refused all four sign-off runs at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``--record`` has to run on its own, before a ``--release`` run can compare
with the new figures. Without the slices' whole-run reports, both tops' march
runs failed to read the slice power (``macro.report: there is no file
build/signoff/sf_slice/report.json``), and so both march IR sums had no top
drop to add. These six steps are misses of this run, not of the design.

Every other step passed. Release 1.0's layouts are byte for byte those of
runs r22 and r23 (``67b63622…`` and ``23f2ef2e…``). The ECO's DEFs are new
(slice ``8c9d7519fd5aea57c4ebf4bb6d96408c``, top
``410cba3cfa04231414130c71d91c4f84``) and equal those of the working tree's
build. The ECO's change check lists 2,268 cells added, 586 removed, 94 resized
and 96 moved at the slice, and 629 added and 478 removed at the top, with 0
faults. The own checks of release 1.1 on its final netlists and patched RTL:

==================================== =========================================
step                                 result
==================================== =========================================
equivalence, both levels             rtl and layout EQUIVALENT
``eco-bench``                        BENCH PASS, ``bisnp_wait_cycles`` 8
four faults, and release 1.0's RTL   each makes the bench fail, as it must,
                                     the new fault ``own`` with "no BISnp
                                     within 20 cycles of its last earlier
                                     result"
clamps, SLVT share, utilization      840 of 840, 0%, 53.2%
four-state, ECO netlists             6,154 cycles, 84 results, 28 snoops, 0
                                     wrong, 0 unknown (1,492 s)
scan shift                           slice 4 chains, 6,456 flops; top 36
                                     chains, 55,444 flops; 0 mismatches
flat timing, every mode              +7.9 ps setup at SS (+25.4 ps across the
                                     slice edge), +15.2 ps hold at FF
SRAM power                           2.72 mW a macro at every-cycle access
power-off runs                       15 of 15 within the bound; full filter,
                                     slow host: 48,624 cycles (bound 76,545)
mutant proofs on the patched RTL     pass (500 s), and the idle proof's bad
                                     input fails
``eco-diff-bad``, ``eco-edit-bad``,  each fails, as it must
``eco-changes-bad``
==================================== =========================================

Release 1.0's flat timing, under the modes that now leave the enables free,
gives +72.9 ps setup and +14.5 ps hold, as in run r47. Two slice scan chains
of the ECO still invert, as in run r43.

The BISnp wait
--------------

The bench's wait cases on the mended RTL, in cycles from the acceptance of the
last earlier result to the BISnp's cycle at ``s2m_bisnp``:

============================================================ ======
case                                                         wait
============================================================ ======
every earlier result already in the top (the earlier case)   5
behind an earlier hit of another LD, own result held or open 4 to 5
1 or 3 earlier results in the slice, on one stream           4
4, 5 or 7 earlier results in the slice, on one stream        7
4 earlier results on each stream, stream 0 opened first      8
============================================================ ======

The 8-cycle case misses the goal of at most 6. From the cycle the entry's
earlier count reaches zero, the BISnp takes the age, the choice, the load, the
output register, its first cycle, the registered grant and the port register,
while the last earlier result needs fewer cycles from the slice to its port.
The miss is listed in ``signoff/pending``. On the unmended RTL the bench stops
at its error limit: every case whose own result is held fails with "no BISnp
within 20 cycles of its last earlier result".

Whole sign-off runs with ``--record`` (r51)
-------------------------------------------

On run r50's build, ``signoff run`` with ``--record`` ran whole at
``sf_slice_eco`` (-j 10, 23 minutes) and then ``sf_top_eco`` (-j 12, 66
minutes), and wrote both configurations' figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN sf_slice_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN sf_top_eco (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record
         fail bench_bisnp_wait_cycles: 8 (at most 6) [open: release 1.1 goal missed: ...]
         fail sf_slice: build/signoff/sf_slice_eco/report.json says OPEN [open: listed at the block's level]

Every other check passed, among them the ECO slice's frozen check (4 items)
and the ECO top's (5), the bench, coverage, gate-level simulation, DRC on
sign-off's own draw (46 of 228 slice windows and 429 of 2,142 top windows),
LVS and the goals of latency (10 cycles) and throughput (85). The mutants
check left survivors 93 and 94 at the slice and 8, 31, 92, 93 and 100 at the
top, the draws of run r47, each with its proof in ``make mutant-proofs-eco``.

============================== =================== ===================
figure                         r47                 r51
============================== =================== ===================
setup at SS, slice / top       +25.2 / +25.2 ps    +32.8 / +37.2 ps
hold at FF, slice / top        +14.0 / +14.4 ps    +14.0 / +14.8 ps
storm IR, slice VSS / top      0.36% / 1.56%       0.36% / 1.55%
VDD_SF
storm power, slice / top       13.51 / 115.2 mW    13.50 / 115.1 mW
slice cells at synthesis       29,878              30,400
slice wire length              326,917 um          325,327 um
``bench_bisnp_wait_cycles``    6                   8
============================== =================== ===================

With the ECO slice's whole-run report in place, the ECO top's march run
(``--only power,ir``) and ``make march-ir`` formed release 1.1's march sum:

.. code-block:: text

   march_ir: VDD_SF: slice 0.511% + top 1.828% = 2.338% (at most 3.0%) pass
   march_ir: VSS: slice 0.549% + top 1.215% = 1.765% (at most 3.0%) pass
   march_ir: VDD: slice 0.000% + top 0.176% = 0.176% (at most 3.0%) pass

The top's march run says SIGNOFF FAIL on its own share (VDD_SF 1.8276%
against 1.8%), as in every earlier run.

Not checked here
----------------

No ``--release`` run was made at any configuration after the change, and
release 1.0's levels had no whole sign-off run under the new modes, so
release 1.0's march sum was not formed again. With the goal's row in
``signoff/pending``, a ``--release`` run at either ECO configuration fails on
that open item. No DRC draw beyond sign-off's own was made on the new ECO
layouts.

CI (r53)
--------

``bash .ci/run`` on a fresh clone of commit caa4a03, with only PATH set and an
empty HOME, passed 11 of 11 steps in about 27 minutes, among them the bench of
both ECO configurations on the mended sources.
