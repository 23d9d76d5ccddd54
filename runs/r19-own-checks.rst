r19: the project's own checks on the final netlists
===================================================

The own checks ran on the layouts that runs r17 and r18 signed off (RTL of
commit df43f49), each by its make target in the project's build folder. The
four-state run of run r16's netlists, before the scan output gates, is given
for comparison.

.. code-block:: text

   scan: 4 chains, 6359 flops, 0 mismatches                     (scan-shift-slice)
   scan: 36 chains, 54668 flops, 0 mismatches                   (scan-shift-top)
   fourstate: netlist, 3294 cycles, 84 results, 28 snoops, 0 wrong, 0 unknown
   fourstate: 1405 edges checked, 21 results, 0 unknown         (fourstate-rtl)
   check_clamps: build/sf_top/final/sf_top.v: 8 slices, 840 output bits checked, 0 violations
   check_vt_share: SLVT limit 32% at each level and in total (...): pass
   check_utilization: build/sf_slice/final/sf_slice.def: 51.1% of 20896 um2 (...), target 53%
   sram_power: tt mean 2.729 mW a macro at 900 MHz, 1.36 times the estimate

Flat timing, both final netlists linked, each slice's SPEF read under its
instance path, one corner a session (worst slack in ps; "into" is the worst
path through a slice pin):

========== ======= ============ ============ ============ ============
mode       corner  setup        setup into   hold         hold into
========== ======= ============ ============ ============ ============
func       SS      +63.2        +63.2        +34.9        +86.4
func       FF      +292.4       +461.6       +13.3        +29.3
slices_off SS      +65.9        none         +34.9        none
slices_off FF      +292.4       none         +14.2        none
shift      SS      +151.8       +151.8       +34.9        +86.4
shift      FF      +620.2       +620.2       +13.3        +29.3
bist       SS      +63.2        +63.2        +34.9        +86.4
bist       FF      +292.4       +461.6       +13.3        +29.3
========== ======= ============ ============ ============ ============

The worst hold, +13.3 ps at FF, lies inside a slice and equals the slice's
own sign-off figure. The flat run resolves the top's port budgets against
the top's own registers, as the top's sign-off does, and not against the
slices' as well.

Four-state run, before and after the scan output gates:

=================================== ======================= ==================
figure                              run r16's netlists       r18's netlists
=================================== ======================= ==================
results right                       84 of 84                84 of 84
outputs ever unknown                scan_out, from cycle 31 none
run time                            1,008 s                 1,005 s
=================================== ======================= ==================

The SRAM figure clocks every macro in every cycle with its pins toggling, at
the typical corner of the kit's only view. It leaves out the internal energy
of the address and data pins, which the view gives at bus level (about
0.8 mW more). Each bad input in tests/cases makes its check fail (the -bad
targets, flat timing with tests/cases/flat_cross_budget.sdc and SRAM power
with tests/cases/sram_power_no_macro.v).
