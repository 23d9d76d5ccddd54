r29: the four-state power runs repeated on the release build
============================================================

In run r27 the four-state power runs of the RTL and of the final netlists
failed at the same line of their own testbench: it waited 2,000 cycles for
the acknowledgement after power-up, a limit set when the clear took 256
cycles. The clear now takes 2,048, and the Specification's bound is 2,304
clk_core cycles and 4 clk_pm cycles, which is now the limit (commit 7cb1fbd).
The design and the layouts did not change. Both runs were repeated at that
commit on the build of run r27 (``make fourstate-power-rtl`` and ``make
fourstate-netlist``):

.. code-block:: text

   cycle 3933: power-up and clear
   cycle 3934: 8 slices come up with unknown state
   cycle 6057: after the clear
   fourstate: netlist, 6154 cycles, 84 results, 28 snoops, 0 wrong, 0 unknown
   fourstate: netlist ran in 2130 s
   fourstate: rtl, 6154 cycles, 84 results, 28 snoops, 0 wrong, 0 unknown

Power-on took 2,124 cycles from the request, within the bound, and no top
output was unknown. The open-clamp bad input, which uses the same testbench,
had failed in run r27 for its own reason before the limit was reached (795
unknown outputs from cycle 3792, with the slices off), and fails the same way
at commit 7cb1fbd. The reset run's bad input uses another testbench.
