r15: the slice's full sign-off run passes
=========================================

The slice was rebuilt from a clean build folder by ``make slice-final``
(``THREADS=8``) at commit 8add935 and signed off with ``signoff run
signoff/sf_slice.toml --record -j 6`` (44 minutes). Every check that applies
passed. The slice's netlist, layout and figures are the same as run r10's to
the last digit, so the flow repeats exactly.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1102 s
   PASS  routing      5 of 5 items passed, 1240 s
   PASS  coverage     3 of 3 items passed, 1254 s
   PASS  bench        15 of 15 items passed, 1287 s
   PASS  gatesim      24 of 24 items passed, 2032 s
   PASS  drc          3 of 3 items passed, 2036 s
           note: the deck ran on 46 of the die's 228 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2194 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================== ======================== =================
figure                         r15                      limit
============================== ======================== =================
setup slack, SS (all modes)    +99.2 ps                 >= 0
hold slack, FF (all modes)     +13.4 ps                 >= 0
static IR drop                 0.509% (3.6 mV)          0.6%
power on the storm workload    13.76 mW                 (recorded)
SRAM power on the storm        3.45 mW for 8 macros     (estimate)
clock latency, skew            217 ps, 17.9 ps          (clocks passed)
port skew                      11.9 ps                  (clocks passed)
placed cells, utilization      33,915, 51.5%            53% planned
router violations              0                        0
lines, branches covered        98.6%, 97.2%             90%, 90%
mutants caught                 28 of 30, 18 of 20       26, 14
============================== ======================== =================

Gate-level simulation, which failed in run r10, passes on the synthesized
and final netlists from three random starts and from all ones, after the
bench's reset fix. The mutants check passed with four survivors, each to get
a better test:

.. code-block:: text

   survivor 20 (all): rtl/sf_tracker.sv:295: bit 7 of 'slot_ahead[slot][r4_slot] <= 1'b0' stuck at 1
   survivor 30 (all): rtl/sf_tag.sv:141: u_sweep.clear_write inverted in 'if (bist_active) begin'
   survivor 94 (control): rtl/sf_out.sv:208: 'pending != '0' stuck at 0, in the logic of u_out.busy
   survivor 95 (control): rtl/sf_sweep.sv:103: u_bist.rst_n stuck at 1 as the condition of 'if (!rst_n) begin'

The DRC deck ran on a drawn fifth of the die's windows, as sign-off does for
every die of this size. SRAM timing and power rest on the kit's typical-only
view and are estimates.
