r23: the top around slices at the 53% outline
=============================================

The top's floorplan follows the slice: with the 112.482 x 180.09 um slice of
run r22 it gives a die of 500.418 x 419.31 um (209,830 um2, against the
210,000 um2 goal), channels of 11.934 um between the slices and the 50 um
spine with its bump row. The floorplan now reads the UPF through the router's
reader, which joins every cell's supply and stops on a name that the netlist
lacks; the three supply regions stay hand-drawn. The bumps moved with the
die, so IR sign-off has 54 feed points on VDD, 108 on VDD_SF and 216 on VSS
(``build/sf_top/power_sources.toml``, copied into the configuration). The top
routed with the slice LEF that the abstract stage writes with open pins, and
the post-route ECO stage added three hold buffers:

.. code-block:: text

   die 500.418 x 419.310 um, slices 112.482 x 180.090 um, channel 11.934 um, spine 49.992 um
   eco: routed setup wns 67.9 ps (margin 10), hold wns 14.2 ps (margin 15), 0 slew, load or fanout violations
   eco: 3 cells added, 1 resized, 0 moved and 0 removed, 7 nets rerouted

The sign-off run (``signoff run signoff/sf_top.toml -j 10 --record``, with
the levels check on run r22):

.. code-block:: text

   PASS  slack        81 of 81 items passed, 1119 s
   PASS  ir           3 of 3 items passed, 1650 s
   PASS  mutants      2 of 2 items passed, 2495 s
   levels sf_slice pass build/signoff/sf_slice/report.json says PASS
   goals die_area_um2 pass 2.0983e+05 (at most 2.1e+05)
   SIGNOFF PASS sf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================== ============= =============
figure                         r18           r23
============================== ============= =============
die area                       215,514 um2   209,830 um2
setup at SS                    +69.0 ps      +72.6 ps
hold at FF                     +14.9 ps      +14.8 ps
IR drop VDD / VDD_SF / VSS     0.22 / 1.55 / 0.88%  0.20 / 1.53 / 1.02%
power (storm, slices included) 117.2 mW      113.5 mW
cells, synthesis / placed      16,509 / 23,555 16,510 / 23,793
cells over both levels         249,653       247,326
============================== ============= =============

The run was made at commit 1c33f35, on the RTL of commit e8b07c6. Its
mutants check caught 26 of 30 and 17 of 20. Survivor
10 (a lost BIST fail bit) and survivor 30 (one key bit of one tracker entry)
got tests in commit e33af85, which catch both (28 of 30 in the check of that
bench). Survivors 8, 31 and 92 are those of run r18 (8, 32 and 92 there), 93
inverts one bit of the clear's step count, which visits every step in another
order (checked by simulation), and 98 is top survivor 97 of run r18, proved
equivalent under the sequencer's rule in run r26. The DRC deck ran on 429 of
the die's 2,142 windows; two more draws are in run r25.
