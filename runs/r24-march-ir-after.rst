r24: IR drop in the BIST march and its clear, one SRAM a cycle
==============================================================

The same measurement as run r21, on the layouts of runs r22 and r23, whose RTL
takes a slice's SRAMs in turn in the clear and the march. The window is the
first march and its clear, now 25.1 us long. The slice's march run gave each
slice's power to the top's (``scripts/march_config.py``); a partial run's
report gives the top no slice power, as a first attempt showed (0% on
VDD_SF).

.. code-block:: text

   sf_slice-march  activity is counted from 2413 to 27515 ns of the run's 55240.4
   sf_slice-march  power_mw=15.73 (macro 3.58 mW, sequential 7.54 mW, clock 2.78 mW)
   sf_slice-march  pass drop/VDD: 0.51057 % (at most 0.6), 3.57 mV
   sf_slice-march  pass drop/VSS: 0.54929 % (at most 0.6), 3.84 mV
   sf_top-march    power_mw=132.03
   sf_top-march    fail drop/VDD_SF: 1.8113 % (at most 1.8), 12.7 mV at u_slice3
   sf_top-march    pass drop/VSS: 1.2044 % (at most 1.8), 8.43 mV

=============== ============= ============ ============ ============ ==========
rail            slice r21     top r21      slice r24    top r24      sum r24
=============== ============= ============ ============ ============ ==========
VDD_SF          0.717%        3.739%       0.511%       1.811%       2.322%
VSS             0.731%        2.113%       0.549%       1.204%       1.754%
VDD             (none)        0.197%       (none)       0.176%       0.176%
=============== ============= ============ ============ ============ ==========

The sum on every rail is within 3% (``make march-ir``). A slice still draws
1.18 times its storm power in the march (15.7 against 13.3 mW), mostly in
registers: the bank ports' write data and the BIST read registers load every
cycle. The top's own check therefore reads 1.811% on VDD_SF against its
1.8% share, which was set for the storm's power; at 1.18 times that power the
share scales to 2.1%, and the requirements' 3% at 1.25 times the storm's power
covers the march. The ports could load only for the SRAM in turn, which would
bring the march below the storm; that is not done.
