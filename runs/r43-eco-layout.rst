r43: the release 1.1 ECO on release 1.0's routed layouts
========================================================

``make eco`` made release 1.1's change on the routed databases of release
1.0, then the sign-off command ran at both ECO configurations and the
project's own checks ran on the ECO netlists. The build started from release
1.0's layouts rebuilt on this machine, whose DEFs are byte for byte those of
runs r22 and r23 (md5 67b63622... for the slice, 23f2ef2e... for the top).
The figures come from commit 52ca1c3 (the layout scripts of commit 180d52e).

The ECO stage
-------------

The patched RTL is synthesized with release 1.0's script. The comparison of
each routed netlist with that synthesis simulates both from the registers
they share, and an endpoint whose function differs takes the new logic, built
from old nets of equal function where they exist. The patch is applied in
memory and simulated again before the layout sees it.

================================= ================== ==================
step                              sf_slice           sf_top
================================= ================== ==================
registers added                   82                 0
registers renamed (kind suffix)   43                 0
endpoints changed                 191 (4 outputs)    120
cells added by the patch          2,064              517
cells removed by the patch        605                478
new cells moved by the density    858                8
cap before legalizing
scan chains after stitching       1615, 1615, 1614,  unchanged
                                  1612 (were 1594,
                                  1594, 1594, 1592)
repair of new logic before route  155 cells added    155 cells added
nets routed incrementally         3,201       1,084
routing violations                0                  0
setup at SS after the post-route  +8.9 ps            +23.5 ps
repair (layout's own timer)
hold at FF                        +15.1 ps           +15.2 ps
change against release 1.0        2,443 added,       659 added,
                                  605 removed,       478 removed,
                                  13 resized,        1 resized,
                                  4 moved            0 moved
================================= ================== ==================

The first ECO layout of this session left the new logic as synthesis sized
it, with pins centred among its neighbours and every new register on one
clock leaf: the slice missed setup by 505 ps after the post-route repair and
the top by 119 ps, and with the new logic repaired but not spread the router
left 121 violations in two 10 um bins that the new cells had filled to 79%.
Three changes closed it: the new registers go to the clock leaf of their
nearest release flop (at most 21 on one leaf), a new cell whose 5 um bin would
pass 65% goes to the nearest bin with room, and a repair step before routing
sizes and buffers the new logic while every release cell is held in place and
size. The sign-off command's first slice run then failed its port buffer check
on ``bisnp_data[3:0]`` and ``res_ready``: the comparison had wired new logic
to the ports' own nets. New logic now reads the buffered net and a changed
output keeps a buffer of its own.

The stage repeats: a second build from the patches in a separate folder gave
the same synthesis, patch and final slice DEF (md5 f602e5eb...). Both levels
take about 3 minutes.

Equivalence
-----------

``make eco-equiv-slice`` and ``make eco-equiv-top`` prove each final netlist
equal to the patched RTL through its synthesis, register by register from the
netlist on, with ``scan_en`` at 0:

.. code-block:: text

   rtl: EQUIVALENT (exit 0)
   layout: EQUIVALENT (exit 0)

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sf_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The runs were made with ``--record``, which wrote their figures to
``runs/signoff.csv`` for the release bars to compare against.

Both runs kept what their ``[frozen]`` tables name (ports, pins, pin order
and outline at both levels, and the top's clock tree), proved the final
netlists equal to the synthesis of the patched RTL (equiv) and to the patched
RTL (rtl), and met every goal: the top's levels check read the ECO slice's
SIGNOFF PASS. The slice took 19 minutes and the top 43. The bench's wait
figure is the goal of release 1.1:

.. code-block:: text

   goals | bench_bisnp_wait_cycles | 6 (at most 6)
   goals | bench_lookup_latency_cycles | 10 (at most 12)
   goals | bench_slice_evictions_per_kcycle | 85 (at least 80)
   goals | die_area_um2 | 2.0983e+05 (at most 2.1e+05)

Release 1.0 against release 1.1, in the sign-off command's figures (runs r27
and r43) and the power-off runs (run r42):

================================================ ================== ==================
figure                                           release 1.0        release 1.1
================================================ ================== ==================
longest BISnp wait at the arbiter (power-off)    9 cycles           5 cycles
BISnp wait after its last earlier result         not bounded        6 cycles
power-off bound, full filter, H = 400            92,929             76,545
power-off, full filter, random lookups, H = 400  48,867             48,696
power-off, one full slice, random lookups        14,137             8,282
evictions per slice per 1,000 cycles             85                 85
lookup latency, unloaded                         10 cycles          10 cycles
slice cells at synthesis                         28,863             29,878
top cells at synthesis                           16,510             16,658
slice cell area                                  4,966.6 um2        5,172.6 um2
slice wire length                                259,017 um         326,917 um
setup at SS, slice / top                         +101.5 / +72.6 ps  +25.2 / +25.2 ps
hold at FF, slice / top                          +14.0 / +14.8 ps   +14.0 / +14.4 ps
storm power, slice / top                         13.31 / 113.5 mW   13.51 / 115.2 mW
IR drop in the storm, top VDD_SF                 1.53%              1.56%
================================================ ================== ==================

The slice's setup slack falls to +25.2 ps on the new age choice
(``u_tracker.entry_gone[24]`` to ``u_tracker.bisnp_index[1]``) and the top's
on the slice's BISnp word into the arbiter (``u_slice3/bisnp_data[1]`` to
``u_bisnp_arb.stage_data[1]``). The slice's wire length grows by 26%: the
3,201 nets routed again take detours around the release wiring.

Own checks on the ECO netlists
------------------------------

The ECO's steps of ``make signoff`` ran by themselves on the final netlists
(14 steps, all passed), and the march runs after the sign-off runs:

=============================================== =================================================
check                                           result
=============================================== =================================================
``check-clamps``                                840 output bits, 0 violations
``check-vt``                                    SLVT 0% at each level and in total
``check-util``                                  53.3% of 20,257 um2
``fourstate-rtl``, ``fourstate-power-rtl``      0 unknown; 6,154 cycles, 84 results, 28 snoops,
(patched RTL)                                   0 wrong
``fourstate-netlist`` (ECO netlists)            6,154 cycles, 84 results, 28 snoops, 0 wrong,
                                                0 unknown (27 min)
``scan-shift-slice``, ``scan-shift-top``        4 chains and 6,456 flops; 36 chains and 55,444
                                                flops; 0 mismatches
``flat-timing``                                 +8.9 ps setup at SS (+24.8 ps across the slice
                                                boundary), +12.1 ps hold at FF, every mode
``sram-power``                                  2.72 mW a macro, 1.36 times the estimate
``power-off-bound`` (patched RTL)               every run passed
``eco-diff-bad``, ``eco-edit-bad``,             each failed as it must: a moved pin, a missing
``eco-changes-bad``                             instance, a moved port pin
``handoff-check-eco``                           27 view comparisons, 3 access routes with 0
                                                violations, 12 GDS comparisons, 0 failed
``march-ir`` (ECO march runs)                   VDD_SF 0.511% + 1.828% = 2.339%, VSS 1.765%,
                                                VDD 0.176%, each at most 3%
=============================================== =================================================

The slice's chains 0 and 1 now hold an odd number of flops, so they invert
(the scan run expects that); release 1.0's four chains did not. As in release
1.0, the top's own march run says SIGNOFF FAIL on its share of the storm's
budget (VDD_SF 1.828% against 1.8%), which ``make march-ir`` takes as
measured and judges in the sum.

Not checked
-----------

This is not yet release 1.1: the sign-off runs were made without
``--release`` on a build that grew step by step, not from a clean checkout.
The slice's sign-off bench ran an earlier copy of the bench patch than commit
26ec9f2 (its ``test=stray`` took 19,304 cycles against 19,854); the bench,
coverage and mutants checks were run again on the final patch: all passed
(``test=stray`` 19,755 cycles), but that draw left slice mutant 111 alive, a
stream 1 count not taken at load (``u_out.load_later``), beside release 1.0's
slice 93. It has no test yet. No DRC
draw was made beyond sign-off's own. The new logic's clock leaves take up to
21 new sinks each, which the sign-off's slack and pulse-width checks judged,
not a clock-tree build.
