r16: the top's full sign-off run passes
=======================================

The top was rebuilt from a clean build folder by ``make top-final``
(``THREADS=8``) on the slice views of run r15, with the reset synchronizer's
bypass in kit cells (commit 8add935) and the clk_pm chain's scan ports timed
on clk_pm (commit 8a39ac3). It was signed off with ``signoff run
signoff/sf_top.toml --record -j 12`` (70 minutes, of which DRC took 53), at
commit 302e337. Every check that applies passed, levels among them, which
read run r15's report.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 143 s
   PASS  crossings    10 of 10 items passed, 152 s
   PASS  gatesim      24 of 24 items passed, 407 s
   PASS  slack        81 of 81 items passed, 953 s
   PASS  mutants      2 of 2 items passed, 1375 s
   PASS  lvs          7 of 7 items passed, 1456 s
   PASS  ir           3 of 3 items passed, 1542 s
   PASS  routing      5 of 5 items passed, 2135 s
   PASS  drc          3 of 3 items passed, 4205 s
           note: the deck ran on 439 of the die's 2193 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The two misses of run r14 are closed: shift-mode slack (the clk_pm chain's
ports, -1.44 ns then) and the reset crossing in slices_off.

============================== ============================== ============
figure                         r14                            r16
============================== ============================== ============
setup slack, SS, all modes     -1.442 ns (shift)              +47.6 ps
hold slack, FF, all modes      +14.7 ps                       +11.2 ps
crossings                      10 of 11                       10 of 10
static IR drop, VDD            0.26%                          0.38%
static IR drop, VDD_SF         1.55%                          1.55%
static IR drop, VSS            0.88%                          0.88%
power on the storm workload    \                              117.1 mW
clock latency, skew            \                              503 ps, 10.9 ps
placed cells                   23,783                         22,813
cells at both levels           \                              249,888
router violations, DRC         0, unfinished                  0, 0
lines, branches covered        \                              98.8%, 97.4%
mutants caught                 27 of 30, 18 of 20             27 of 30, 18 of 20
============================== ============================== ============

The IR limit of 1.8% at the top is the top's share of the specification's 3%
at 1.25 times the storm's power. The power includes each slice at its own
run's 13.76 mW, and 110.1 mW of it is SRAM and slice macro power. SRAM
figures rest on the kit's typical-only view and are estimates.

Survivors of the mutants check:

.. code-block:: text

   survivor 11 (all): rtl/sf_bisnp_arb.sv:81: bit 0 of 'in_top[slice][stream] - ...' stuck at 0
   survivor 28 (all): rtl/sf_victim.sv:265: u_slice2.u_victim.step_down_q[14] stuck at 0
   survivor 32 (all): rtl/sf_victim.sv:293: '~above_quota[owner]' stuck at 1
   survivor 92 (control): rtl/sf_victim.sv:200: '~r7_any_invalid' stuck at 1
   survivor 97 (control): rtl/sf_tag.sv:119: 'sweep_grant && (sweep_bank == bank[0])' stuck at 0

After this run the bench got tests for top survivors 11 and 28 and slice
survivor 20 (commit 2da8c4a), each rerun against its mutant and seen to fail it. The others
change nothing that the specification defines at the ports: 32 needs a quota
step of two, which only the power-off sweep makes while allocation is
stopped; 92 needs an invalid way whose LD field is not 0, and every invalid
entry is written as zeros; 97 and slice 95 are equivalent to the design;
slice 30 changes the clear's data only in a cycle where the register already
holds zeros; slice 94 changes idle only while results are pending, and the
sequencer reads idle after the in-flight count has reached zero.

The project's own checks on these final netlists: scan shift through all 36
chains passes, flat timing passes in every mode (worst +42.8 ps setup at SS,
+13.3 ps hold at FF), clamps 840 of 840, SLVT 0%, and SRAM power at
every-cycle access is 2.73 mW a macro against the requirements' 2.0 mW. The
four-state run through drain, power-off, traffic, power-up and clear gave
right results and kept every functional output known, but scan_out was
unknown in the functional modes from cycle 31 on, because chains end on
registers without a reset. That led to the scan output gates of the next
commit.
