r17: the slice's full sign-off run after the scan output gates
==============================================================

The scan output gates changed ``rtl/sf_clamp.sv``, a file of the top, but
the sign-off command holds a slice's run to every RTL file that the top's
design lists. The slice's netlist came out of synthesis unchanged (same
checksum), so its layout is run r15's, and ``signoff run
signoff/sf_slice.toml --record -j 6`` was repeated at commit df43f49 (39
minutes).

.. code-block:: text

   PASS  slack        54 of 54 items passed, 994 s
   PASS  gatesim      24 of 24 items passed, 1779 s
   PASS  mutants      2 of 2 items passed, 1989 s
   SIGNOFF PASS sf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals run r15's (setup +99.2 ps at SS, hold +13.4 ps at FF, IR
drop 0.509%, 13.76 mW). The bench of this run has the tests added after run
r16. Its mutants check caught 28 of 30 and 17 of 20:

.. code-block:: text

   survivor 28 (all): rtl/sf_sweep.sv:149: bit 0 of a constant inverted in 'ALLOCATE: begin'
   survivor 30 (all): rtl/sf_tag.sv:141: u_sweep.clear_write inverted in 'if (bist_active) begin'
   survivor 94 (control): rtl/sf_out.sv:208: 'pending != '0' stuck at 0
   survivor 95 (control): rtl/sf_sweep.sv:103: u_bist.rst_n stuck at 1
   survivor 110 (control): rtl/sf_sweep.sv:135: 'captured_valid != '0' stuck at 1

Survivors 28 and 110 are new. Both only slow the sweep, and the bench's
power-off bound, widened to the corrected bound of the specification
(commit 302e337), no longer catches them. They need a test of the sweep's
own cycles, which the specification gives per set and per entry.
