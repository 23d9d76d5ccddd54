r10: full sign-off run of the routed slice
==========================================

The slice of commit 199aec0 (TRACKER_DEPTH 36, after the timing fixes) was
synthesized, placed, routed and merged to GDS by ``make slice-final`` and
signed off with ``signoff run signoff/sf_slice.toml -j 6 --record`` (35
minutes). 25 checks passed.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  gatesim      0 of 20 items passed
           fail synth/test=storm: fails from seed1, seed2, seed3, ones: %Error: sf_result_port.sv:57:
           Assertion failed in sf_top_tb.dut.u_merge.g_stream[0].u_port.a_one_source
   FAIL  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught
   SIGNOFF FAIL sf_slice (not signed off): 25 passed; failed: mutants, gatesim

============================== ==================== =========================
figure                         value                limit
============================== ==================== =========================
setup slack, SS                +99.2 ps             >= 0
hold slack, FF                 +13.4 ps             >= 0
static IR drop                 0.509% (3.6 mV)      0.6%
power on the storm workload    13.76 mW             (recorded)
SRAM power on the storm        3.45 mW, 8 macros    see below
clock latency, skew, slew      217 ps, 18 ps, 28 ps (clocks passed)
placed cells                   33,915               (size passed)
utilization                    51.5%                53% planned
router violations              0                    0
lines, branches covered        98.6%, 97.2%         90%, 90%
============================== ==================== =========================

SRAM power: sign-off charges 2.69 pJ a clocked cycle, that is 2.4 mW per
macro accessed every cycle at 900 MHz, above the requirements' 2.0 mW
estimate, so no macro power was added (design review R10). In the storm each
macro is clocked in a small share of the cycles, because its clock gate
follows its chip enable: 0.43 mW a macro.

Diagnosis of the two failures:

* gatesim: from random start states the registers of the reset synchronizers
  could start released, because the bench lowered the resets at time zero and
  the asynchronous clears saw no falling edge; the slice reset then came one
  register later. Assertions in the merge and the slices' output queues fired
  in the first cycle. Fixed in the commit after this run: the bench lowers
  both resets before the first clock edge and each slice's reset is also held
  by the core reset. Every bench run then passes from random and all-ones
  starts on the RTL; the gate-level runs are to be repeated.
* mutants: this run's bench predates the better tests for the first draw's
  survivors. The top-level draw with the new bench caught 27 of 30 and 18 of
  20 (sign-off ``--only bench,mutants``).

The IR drop rests on the typical-only SRAM view and on the storm activity;
the top's share (1.8%) is not measured yet.
