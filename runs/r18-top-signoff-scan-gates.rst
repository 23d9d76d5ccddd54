r18: the top's full sign-off run with the scan output gates
===========================================================

The scan output gates (commit df43f49) changed the clamp and the top's
stitching, so the top was built again by ``make top-final`` on six threads
and signed off with ``signoff run signoff/sf_top.toml --record -j 12`` at
commit a391ff4 (70 minutes, DRC 31 of them). The levels check read run r17.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 128 s
   PASS  bench        16 of 16 items passed, 136 s
   PASS  crossings    10 of 10 items passed, 149 s
   PASS  gatesim      24 of 24 items passed, 372 s
   PASS  slack        81 of 81 items passed, 808 s
   PASS  mutants      2 of 2 items passed, 1128 s
   PASS  ir           3 of 3 items passed, 1206 s
   PASS  lvs          7 of 7 items passed, 1219 s
   PASS  drc          3 of 3 items passed, 3892 s
           note: the deck ran on 439 of the die's 2193 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================== ================ ================
figure                         r16              r18
============================== ================ ================
setup slack, SS, all modes     +47.6 ps         +69.0 ps
hold slack, FF, all modes      +11.2 ps         +14.9 ps
static IR drop, VDD            0.38%            0.22%
static IR drop, VDD_SF         1.55%            1.55%
static IR drop, VSS            0.88%            0.88%
power on the storm workload    117.1 mW         117.2 mW
clock latency, skew            503 ps, 10.9 ps  504 ps, 18.3 ps
cells at synthesis             16,744           16,509
placed cells                   22,813           23,555
cells over both levels         249,888          249,653
router violations, DRC         0, 0             0, 0
mutants caught                 27 of 30, 18/20  28 of 30, 18/20
============================== ================ ================

The layout differs from run r16's beyond the 36 gates, because the top's
stages ran on six threads here and eight there; the figures moved within
the margins. The mutants check left four survivors:

.. code-block:: text

   survivor 8 (all): rtl/sf_clamp.sv:85: ...test_enable inverted at pin B of u_clamp5.g_scan_gate[2].u_and
   survivor 32 (all): rtl/sf_victim.sv:293: '~above_quota[owner]' stuck at 1
   survivor 92 (control): rtl/sf_victim.sv:200: '~r7_any_invalid' stuck at 1
   survivor 97 (control): rtl/sf_tag.sv:119: 'sweep_grant && (sweep_bank == bank[0])' stuck at 0

Survivor 8 inverts test_mode at a scan output gate. In the RTL the slice's
scan outputs are constants (the chains are stitched in the layout), so the
gate's output is 0 either way and no RTL test can see it; the four-state run
and the scan shift run of the final netlists check the gates. Survivors 32,
92 and 97 are explained in run r16's record.
