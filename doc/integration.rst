Integration notes
=================

Kettledrum-SF is handed over as one hard block, ``sf_top``, with its eight
``sf_slice`` partitions placed inside it, and the slice abstract for reuse. The
block runs at 900 MHz from ``clk_core`` and takes two supplies: VDD for the top
and VDD_SF, switched at the board, for the slices. Ports and their behaviour are
defined in the Interface chapter, and sizes, budgets and their derivation in the
Specification.

The figures below come from the slice's sign-off run r17, the top's sign-off run
r18, and the project's own checks on their netlists and layouts, run r19. Each
table or sentence names its run, so that it can be refreshed from a later one.

Hand-off views
--------------

``make handoff`` builds every view below from the checkout and collects them
under ``build/handoff/``. None of them is kept in the repository. The hand-off
GDS of each level is the one that its sign-off run, r17 or r18, checked.

The manifest ``MANIFEST.tsv`` gives each file's level, view, size and MD5
checksum, and the run that made it: the commit of the checkout, marked
``-dirty`` when the tree held uncommitted changes, and the run name given on
make's command line (``make handoff HANDOFF_RUN=r19``, ``unnamed`` otherwise).
``MD5SUMS`` holds the same checksums and the manifest's own, for ``md5sum -c``.

.. list-table::
   :header-rows: 1
   :widths: 10 28 28 34

   * - view
     - ``sf_slice`` (run r17)
     - ``sf_top`` (run r18)
     - how it is made
   * - GDS
     - routed slice, SRAMs as cells without layout
     - the routed top merged with the slice GDS
     - the kit has no layout of ``fakeram_256x64``
   * - LEF
     - abstract, signal pins on the spine edge, supply pins as M7 straps
     - abstract of the block, supply pins as M9 straps
     - written at the slow corner from the routed layout
   * - Liberty
     - SS, TT and FF
     - SS, TT and FF
     - one corner a session, from the level's constraints without driving
       cells, the top's with the slice view of the same corner
   * - netlist
     - Verilog, SRAMs as macro instances, scan stitched
     - Verilog, slices as instances of ``sf_slice``
     - the clamps are kit cells of the top netlist
   * - synthesized netlist
     - Verilog (``sf_slice_synth.v``)
     - Verilog (``sf_top_synth.v``), slices as instances
     - as synthesis wrote it, before scan stitching and the layout's repairs
   * - SPEF
     - the slice's nets
     - the top's own nets
     - flat timing reads one slice SPEF under each instance path
   * - SDC
     - func, shift, bist
     - func, slices_off, shift, bist
     - written by the timer on the routed layout, with the port budgets
       resolved against its register clock arrival
   * - UPF
     - one domain on the switched rail
     - both domains, the clamps as isolation
     - copied from ``power/``, read by no tool (see Not checked)

Each abstract's obstructions are opened over its pins, and the top was routed
with the slice abstract that is shipped. SRAM timing and power in every view
rest on the kit's typical-only SRAM view and are estimates.

Readback check
~~~~~~~~~~~~~~

``make handoff-check`` reads the shipped views back as integration reads them,
each in a session of its own, and fails on any difference below.

* Each LEF is read with only the kit's technology and cell LEFs. Its signal
  pins must equal the routed netlist's ports, name and direction, and the
  synthesized netlist must have the same ports.
* Each Liberty is read alone. It must hold the one cell of its level, with the
  LEF's signal pins, and the three corners must have the same timing arcs at
  every pin.
* Each LEF is placed alone in a die with a 13.824 um margin, every signal pin
  is tied to a port on the die's edge, and the router must connect every pin
  with no violation, the slice in both of its orientations (R0 and MX).
* The shipped slice LEF must be the one in the build, the one whose checksum
  the top's floorplan recorded, and equal, pin by pin and shape by shape, to
  the slice master in the top's routed database.
* Each GDS must have its level as its one top cell, the LEF's size as its die
  area, and a label for every port and supply pin, on a pin shape of the LEF
  pin's metal. The top's GDS must
  place ``sf_slice`` once for each slice instance of its netlist, and that cell
  must equal the shipped slice GDS, apart from the slice's vias, which the
  merge renames.
* The manifest and ``MD5SUMS`` must list every file with its checksum.

The Liberty views have no arcs at the pins that the design leaves unread or
constant, 3 slice inputs (``req_data[2:0]``) and 122 block pins, nor at the
block's ``test_mode`` and ``scan_en``, whose paths the block's constraints cut.

Floorplan and pins
------------------

The die is 507.438 x 424.710 um and each slice 114.318 x 182.790 um (runs r18
and r17). Coordinates are in um from the die's lower-left corner, as placed in
run r18.

============= ====== ======== ==================== ===================
instance      row    orient   x                    y
============= ====== ======== ==================== ===================
``u_slice0``  lower  MX       7.344 to 121.662     4.590 to 187.380
``u_slice1``  lower  MX       133.488 to 247.806   4.590 to 187.380
``u_slice2``  lower  MX       259.632 to 373.950   4.590 to 187.380
``u_slice3``  lower  MX       385.776 to 500.094   4.590 to 187.380
``u_slice4``  upper  R0       7.344 to 121.662     237.348 to 420.138
``u_slice5``  upper  R0       133.488 to 247.806   237.348 to 420.138
``u_slice6``  upper  R0       259.632 to 373.950   237.348 to 420.138
``u_slice7``  upper  R0       385.776 to 500.094   237.348 to 420.138
============= ====== ======== ==================== ===================

The spine lies between y = 187.380 and 237.348, and both rows have their pin
edges on it.

Block pins
~~~~~~~~~~

The block has 540 signal pins, all on the spine's two ends. The west end holds
408 (287 inputs, 121 outputs) and the east end 132 (2 inputs, 130 outputs). The
pin placer orders the pins of one end freely, so the interfaces overlap in y.
The positions are those of the top's abstract in run r18.

===================== ============================== ===== ==================== ======
interface             ports                          end   y                    layers
===================== ============================== ===== ==================== ======
M2S Req stream 0      ``m2s_req0_*`` (98)            west  215.168 to 233.664   M4, M6
M2S Req stream 1      ``m2s_req1_*`` (98)            west  189.504 to 232.320   M4, M6
S2M BISnp             ``s2m_bisnp_*`` (82)           west  206.400 to 210.816   M4, M6
M2S BIRsp             ``m2s_birsp_*`` (50)           west  219.264 to 235.392   M4, M6
power manager         ``pm_slice_on_*`` (2)          west  211.008 to 211.072   M4, M6
clocks                ``clk_core``, ``clk_pm``       west  220.224 to 220.288   M4, M6
resets                ``rst_core_n``, ``rst_pm_n``   west  210.912 to 210.944   M4, M6
test controls         ``test_mode``, ``scan_en``     west  220.320 to 220.416   M4
scan                  ``scan_in``, ``scan_out`` (72) west  188.416 to 236.288   M4, M6
results stream 0      ``mc_res0_*`` (66)             east  208.768 to 212.352   M4, M6
results stream 1      ``mc_res1_*`` (66)             east  212.352 to 215.936   M4, M6
===================== ============================== ===== ==================== ======

Slice pins
~~~~~~~~~~

Every slice pin is on the spine edge, which is the slice's south edge in its own
frame. The floorplan places the pins in seven groups from west to east, and
leaves the first 13 um free for the ESD corner. The table gives x from the
slice's west edge, as in the slice abstract of run r17. The lower row is
mirrored about x, so x is the same in both rows.

.. list-table::
   :header-rows: 1
   :widths: 14 52 6 6 22

   * - group
     - ports
     - in
     - out
     - x (um)
   * - control
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 8
     - 4
     - 13.032 to 15.840
   * - request
     - ``req_*``
     - 61
     - 1
     - 15.912 to 30.672
   * - BIRsp
     - ``birsp_*``
     - 11
     - 1
     - 30.720 to 31.176
   * - configuration
     - ``alloc_enable``, ``ld_enable``, ``quota``, ``sweep_start``,
       ``clear_start``, ``bist_start``, ``occupancy_select``
     - 232
     - 0
     - 33.696 to 89.088
   * - status
     - ``sweep_done``, ``clear_done``, ``bist_done``, ``bist_fail``,
       ``idle``, ``occupancy_count``, ``occupancy_nonzero``
     - 0
     - 26
     - 89.136 to 93.408
   * - BISnp
     - ``bisnp_*``
     - 1
     - 45
     - 95.400 to 97.248
   * - result
     - ``res_*``
     - 1
     - 28
     - 106.368 to 107.520

The 314 inputs and 105 outputs lie on M3 (244 pins) and M5 (175 pins).

Port budgets
------------

Every block port is registered next to its pins. The external delays below are
those of the top's constraints, which hold the Specification's port budgets.
They count from the mean clock arrival at the block's own registers, which the
hand-off SDC names as a reference pin, and not from the clock pin.

============================================ ======== ========== ==============
ports                                        clock    direction  external delay
============================================ ======== ========== ==============
``m2s_req*_valid``, ``m2s_req*_data``        clk_core in         445 ps
``m2s_req*_ready``                           clk_core out        555 ps
``mc_res*_valid``, ``mc_res*_data``          clk_core out        555 ps
``mc_res*_ready``                            clk_core in         555 ps
``s2m_bisnp_*``, ``m2s_birsp_*``             clk_core both       500 ps
``pm_slice_on_req``, ``pm_slice_on_ack``     clk_pm   both       5 ns
``scan_in[34:0]``, ``scan_out[34:0]``        clk_core both       20% of the period
``scan_in[35]``, ``scan_out[35]``            clk_pm   both       20% of the period
``rst_core_n``, ``rst_pm_n``                 none     in         1.111 ns bound
============================================ ======== ========== ==============

In run r18 the worst setup path of the block starts at a port
(``m2s_req1_data[68]``, +69.0 ps at SS). The worst output paths have +110.6 ps
of setup slack at SS (``mc_res0_valid``) and +66.7 ps of hold slack at FF
(``mc_res1_data[57]``).

The slice boundary has budgets of its own for the slice's run: inputs arrive by
35% of the cycle (389 ps) and outputs are required by 45% (500 ps). At the top
the slice is timed by its Liberty view. Flat timing of both netlists with their
parasitics (run r19) gives +63.2 ps of setup slack at SS and +29.3 ps of hold
slack at FF on paths through a slice pin.

Clocks
------

============ ========== =====================================================
clock        period     use
============ ========== =====================================================
clk_core     1.111 ns   the top, and each slice through its own clock gate
                        (``u_clock_gate0`` to ``u_clock_gate7``) in the spine
clk_pm       10 ns      ``sf_pm_if`` only, asynchronous to clk_core
scan shift   10 ns      on both clock pins, with ``test_mode`` and ``scan_en``
                        high
============ ========== =====================================================

The uncertainty is 33 ps for setup and 8 ps for hold on every clock. Both clock
pins are at the west end of the spine. The top's tree runs along the spine to
the top's registers and the slice clock gates, and each slice builds its own
tree from its ``clk`` pin. The top's tree reaches the slice clock pins early by the
slices' insertion delay, which it takes from their Liberty views, so that slice
and top registers are clocked together.

Sign-off measures the clock arrival at each level's own registers, leaving out
SRAM clock pins, clock gates and, at the top, the slices' registers. The flow's
final report of the top (``flow/top/report_corner.tcl``) gives the latency at
the slice clock pins, with the 5% derates applied.

.. list-table::
   :header-rows: 1
   :widths: 44 14 24 8 10

   * - figure
     - corner
     - value
     - run
     - source
   * - clk_core, mean arrival at the top's registers
     - SS, TT, FF
     - 503.9, 378.6, 307.0 ps
     - r18
     - sign-off
   * - clk_core, spread of arrival over the top's registers
     - worst
     - 18.3 ps
     - r18
     - sign-off
   * - clk_core, top port registers from the mean
     - worst
     - 7.5 ps (limit 55.6 ps)
     - r18
     - sign-off
   * - clk_pm, mean arrival at its registers
     - SS, TT, FF
     - 77.7, 56.9, 45.9 ps
     - r18
     - sign-off
   * - clk_core at the earliest slice clock pin (``u_slice1/clk``)
     - SS, FF
     - 236.5, 142.8 ps
     - r18
     - flow report
   * - clk_core in a slice, mean arrival at its registers from its ``clk`` pin
     - SS, TT, FF
     - 217.2, 164.7, 135.7 ps
     - r17
     - sign-off
   * - clk_core, spread of arrival over a slice's registers
     - worst
     - 17.9 ps
     - r17
     - sign-off
   * - clk_core, slice port registers from the mean
     - worst
     - 11.9 ps (limit 55.6 ps)
     - r17
     - sign-off
   * - clock pin slew, top and slice
     - TT
     - 31.7 and 27.7 ps (limit 60 ps)
     - r18, r17
     - sign-off

No script of the project measures the insertion delay through both levels, or
the skew between a slice's registers and the top's. The two trees are checked
against each other only through slack, by the flat timing run above.

Supplies and power grid
-----------------------

========= ======== ========= ===================================================
supply    nominal  domain    contents
========= ======== ========= ===================================================
VDD       0.7 V    PD_TOP    ``sf_top`` with the clamps, request queues, slice
                             clock gates, sequencer and ``sf_pm_if``
VDD_SF    0.7 V    PD_SLICE  ``u_slice0`` to ``u_slice7`` with their SRAMs
VSS       0 V      both      common to both domains
========= ======== ========= ===================================================

VDD_SF is switched at the board regulator, so the block contains no power
switch. Both rails are at the same voltage, so there are no level shifters, and
no state is retained while the slices are off.

==================== =========== ======= ======================================
pins                 level       layer   shape
==================== =========== ======= ======================================
VDD, VDD_SF, VSS     block       M9      41, 40 and 81 straps, 1.6 um wide
                                         and the core's full height, in a set
                                         of four (VSS, VDD, VSS, VDD_SF) that
                                         repeats every 12.5 um (run r18)
VDD, VSS             slice       M7      11 straps each, 0.544 um wide at a
                                         10.8 um pitch, the full slice depth
                                         (run r17)
==================== =========== ======= ======================================

The slice's supply pin VDD joins VDD_SF at the top. Below M9 the top has M8
straps 1.6 um wide at a 10.8 um pitch, on VDD and VSS over the spine and on
VDD_SF and VSS over the two slice rows. Each M9 net joins only the M8 of its own
regions, so VDD reaches only the spine and VDD_SF only the slices, and the M8
straps land on the slices' M7 pins.

Bump plan
~~~~~~~~~

The bumps stand on a 50 um grid of 9 columns, at x = 53.719 to 453.719 um, and 9
rows, centred on the spine (``build/sf_top/bumps.tsv``, written by
``flow/top/power.tcl``, run r18). The spine row is all VDD, and the rows over
the slices alternate VDD_SF and VSS along the row and from row to row.

=========== ============= =============================== ========= =========
row y (um)  over          net at x = 53.719               VDD_SF    VSS
=========== ============= =============================== ========= =========
412.364     upper slices  VDD_SF                          5         4
362.364     upper slices  VSS                             4         5
312.364     upper slices  VDD_SF                          5         4
262.364     upper slices  VSS                             4         5
212.364     spine         VDD (9 bumps)                   0         0
162.364     lower slices  VSS                             4         5
112.364     lower slices  VDD_SF                          5         4
62.364      lower slices  VSS                             4         5
12.364      lower slices  VDD_SF                          5         4
=========== ============= =============================== ========= =========

This gives 81 bumps: 9 VDD, 36 VDD_SF and 36 VSS. Signal pins are block pins at
the die's edge, not bumps. The IR analysis takes each bump as a 16 um pad that
feeds the M9 straps of its net under it at three points along each strap, 27
points on VDD, 108 on VDD_SF and 324 on VSS (run r18).

Power
~~~~~

=================================== ========== ===== ==========================
figure                              value      run   note
=================================== ========== ===== ==========================
slice, storm workload               13.76 mW   r17   typical corner
block, storm workload               117.2 mW   r18   each slice counted at
                                                     13.76 mW, 110.1 mW in all
=================================== ========== ===== ==========================

The activity comes from a simulation without cell delays, so glitch power is
left out, and the SRAM power rests on the kit's typical-only view.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% on each supply at 1.25 times the storm's power, 2.4% at the
storm's own power. The Specification (Static IR drop) shares it as 0.6% in the
slice and 1.8% at the top, because the drops of the two levels add. The analysis
takes every bump as an ideal source, so the package and board drop come on top
of these figures.

.. list-table::
   :header-rows: 1
   :widths: 26 18 12 30 14

   * - workload and level
     - net
     - share
     - static drop
     - run
   * - storm, slice
     - VDD_SF (slice pin VDD)
     - 0.6%
     - 0.470% (3.29 mV)
     - r17
   * - storm, slice
     - VSS
     - 0.6%
     - 0.509% (3.56 mV)
     - r17
   * - storm, top
     - VDD
     - 1.8%
     - 0.218% (1.53 mV)
     - r18
   * - storm, top
     - VDD_SF
     - 1.8%
     - 1.551% (10.9 mV)
     - r18
   * - storm, top
     - VSS
     - 1.8%
     - 0.880% (6.16 mV)
     - r18
   * - storm, both levels added
     - VDD_SF
     - 2.4%
     - 2.021%
     - r17, r18
   * - storm, both levels added
     - VSS
     - 2.4%
     - 1.389%
     - r17, r18
   * - clear or BIST march, slice
     - VDD_SF, VSS
     - 0.6%
     - not yet measured
     -
   * - clear or BIST march, top
     - VDD, VDD_SF, VSS
     - 1.8%
     - not yet measured
     -

The clear after power-up and the BIST march access every SRAM in every cycle and
draw more than the storm. The slice's march configuration
(``signoff/sf_slice_march.toml``) takes the window of the first march and its
clear from the testbench for the slice's row.

ESD clamp corner
~~~~~~~~~~~~~~~~

Each slice keeps a 12 x 12 um corner at the west end of its pin edge clear of
cells and of M1 to M4 for the ESD power clamp of VDD_SF. The clamp is not part
of the block, and the chip places it. One VDD_SF strap (x = 2.432 to 2.976 um
from the slice's west edge) and one VSS strap (1.728 to 2.272 um) of the
slice's M7 pins pass over the corner (run r17).

============= ==================== ====================
instance      x (um)               y (um)
============= ==================== ====================
``u_slice0``  7.344 to 19.344      175.380 to 187.380
``u_slice1``  133.488 to 145.488   175.380 to 187.380
``u_slice2``  259.632 to 271.632   175.380 to 187.380
``u_slice3``  385.776 to 397.776   175.380 to 187.380
``u_slice4``  7.344 to 19.344      237.348 to 249.348
``u_slice5``  133.488 to 145.488   237.348 to 249.348
``u_slice6``  259.632 to 271.632   237.348 to 249.348
``u_slice7``  385.776 to 397.776   237.348 to 249.348
============= ==================== ====================

The corners are those of the placement in run r18.

Isolation
---------

Every slice output passes a clamp in the top before it reaches top logic. The
clamps of a slice (``sf_clamp``) are kit AND2 cells on VDD at the slice's pin
edge: one for each of its 101 functional outputs, enabled by the clamp's own
enable register through a kit OR2 that ``test_mode`` forces high, and one for
each of its 4 scan outputs, enabled by ``test_mode``. A closed clamp drives 0.
The check of the final top netlist finds 840 of 840 outputs gated, each on its
clamp's enable (run r19). Slice inputs need no isolation, because their drivers
are on VDD.

The UPF names these gates as the isolation of every slice output (clamp value
0, in the parent, on the clamp's ``open`` signal, active low), so that no tool
inserts another isolation cell.

Power sequence
--------------

The power manager drives ``pm_slice_on_req`` and reads ``pm_slice_on_ack`` on
``clk_pm``. It must keep to these rules:

#. VDD_SF is on only while VDD is on.
#. To power the slices on, VDD_SF is switched on and allowed to settle, and only
   then is the request raised. The slices are on when the acknowledgement
   rises.
#. To power them off, the request is lowered, and VDD_SF stays on until the
   acknowledgement falls.
#. VDD_SF is never switched off while the acknowledgement is high or differs
   from the request.
#. The sequencer finishes a running sequence before it acts on a new level of
   the request, so the power manager waits for the acknowledgement to follow
   before it reads the state.

The Specification (Power domains and sequencing) gives the steps of each
sequence and the bound from a request edge to the acknowledgement. Power-off
depends on how full the filter is and on the hosts' answer time. For a full
filter, idle request ports and hosts that answer 400 cycles after each BISnp,
power-off took 47,122 clk_core cycles (52.4 us) against a bound of 56,921 (run
r19). While the slices are off, every request gets an untracked answer from the
top.

Resets
------

``rst_core_n`` and ``rst_pm_n`` are asynchronous and active low. Each is
asserted at once and released through a two-flop synchronizer in its clock
domain, so they can be released at any time and independently. The testbench
applies each reset for 3 to 6 cycles of its own clock, in mid-traffic, with a
request at the port as the reset ends (runs r17 and r18). No shorter pulse has
been tested.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - alone, it
     - tested by
   * - ``rst_core_n``
     - clears every entry, the tracker, counters, configuration registers and
       queues, and the hosts must treat it as loss of the filter's state. While
       it is asserted every ready and valid output is low. After it, requests
       get ``UNTRACKED`` until the power-on sequence ends, no earlier than 1,024
       cycles after the release, and a late BIRsp from before it is dropped and
       counted in ``STRAY_COUNT``.
     - bench test ``reset_core``: in mid-storm with the hosts still answering,
       and again with requests waiting at the ports
   * - ``rst_pm_n``
     - changes no slice state and sends no BISnp. The sequencer keeps the last
       request level that it saw until ``pm_slice_on_req`` has been sampled
       once after the release, and the acknowledgement's synchronizer and
       register are not reset, so ``pm_slice_on_ack`` keeps following the
       sequencer.
     - bench test ``reset_pm``: with the slices on, with them off, and during a
       drain
   * - slice ``rst_n``
     - is internal. The sequencer holds it while the slices are off and at the
       start of power-on.
     - bench test ``power``

A four-state simulation of the RTL from reset leaves no control output of the
block unknown (run r19). In scan shift the reset synchronizers are bypassed and
the reset pins drive the flops directly, so both resets must be held high
during shift.

Scan and test mode
------------------

``test_mode`` is held low in functional operation, where every ``scan_out``
reads 0. In shift, ``test_mode`` and ``scan_en`` are high, both clock pins run
at 100 MHz, every clock gate is on, every clamp is open, both resets are held
high, and both supplies must be on, because 32 of the chains lie in the slices.
The chains as traced and shifted on the final netlists of runs r17 and r18 are
as follows (run r19).

=============== ======================= ========= ===================== =========
scan pins       chains                  clock     flops each            inverting
=============== ======================= ========= ===================== =========
``[4k+3:4k]``   four of slice k         clk_core  1,590, 1,590, 1,590,  bit 4k+3
                (k = 0 to 7)                      1,589
``[34:32]``     three of the top        clk_core  1,264, 1,264, 1,263   bit 34
``[35]``        one of the top          clk_pm    5                     bit 35
=============== ======================= ========= ===================== =========

That is 36 chains and 54,668 flops. An inverting chain delivers the complement
of what was shifted in. The top's 14 reset synchronizer flops are not on any
chain. The SRAMs are not on the chains either. BIST tests them, started through
the configuration registers with every LD disabled and zero occupancy.
Scan is checked by a shift simulation through every chain, and no test pattern
set is delivered.

What the chip provides
----------------------

* VDD and VDD_SF at the bumps above, the board switch for VDD_SF, and the ESD
  power clamp of VDD_SF in each slice's corner.
* A power manager that keeps to the rules above.
* ``clk_core``, ``clk_pm`` and the two resets, with the port budgets above met
  against the block's register clock arrival.
* Hosts that answer every BISnp with one BIRsp of the same BITag and LD-ID. The
  storm's 85 evictions per 1,000 cycles per slice (run r18) rest on an answer
  400 cycles after the BISnp leaves the port.
* A memory controller that accepts results on both streams.
* A tester for the 36 chains, and software that starts BIST only with every LD
  disabled and zero occupancy.

Not checked
-----------

* DRC ran on a drawn fifth of the 10 um windows, 46 of 228 in the slice (run
  r17) and 439 of 2,193 at the top (run r18). The other windows were not
  checked. Markers in the rules that stock blocks also break are not judged
  (22,869 in 12 rules in the slice, run r17, and 349,394 in 16 rules at the
  top, run r18).
* The kit has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, no device was extracted, and the top's run traced the slices to their
  pins without checking them inside. The kit has no antenna rules either.
* No tool read the UPF. Its commands (``create_supply_port``,
  ``create_supply_net``, ``connect_supply_net``, ``create_supply_set``,
  ``create_power_domain``, ``add_power_state``, ``set_isolation``,
  ``use_interface_cell`` and ``set_level_shifter``) were read by neither the
  flow nor sign-off, and the UPF has not been checked against the netlists. The
  grid scripts connect the supplies by their own global connections, which
  sign-off's grid check verified, and the clamp check and the four-state runs
  stand in for an isolation check. Leakage with VDD_SF off was not analysed.
* Every SRAM figure rests on the kit's typical-only view, which the slice's
  Liberty views at SS and FF also contain: SRAM timing and the slack of paths
  through the SRAMs (run r17), the power and IR drop of both levels (runs r17
  and r18), and the SRAM power of 2.73 mW a macro at one access a cycle (run
  r19), which leaves out the address and data pins' internal energy (about
  0.8 mW more).
* The IR drop of the clear and the BIST march is not yet measured.
* The clock insertion delay through both levels is not measured.
* Clock-domain crossings were not searched in shift mode (runs r17 and r18).
* The die-area goals that the limits now hold (slice 20,300 um2, top
  210,000 um2) were not part of runs r17 and r18, whose layouts measure 20,896
  and 215,514 um2.
* Runs r17 and r18 were made level by level. One ``make signoff`` run of the
  whole has not been made.
