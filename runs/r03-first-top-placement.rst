r03: first top placement
========================

The top placed with a worst setup slack of -322.3 ps and TNS of -9,566 ps at
SS, against a target of about -55 ps.

.. code-block:: text

   test_mode -> mc_res0_valid            -322
   test_mode -> u_slice4/res_ready       -297
   u_seq.clamp_enable -> u_slice0/res_ready  -181   (paths from test_mode left out)
   scan_en -> u_slice7/scan_en           -131
   u_slice3/res_data[26] -> res_ready    -91

Diagnosis: the flow's SDC leaves ``test_mode`` and ``scan_en`` free, as design
review R15 asks, and gave them an input delay of a fifth of the period. Both
pins are static in every sign-off mode, which holds them by case analysis, so
their own paths are never timed in sign-off; in the flow they took the repair
effort. The remaining paths were real: one clamp-enable register fed all eight
clamps across the die, and each slice's ``res_ready`` depended on that slice's
own output through the clamp and the stream select.

Fixes: the flow's SDC cuts only paths that start at the two static pins (mode
files do not), and the RTL was changed (record r05): a clamp-enable register
per clamp, ``res_ready`` from a holding register per slice in the spine, port
outputs from one flop and one gate, slice outputs straight from registers.

============================== ========= ==========
figure                         before    after (r05)
============================== ========= ==========
top setup WNS at placement     -322 ps   +121 ps
u_slice0 res_ready             -181 ps   +243 ps
slice setup WNS at placement   +65 ps    +105.5 ps
storm evictions per 1,000      84        109
============================== ========= ==========

Not checked in these runs: hold, clock trees and routing of the top.
