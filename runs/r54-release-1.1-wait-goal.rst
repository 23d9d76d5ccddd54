r54 to r56: release 1.1 meets its BISnp wait goal
=================================================

Commit d8a2746 changes the top's BISnp arbiter in release 1.1's RTL patch in
two ways, and the slice's patch not at all:

* A BISnp in its first cycle at the arbiter may win the registered grant, so
  that it can be taken in its second cycle. It is still never taken in its
  first cycle, which carries its later counts. A grant that it can't use
  passes to another slice in the next cycle.
* A BISnp taken while the staging register, its skid entry and the port
  register are free, or the port register is leaving, goes straight to the
  port register, with a[8:6] rebuilt in that cycle. Otherwise it waits in the
  staging register as before.

Each takes a cycle off the BISnp's way through the top, where the worst case
(earlier results still in the slice when the victim is chosen) had a BISnp
leave 8 cycles after its last earlier result was accepted.

The working tree (r54)
----------------------

Bench. On the patched sources, test=stray measures 6 cycles in every one of
its 44 cases with earlier results still in the slice (on slices 0 and 5, four
to seven earlier results on one stream or four on each, the own result on
either stream, stalled or open), and 3 cycles in the 28 cases with every
earlier result already in the top. The 7 or 8 that depended on the grant's
state before are gone. The other eleven tests pass, and each of the four
faults (present, first, age, own) still makes the bench fail.

First ECO layout: not equivalent. ``make eco`` gave the same slice (its DEF is
``8c9d7519fd5aea57c4ebf4bb6d96408c``, as in run r50) and a new top. Sign-off's
timing group passed on it (setup +34.7 ps), but its power check failed: the
storm run on the final netlist reported, at cycle 3,260, a BISnp for a line
that neither the host nor the filter holds. ``make eco-equiv-top`` then
found the top's ECO netlist NOT-EQUIVALENT to its synthesis at four bits of
the arbiter's port register (``out_word`` 3, 15, 23 and 29). Netlists written
from each saved stage showed the fault already in the edit stage's database,
so it came from the netlist comparison's patch, which had passed its own
check by simulation. The comparison pairs a new net with an old one when the
two agree on 4,096 random patterns; here two nets differ only where about a
dozen inputs (``test_mode``, ``s2m_bisnp_ready``, the staging and skid flags,
grant bits and others) take one set of values, which neither the patch's
patterns nor the check's new ones reached.

A first repair was tried and dropped. Pairing nets only when their
structural supports also agree, with 16,384 patterns, changed the slice's
patch, whose layout then failed its equivalence proof too, and at the top it
rebuilt 661 endpoints and left the layout 500 ps short of setup.

The repair kept (commit ce1b5a5): ``--chunk`` sets the patterns' width, and
the top's comparison takes 32,768 patterns where the slice keeps 4,096. The
slice's patch, layout and DEF are unchanged. The top's patch adds 672
instances and removes 572, and its layout adds 1,050 cells and removes 572
(0 faults, DEF ``e81025a51b7329edea9a657da2e414a3``). Both ECO netlists are
proved EQUIVALENT to the patched RTL, the RTL step and the layout step each.

Record. Three sign-off runs wrote ``runs/signoff.csv`` with ``--record`` (commit
deb3662):

==================== ================================= ==========================================
configuration        checks run                        figures
==================== ================================= ==========================================
``sf_top``           timing group, on run r50's build  setup +72.6 ps, hold +14.8 ps, 38,594
                                                       timed endpoints, 16 exceptions
``sf_slice_eco``     bench                             ``bisnp_wait_cycles`` 6, 84 evictions per
                                                       slice per 1,000 cycles, 11,686 cycles
``sf_top_eco``       bench, timing, placement,         13 passed; setup +29.4 ps (the port
                     routing, size, power              register from ``s2m_bisnp_ready``), hold
                                                       +14.8 ps, 16,484 cells at synthesis, cell
                                                       area 3,377 um2, wire 522,099 um, 115.2 mW
==================== ================================= ==========================================

The release run (r55)
---------------------

A fresh clone of commit deb3662, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_ARGS=--release HANDOFF_RUN=r55
ECO_HANDOFF_RUN=r55`` from 02:45. The four sign-off runs, each under
``--release``:

================== ============================================= ========
configuration      verdict                                       run time
================== ============================================= ========
``sf_slice``       SIGNOFF PASS, 29 passed                       2,335 s
``sf_top``         SIGNOFF PASS, 30 passed, levels included      5,854 s
``sf_slice_eco``   SIGNOFF PASS, 30 passed                       2,606 s
``sf_top_eco``     SIGNOFF PASS, 31 passed, levels included      6,111 s
================== ============================================= ========

Checks not applicable, as the command gives them: antenna ("the kit has no
antenna rules"), rebuilt (no view listed), faults (none listed), frozen at
release 1.0 ("the configuration freezes nothing") and levels at the slices
(no hardened block inside). The record check passed at all four against
commit deb3662's ``runs/signoff.csv``. Figures of
the runs: setup +101.5 / +72.6 / +32.8 / +29.4 ps at SS, hold +14.0 / +14.8 /
+14.0 / +14.8 ps at FF; storm IR at the ECO top VDD 0.20%, VDD_SF 1.55%, VSS
1.04%; DRC 0 violations on sign-off's draw of 429 of 2,142 top windows; the
ECO top's frozen check lists 1,050 cells added and 572 removed.

Release 1.0's layouts are byte for byte those of runs r22 and r23, and the
ECO's are those of run r54 (slice ``8c9d7519…``, top ``e81025a5…``). Own
checks of release 1.1 on its final netlists and patched RTL:

==================================== =========================================
step                                 result
==================================== =========================================
equivalence, both levels             rtl and layout EQUIVALENT
``eco-bench``                        BENCH PASS, ``bisnp_wait_cycles`` 6
four faults, and release 1.0's RTL   each makes the bench fail, as it must
clamps, SLVT share, utilization      840 of 840, pass, 53.2%
four-state, ECO netlists             6,154 cycles, 84 results, 28 snoops, 0
                                     wrong, 0 unknown (1,292 s)
scan shift                           slice 4 chains, 6,456 flops (two
                                     inverting); top 36 chains, 55,444
                                     flops; 0 mismatches
flat timing, every mode              +7.9 ps setup at SS (+17.7 ps across the
                                     slice edge, into the arbiter's port
                                     register), +15.2 ps hold at FF
power-off bound                      every case met; full filter, slow host
                                     47,122 cycles (48,399 with random
                                     lookups) against 76,545
hand-off set                         27 view comparisons, 3 access routes with
                                     0 violations, 12 GDS comparisons, 0
                                     failed
==================================== =========================================

Release 1.0's march: the slice's and top's own runs, then ``make march-ir``:
VDD_SF 0.511% + 1.811% = 2.322%, VSS 1.754%, VDD 0.176%, each within 3%. The
top's own march run ends SIGNOFF FAIL on its ir check (VDD_SF 1.81% against
its 1.8% share of the storm budget), as in earlier runs; it is the listed
miss of the README's Open list, and the sum over both levels is the
requirement.

Release 1.1's march, the same way: VDD_SF 0.511% + 1.828% = 2.338%, VSS
1.765%, VDD 0.176%, each within 3%; the ECO top's own ir check ends the same
way at VDD_SF 1.83%. The run ended at 06:17 with 94 of 94 steps passed, in
212 minutes.

CI (r56)
--------

A fresh clone of commit deb3662 ran ``bash .ci/run`` with only PATH in the
environment and an empty HOME: 11 of 11 steps passed in 27.6 minutes.
