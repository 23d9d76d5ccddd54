r14: routed top and its first full sign-off run
================================================

The top of commit b7c8c1e's flow (RTL with the reset fix) was scanned, clock-tree
synthesized, routed on M1 to M7 and merged with the slice's GDS by the top's
back-end stages, then signed off with ``signoff run signoff/sf_top.toml -j 8``.

============================== =================================
figure                         value
============================== =================================
instances (no tap or fill)     23,783 and 8 slices, SLVT 0
scan                           3,796 flops: chains of 1,264, 1,264, 1,263 (clk_core) and 5 (clk_pm)
global route                   no overflow of real tracks
router markers                 0
setup, SS (after route)        +65.6 ps
hold, FF (after route)         +14.7 ps
clock insertion, clk_core      270.6 to 522.5 ps; slices early on purpose
static IR drop at storm power  VDD 0.26%, VDD_SF 1.55%, VSS 0.88% (limit 1.8%)
clamps                         0 bypassed outputs in the final netlist (``make check-clamps``)
============================== =================================

.. code-block:: text

   PASS  equiv, rtl, gatesim, coverage, bench, mutants, lvs, routing, ir,
         power, electrical, clocks, sdc, constrained, exceptions, grid, macros
   FAIL  slack        75 of 81 items passed
           fail setup/shift/SS: -1.442 ns, scan_in[35] to u_pm_if.request$_SDFF_PP0_/SI
           fail output_setup/shift/SS: -1.1348 ns, u_pm_if.pm_slice_on_ack$_SDFF_PP0_/QN to scan_out[35]
   FAIL  crossings    10 of 11 items passed   (reset/rst_core_n, slices_off)

DRC of the merged GDS was still running (92 of 439 windows after 49
minutes) when this record was written, and was then stopped unfinished; levels, goals, faults and record
never printed.

Diagnosis:

* The router first found no access to the slice pins, because the slice
  abstract's obstructions cover every pin and reach 23 nm past its edge; a
  copy of the abstract opened over each pin row (``flow/top/slice_view.py``)
  took routing to no marker. The proper fix belongs in the slice's abstract
  script.
* Shift slack: every scan port is timed on clk_core with the shift budget,
  so the clk_pm chain's ports meet the clk_core to clk_pm bound of 1.111 ns;
  they need clk_pm timing in the constraints.
* Crossings: synthesis folded the test bypass of ``sf_reset_sync`` into data
  logic; keeping the bypass as an instantiated cell in the wrapper would keep
  the reset scheme's structure.
