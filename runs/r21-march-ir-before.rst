r21: IR drop in the BIST march and its clear, every SRAM accessed each cycle
============================================================================

The clear after power-up and the BIST march accessed all eight SRAMs of a
slice in every cycle, and no analysis covered them. The bench now prints the
window of the first march and the clear after it (``FIGURE march_from_ns``
and ``march_to_ns`` in ``test=bist``), and a configuration of each level's
own (``signoff/sf_slice_march.toml``, ``signoff/sf_top_march.toml``) runs
sign-off's power and ir checks over that window. This run measured the
layouts of runs r17 and r18, before any change, with each slice counted at
the slice's own march power (``--only power,ir``, own ``--out`` each).

.. code-block:: text

   sf_slice-march  activity is counted from 1223 to 4419 ns of the run's 10263.3
   sf_slice-march  power_mw=33.184 (macro 20.49 mW)
   sf_slice-march  fail drop/VDD: 0.71743 % (at most 0.6), 5.02 mV
   sf_slice-march  fail drop/VSS: 0.73086 % (at most 0.6), 5.12 mV
   sf_top-march    power_mw=271.72
   sf_top-march    fail drop/VDD_SF: 3.7394 % (at most 1.8), 26.2 mV at u_slice3
   sf_top-march    fail drop/VSS: 2.1131 % (at most 1.8), 14.8 mV at u_slice4

=============== ============= ============ ============ ==================
rail            slice         top          sum          limit
=============== ============= ============ ============ ==================
VDD_SF          0.717%        3.739%       4.457%       3%
VSS             0.731%        2.113%       2.844%       3%
=============== ============= ============ ============ ==================

A slice drew 2.4 times its storm power (33.2 against 13.8 mW), and the sum on
the switched rail exceeded 3%. The clear and the march were changed to take
the eight SRAMs in turn, one a cycle (commit e8b07c6): the clear now takes
2,048 cycles, the march 20,480, and the power-on bound of the Specification
is 2,304 cycles. The figures after the change are in run r24.
