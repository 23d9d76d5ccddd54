r22: the slice at the 53% outline, with the turn-taking clear and march
======================================================================

The slice outline was derived from run r17's cell, tap and SRAM area (about
10,760 um2) at 53%: 2,083 sites by 667 rows, 112.482 x 180.09 um (20,258 um2,
1.6:1), within the 20,300 um2 goal, with the ESD corner, the pin edge and the
SRAM banks kept. Placement reached 51.3%, with no setup miss; the tree gave
+95.6 ps at SS. Global routing left 37 gcell edges one track over their
adjusted capacity, each with free tracks, and +53.5 ps at SS after repair
(it reads wire delay pessimistically until extraction). Detailed routing was
clean (0 markers), and the new post-route ECO stage padded the fast corner's
hold:

.. code-block:: text

   eco: routed setup wns 96.3 ps (margin 10), hold wns 11.5 ps (margin 15), 0 slew, load or fanout violations
   eco: 27 cells added, 9 resized, 0 moved and 0 removed, 72 nets rerouted

The sign-off run (``signoff run signoff/sf_slice.toml -j 10 --record``, 34
minutes):

.. code-block:: text

   PASS  slack        54 of 54 items passed, 786 s
   PASS  drc          3 of 3 items passed, 1624 s
   PASS  ir           2 of 2 items passed, 1894 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================== ============= =============
figure                         r17           r22
============================== ============= =============
die area                       20,896 um2    20,257 um2
utilization (sign-off count)   51.5%         52.6%
cells, synthesis / placed      29,154 / 33,915 28,863 / 33,308
setup at SS                    +99.2 ps      +101.5 ps
hold at FF                     +13.4 ps      +14.0 ps
IR drop (storm)                0.509%        0.357%
power (storm)                  13.76 mW      13.31 mW
============================== ============= =============

The mutants check caught 28 of 30 and 18 of 20. Survivor 23 (a request held
behind an older one for its line in a higher replay slot) got a bench test
afterwards (commit 8357192). Survivor 94, the reset of ``u_sweep.set`` lost,
is proved equivalent at the slice's outputs in run r26. A bench test of a
clk_core reset during the power-off sweep was added too (commit 4457e4b); its
message says that it catches survivor 94, but it catches a sweeper without
any reset, a stronger edit than the survivor. Survivors 30 and 93 change
nothing at the ports: 30 touches bank 1's write data in a clear that writes
zeros into a register already zero, and 93 changes ``idle`` only while results
wait in the slice, which the top never reads then. The DRC deck
ran on 46 of the die's 228 windows; two more draws are in run r25.
