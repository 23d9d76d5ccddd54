Integration notes
=================

Kettledrum-SF is handed over as one hard block, ``sf_top``, with its eight
``sf_slice`` partitions placed inside it, and the slice abstract for reuse. The
block runs at 900 MHz from ``clk_core`` and takes two supplies: VDD for the top
and VDD_SF, switched at the board, for the slices. Ports and their behaviour are
defined in the Interface chapter, and sizes, budgets and their derivation in the
Specification.

The figures below come from the slice's sign-off run r22 and the top's sign-off
run r23, both at the 53% outline, and from the IR runs of the BIST march, r21
before and r24 after the clear and the march were made to take the SRAMs in
turn. The release run r27 rebuilt the same layouts from a clean checkout
(identical DEFs), signed both levels off with the release bars, collected the
hand-off views and ran the project's own checks on them; the four-state power
runs were repeated in run r29 after a testbench limit was raised. Each table
or sentence names its run.

Hand-off views
--------------

``make handoff`` builds every view below from the checkout and collects them
under ``build/handoff/``. None of them is kept in the repository. The hand-off
GDS of each level is the final one of its layout, which the sign-off run of
that level checks.

The manifest ``MANIFEST.tsv`` gives each file's level, view, size and MD5
checksum, and the run that made it: the commit of the checkout, marked
``-dirty`` when the tree held uncommitted changes, and the run name given on
make's command line (``make handoff HANDOFF_RUN=r27``, ``unnamed`` otherwise).
``MD5SUMS`` holds the same checksums and the manifest's own, for ``md5sum -c``.
The release views are those of run r27, made at commit 2113ed2 and read back
there by ``make handoff-check`` with no mismatch.

.. list-table::
   :header-rows: 1
   :widths: 10 28 28 34

   * - view
     - ``sf_slice``
     - ``sf_top``
     - how it is made
   * - GDS
     - routed slice, SRAMs as cells without layout
     - the routed top merged with the slice GDS
     - the kit has no layout of ``fakeram_256x64``
   * - LEF
     - abstract, signal pins on the spine edge, supply pins as M7 straps
     - abstract of the block, supply pins as M9 straps
     - written by the abstract stage at the slow corner from the final
       layout, with its obstructions opened over the pins
   * - Liberty
     - SS, TT and FF
     - SS, TT and FF
     - one corner a session, from the level's constraints without driving
       cells, the top's with the slice view of the same corner
   * - netlist
     - Verilog, SRAMs as macro instances, scan stitched
     - Verilog, slices as instances of ``sf_slice``
     - the final layout's, after the post-route ECO stage, with the clamps as
       kit cells of the top netlist
   * - synthesized netlist
     - Verilog (``sf_slice_synth.v``)
     - Verilog (``sf_top_synth.v``), slices as instances
     - as synthesis wrote it, before scan stitching and the layout's repairs
   * - SPEF
     - the slice's nets
     - the top's own nets
     - extracted again after the post-route ECO stage, and flat timing reads
       one slice SPEF under each instance path
   * - SDC
     - func, shift, bist
     - func, slices_off, shift, bist
     - written by the timer on the routed layout, with the port budgets
       resolved against its register clock arrival
   * - UPF
     - one domain on the switched rail
     - both domains, the clamps as isolation
     - copied from ``power/``, and the top's floorplan reads the top's UPF
       (see Power domains)

The final layout of each level is the output of the post-route ECO stage, which
repairs design rules, hold and setup on the routed database and lists every
change in its log. In runs r22 and r23 it added 27 cells and resized 9 in the
slice, and added 3 and resized 1 at the top. The slice LEF that the abstract
stage writes is the one LEF of the slice: the top routes with it, sign-off
reads it and the hand-off ships it. SRAM timing and power in every view rest on
the kit's typical-only SRAM view and are estimates.

Release 1.1 views
~~~~~~~~~~~~~~~~~

Release 1.1 is a functional ECO on release 1.0's routed databases (BISnp wait
in release 1.1, in the Specification). ``make handoff-eco`` writes its views as
a set of their own under ``build/eco/handoff/``, with the same files, names and
manifest as release 1.0's, and ``ECO_HANDOFF_RUN=NAME`` names the run in the
manifest. The block's pins, pin order and outline, the slices' places and
the top's clock tree are those of release 1.0, so the block LEF and the slice
LEF are unchanged and integration wiring stands; the netlists, Liberty, SPEF
and GDS change. ``make handoff-check-eco`` reads the set back as below, against
the ECO top's routed database (27 view comparisons, 3 access routes with no
violation and 12 GDS comparisons without a failure, runs r43, r47, r50 and
r55). The current set is that of run r55, whose manifest names commit deb3662
and run r55, the release run that signed release 1.1 off (see the README's
Releases).

Readback check
~~~~~~~~~~~~~~

``make handoff-check`` reads the shipped views back as integration reads them,
each in a session of its own, and fails on any difference below. A copy of the
slice LEF without one pin must make it fail.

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
  pin's metal. The top's GDS must place ``sf_slice`` once for each slice
  instance of its netlist, and that cell must equal the shipped slice GDS,
  apart from the slice's vias, which the merge renames.
* The manifest and ``MD5SUMS`` must list every file with its checksum.

The Liberty views have no arcs at the pins that the design leaves unread or
constant, nor at the block's ``test_mode`` and ``scan_en``, whose paths the
block's constraints cut. In the slice these are 3 inputs (``req_data[2:0]``,
listed as unread in run r22), and at the block 122 pins in the views of run
r18.

Floorplan and pins
------------------

The die is 500.418 x 419.310 um and each slice 112.482 x 180.090 um, the slice
outline at 53% utilization (runs r23 and r22). Coordinates are in um from the
die's lower-left corner, as placed in run r23.

============= ====== ======== ==================== ===================
instance      row    orient   x                    y
============= ====== ======== ==================== ===================
``u_slice0``  lower  MX       7.344 to 119.826     4.590 to 184.680
``u_slice1``  lower  MX       131.760 to 244.242   4.590 to 184.680
``u_slice2``  lower  MX       256.176 to 368.658   4.590 to 184.680
``u_slice3``  lower  MX       380.592 to 493.074   4.590 to 184.680
``u_slice4``  upper  R0       7.344 to 119.826     234.672 to 414.762
``u_slice5``  upper  R0       131.760 to 244.242   234.672 to 414.762
``u_slice6``  upper  R0       256.176 to 368.658   234.672 to 414.762
``u_slice7``  upper  R0       380.592 to 493.074   234.672 to 414.762
============= ====== ======== ==================== ===================

The spine lies between y = 184.680 and 234.672 (49.992 um), and both rows have
their pin edges on it. The channels between slices are 11.934 um wide.

Block pins
~~~~~~~~~~

The block has 540 signal pins, all on the spine's two ends. The west end holds
408 (287 inputs, 121 outputs) and the east end 132 (2 inputs, 130 outputs). The
pin placer orders the pins of one end freely, so the interfaces overlap in y.
The positions are the pin centres in the top's final DEF of run r23.

===================== ============================== ===== ==================== ======
interface             ports                          end   y                    layers
===================== ============================== ===== ==================== ======
M2S Req stream 0      ``m2s_req0_*`` (98)            west  212.460 to 230.988   M4, M6
M2S Req stream 1      ``m2s_req1_*`` (98)            west  186.828 to 229.648   M4, M6
S2M BISnp             ``s2m_bisnp_*`` (82)           west  203.664 to 208.140   M4, M6
M2S BIRsp             ``m2s_birsp_*`` (50)           west  216.492 to 232.720   M4, M6
power manager         ``pm_slice_on_*`` (2)          west  208.272 to 208.332   M4, M6
clocks                ``clk_core``, ``clk_pm``       west  217.488 to 217.548   M4, M6
resets                ``rst_core_n``, ``rst_pm_n``   west  208.144 to 208.236   M4, M6
test controls         ``test_mode``, ``scan_en``     west  217.616 to 217.644   M4, M6
scan                  ``scan_in``, ``scan_out`` (72) west  185.744 to 233.616   M4, M6
results stream 0      ``mc_res0_*`` (66)             east  206.096 to 209.676   M4, M6
results stream 1      ``mc_res1_*`` (66)             east  209.680 to 213.264   M4, M6
===================== ============================== ===== ==================== ======

Slice pins
~~~~~~~~~~

Every slice pin is on the spine edge, which is the slice's south edge in its own
frame. The floorplan places the pins in seven groups from west to east, and
leaves the first 13 um free for the ESD corner. The table gives x from the
slice's west edge, as in the slice abstract of run r22. The lower row is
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
     - 13.032 to 15.786
   * - request
     - ``req_*``
     - 61
     - 1
     - 15.840 to 30.360
   * - BIRsp
     - ``birsp_*``
     - 11
     - 1
     - 30.384 to 30.840
   * - configuration
     - ``alloc_enable``, ``ld_enable``, ``quota``, ``sweep_start``,
       ``clear_start``, ``bist_start``, ``occupancy_select``
     - 232
     - 0
     - 33.792 to 87.714
   * - status
     - ``sweep_done``, ``clear_done``, ``bist_done``, ``bist_fail``,
       ``idle``, ``occupancy_count``, ``occupancy_nonzero``
     - 0
     - 26
     - 87.744 to 89.016
   * - BISnp
     - ``bisnp_*``
     - 1
     - 45
     - 93.888 to 95.736
   * - result
     - ``res_*``
     - 1
     - 28
     - 104.688 to 105.858

The 314 inputs and 105 outputs lie on M3 (243 pins) and M5 (176 pins).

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

In run r23 the worst setup path of the block starts at a port
(``m2s_req1_data[3]``, +72.6 ps at SS). The worst output paths have +163.7 ps
of setup slack at SS (``mc_res1_data[19]``) and +68.1 ps of hold slack at FF
(``mc_res0_data[43]``).

The slice boundary has budgets of its own for the slice's run: inputs arrive by
35% of the cycle (389 ps) and outputs are required by 45% (500 ps). At the top
the slice is timed by its Liberty view. Flat timing of both netlists with their
parasitics gave +72.9 ps of setup slack at SS and +14.5 ps of hold slack at
FF, and +107.2 ps of setup and +14.5 ps of hold on paths through a slice pin
(run r27).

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
     - 457.5, 346.2, 283.5 ps
     - r23
     - sign-off
   * - clk_core, spread of arrival over the top's registers
     - worst
     - 15.4 ps
     - r23
     - sign-off
   * - clk_core, top port registers from the mean
     - worst
     - 7.4 ps (limit 55.6 ps)
     - r23
     - sign-off
   * - clk_pm, mean arrival at its registers
     - SS, TT, FF
     - 37.6, 26.2, 20.4 ps
     - r23
     - sign-off
   * - clk_core at the earliest slice clock pin (``u_slice0/clk``)
     - SS, FF
     - 223.9, 138.0 ps
     - r23
     - flow report
   * - clk_core in a slice, mean arrival at its registers from its ``clk`` pin
     - SS, TT, FF
     - 218.0, 164.9, 135.4 ps
     - r22
     - sign-off
   * - clk_core, spread of arrival over a slice's registers
     - worst
     - 15.8 ps
     - r22
     - sign-off
   * - clk_core, slice port registers from the mean
     - worst
     - 10.4 ps (limit 55.6 ps)
     - r22
     - sign-off
   * - clock pin slew, top and slice
     - TT
     - 35.3 and 31.4 ps (limit 60 ps)
     - r23, r22
     - sign-off

The earliest slice clock pin plus the slice's own mean arrival gives 441.9 ps at
SS and 273.4 ps at FF to a slice's registers, against 457.5 and 283.5 ps at the
top's. The pin figures carry the early derate and the means carry none, so the
difference of 10 to 16 ps is an estimate. No script of the project measures the
insertion delay through both levels, or the skew between a slice's registers
and the top's, and the two trees are checked against each other only through
slack.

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

The top's floorplan reads the top's UPF before it makes the rows. The power
intent creates VDD, VDD_SF and VSS with their ports, joins the supply pins of
every cell as the two domains say, and keeps the 16 isolation strategies (the
clamps of each slice and the gates of its scan outputs). The floorplan stops on
any name in the UPF that the netlist lacks and on any supply pin left on the
wrong net. In run r23 it reported 2 domains, 16 isolation strategies and the
supplies of 16,518 cells. The supply regions of the grid are drawn by the
floorplan, and the Specification (Power domains and sequencing) lists what the
power intent does not cover.

==================== =========== ======= ======================================
pins                 level       layer   shape
==================== =========== ======= ======================================
VDD, VDD_SF, VSS     block       M9      40, 39 and 80 straps, 1.6 um wide
                                         and the core's full height, in a set
                                         of four (VSS, VDD, VSS, VDD_SF) that
                                         repeats every 12.5 um (run r23)
VDD, VSS             slice       M7      11 straps each, 0.544 um wide at a
                                         10.8 um pitch, the full slice depth
                                         (run r22)
==================== =========== ======= ======================================

The slice's supply pin VDD joins VDD_SF at the top. Below M9 the top has M8
straps 1.6 um wide at a 10.8 um pitch, on VDD and VSS over the spine and on
VDD_SF and VSS over the two slice rows. Each M9 net joins only the M8 of its own
regions, so VDD reaches only the spine and VDD_SF only the slices, and the M8
straps land on the slices' M7 pins.

Bump plan
~~~~~~~~~

The bumps stand on a 50 um grid of 9 columns, at x = 50.209 to 450.209 um, and 9
rows, centred on the spine (``build/sf_top/bumps.tsv``, written by
``flow/top/power.tcl``, run r23). The spine row is all VDD, and the rows over
the slices alternate VDD_SF and VSS along the row and from row to row.

=========== ============= =============================== ========= =========
row y (um)  over          net at x = 50.209               VDD_SF    VSS
=========== ============= =============================== ========= =========
409.676     upper slices  VDD_SF                          5         4
359.676     upper slices  VSS                             4         5
309.676     upper slices  VDD_SF                          5         4
259.676     upper slices  VSS                             4         5
209.676     spine         VDD (9 bumps)                   0         0
159.676     lower slices  VSS                             4         5
109.676     lower slices  VDD_SF                          5         4
59.676      lower slices  VSS                             4         5
9.676       lower slices  VDD_SF                          5         4
=========== ============= =============================== ========= =========

This gives 81 bumps: 9 VDD, 36 VDD_SF and 36 VSS. Signal pins are block pins at
the die's edge, not bumps. The IR analysis takes each bump as a 16 um pad that
feeds the M9 straps of its net under it at three points along each strap. A VDD
or VSS bump covers two straps of its net and a VDD_SF bump one, which gives 54
feed points on VDD, 108 on VDD_SF and 216 on VSS
(``build/sf_top/power_sources.toml``, run r23).

Power
~~~~~

=================================== ========== ===== ==========================
figure                              value      run   note
=================================== ========== ===== ==========================
slice, storm workload               13.31 mW   r22   typical corner
block, storm workload               113.5 mW   r23   each slice counted at
                                                     13.31 mW, 106.5 mW in all
slice, first BIST march and clear   15.73 mW   r24   3.58 mW of it in the SRAMs
block, first BIST march and clear   132.0 mW   r24   each slice counted at
                                                     15.73 mW, 125.8 mW in all
=================================== ========== ===== ==========================

The activity comes from a simulation without cell delays, so glitch power is
left out, and the SRAM power rests on the kit's typical-only view. The march
window is the first march and the clear after it, from 2,413 to 27,515 ns of
the testbench's ``test=bist`` run (run r24).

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
     - 0.338% (2.36 mV)
     - r22
   * - storm, slice
     - VSS
     - 0.6%
     - 0.357% (2.50 mV)
     - r22
   * - storm, top
     - VDD
     - 1.8%
     - 0.197% (1.38 mV)
     - r23
   * - storm, top
     - VDD_SF
     - 1.8%
     - 1.533% (10.7 mV)
     - r23
   * - storm, top
     - VSS
     - 1.8%
     - 1.022% (7.15 mV)
     - r23
   * - storm, both levels added
     - VDD_SF
     - 2.4%
     - 1.870%
     - r22, r23
   * - storm, both levels added
     - VSS
     - 2.4%
     - 1.378%
     - r22, r23

The clear after power-up and the BIST march take a slice's eight SRAMs in turn,
one a cycle, and draw about 1.2 times the storm's power. The shares above are
set for the storm, so in the march and clear the criterion is the sum of the two
levels' drops on each rail, at most 3% (``make march-ir``, from one sign-off
power and IR run of each level over the march window).

=============== ============= ============ ============ ============ ==========
rail            slice r21     top r21      slice r24    top r24      sum r24
=============== ============= ============ ============ ============ ==========
VDD_SF          0.717%        3.739%       0.511%       1.811%       2.322%
VSS             0.731%        2.113%       0.549%       1.204%       1.754%
VDD             (none)        0.197%       (none)       0.176%       0.176%
=============== ============= ============ ============ ============ ==========

Run r21 measured the layouts of runs r17 and r18 with every SRAM accessed in
each cycle, where the sum on VDD_SF was 4.457%. The turn-taking clear and march
came from that measurement, and run r24 measured them on the layouts of runs
r22 and r23. The sum is within 3% on every rail. The top's own check reads
1.811% on VDD_SF against its 1.8% share of the storm, which is why the march is
judged by the sum.

ESD clamp corner
~~~~~~~~~~~~~~~~

Each slice keeps a 12 x 12 um corner at the west end of its pin edge clear of
cells and of M1 to M4 for the ESD power clamp of VDD_SF. The clamp is not part
of the block, and the chip places it. One VDD_SF strap (x = 2.432 to 2.976 um
from the slice's west edge) and one VSS strap (1.728 to 2.272 um) of the
slice's M7 pins pass over the corner (run r22).

============= ==================== ====================
instance      x (um)               y (um)
============= ==================== ====================
``u_slice0``  7.344 to 19.344      172.680 to 184.680
``u_slice1``  131.760 to 143.760   172.680 to 184.680
``u_slice2``  256.176 to 268.176   172.680 to 184.680
``u_slice3``  380.592 to 392.592   172.680 to 184.680
``u_slice4``  7.344 to 19.344      234.672 to 246.672
``u_slice5``  131.760 to 143.760   234.672 to 246.672
``u_slice6``  256.176 to 268.176   234.672 to 246.672
``u_slice7``  380.592 to 392.592   234.672 to 246.672
============= ==================== ====================

The corners are those of the placement in run r23.

Isolation
---------

Every slice output passes a clamp in the top before it reaches top logic. The
clamps of a slice (``sf_clamp``) are kit AND2 cells on VDD at the slice's pin
edge: one for each of its 101 functional outputs, enabled by the clamp's own
enable register through a kit OR2 that ``test_mode`` forces high, and one for
each of its 4 scan outputs, enabled by ``test_mode``. A closed clamp drives 0.
The clamp check of the final top netlist of run r23 finds 840 of 840 outputs
gated, each on its clamp's enable. Slice inputs need no isolation, because
their drivers are on VDD.

The UPF names these gates as the isolation of every slice output, with clamp
value 0 in the parent, so that no tool inserts another isolation cell. Each
slice has two strategies. The functional outputs are controlled by the output
of the clamp's OR2 (``u_clamp3.u_open/Y`` for slice 3), and the scan outputs by
``test_mode``, both active low. The controls are named as pins of the flat
netlist, because the RTL's net ``u_clamp3/open`` does not survive synthesis.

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
sequence and the bound from a request edge to the acknowledgement. Power-on
clears every set of every slice, taking the eight SRAMs of a slice in turn, in
2,048 cycles. The acknowledgement rises within 2,304 clk_core cycles and 4
clk_pm cycles of the request, and no earlier than 1,024 clk_core cycles after a
clk_core reset ends. The testbench checks every power-on against this bound
(runs r22 and r23).

Power-off depends on how full the filter is, on the hosts' answer time and on
the lookups during the sweep. For a full filter, idle request ports and hosts
that answer 400 cycles after each BISnp, power-off took 47,122 clk_core cycles
(52.4 us, run r27). The Specification's bound for that fill is now 92,929
cycles, corrected for lookups, which can hold back every BISnp behind earlier
results of its slice. While the slices are off, every request gets an untracked answer from
the top.

During BIST the top answers every request with an untracked result, for the
march and the clear after it (20,480 and 2,048 cycles).

Resets
------

``rst_core_n`` and ``rst_pm_n`` are asynchronous and active low. Each is
asserted at once and released through a two-flop synchronizer in its clock
domain, so they can be released at any time and independently. The testbench
applies each reset for 3 to 6 cycles of its own clock, in mid-traffic, with a
request at the port as the reset ends (runs r22 and r23). No shorter pulse has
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
       again with requests waiting at the ports, and during the power-off
       sweep followed by power-on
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
block unknown (run r27). In scan shift the reset synchronizers are
bypassed and the reset pins drive the flops directly, so both resets must be
held high during shift.

Scan and test mode
------------------

``test_mode`` is held low in functional operation, where every ``scan_out``
reads 0. In shift, ``test_mode`` and ``scan_en`` are high, both clock pins run
at 100 MHz, every clock gate is on, every clamp is open, both resets are held
high, and both supplies must be on, because 32 of the chains lie in the slices.
Each slice's four chains are balanced over its 6,374 registers. The chain
lengths and inversions below are those that the shift simulation of the
release's final netlists traced and checked (run r27, no mismatch).

=============== ======================= ========= ===================== =========
scan pins       chains                  clock     flops each            inverting
=============== ======================= ========= ===================== =========
``[4k+3:4k]``   four of slice k         clk_core  1,594, 1,594, 1,594,  none
                (k = 0 to 7)                      1,592
``[34:32]``     three of the top        clk_core  1,264, 1,264, 1,263   bit 34
``[35]``        one of the top          clk_pm    5                     bit 35
=============== ======================= ========= ===================== =========

That is 36 chains and 54,788 flops. An inverting chain delivers the complement
of what was shifted in. The top's 14 reset synchronizer flops are not on any
chain. The SRAMs are not on the chains either. BIST tests them, started through
the configuration registers with every LD disabled and zero occupancy. Scan is
checked by a shift simulation through every chain (run r27), and no test
pattern set is delivered.

What the chip provides
----------------------

* VDD and VDD_SF at the bumps above, the board switch for VDD_SF, and the ESD
  power clamp of VDD_SF in each slice's corner.
* A power manager that keeps to the rules above.
* ``clk_core``, ``clk_pm`` and the two resets, with the port budgets above met
  against the block's register clock arrival.
* Hosts that answer every BISnp with one BIRsp of the same BITag and LD-ID. The
  storm's 85 evictions per 1,000 cycles per slice (run r23) rest on an answer
  400 cycles after the BISnp leaves the port.
* A memory controller that accepts results on both streams.
* A tester for the 36 chains, and software that starts BIST only with every LD
  disabled and zero occupancy.

Not checked
-----------

* DRC ran on a drawn fifth of the 10 um windows, 46 of 228 in the slice (run
  r22) and 429 of 2,142 at the top (run r23). With two more draws at each
  level, 90 of the slice's windows and 872 of the top's were checked, none
  with a marker (run r25, ``make drc-windows``). The other windows were not
  checked.
  Markers in the rules that stock blocks also break are not judged (22,535 in
  13 rules in the slice, run r22, and 335,263 in 17 rules at the top, run r23).
* The kit has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, no device was extracted, and the top's run traced the slices to their
  pins without checking them inside. The kit has no antenna rules either.
* Only the top's floorplan reads the UPF, through the router's reader. The
  reader gives no area to the slice domain, which spans two rows, and no region
  to the top's, so the floorplan draws the grid's supply regions itself. It
  takes the kit AND2 clamps for no isolation, reports all 840 slice outputs as
  crossings without isolation and inserts nothing, so the clamp check stands for
  an isolation check. No tool reads the slice's own UPF. The Specification
  (Power domains and sequencing) lists these cases. Leakage with VDD_SF off was
  not analysed.
* Every SRAM figure rests on the kit's typical-only view, which the slice's
  Liberty views at SS and FF also contain: SRAM timing and the slack of paths
  through the SRAMs (run r22), the power and IR drop of both levels in the
  storm and in the march (runs r22, r23 and r24), and the SRAM power of
  2.72 mW a macro at one access a cycle (run r27), which leaves out the address
  and data pins' internal energy (about 0.8 mW more).
* The clock insertion delay through both levels is not measured.
* Clock-domain crossings were not searched in shift mode (runs r22 and r23).
* Runs r22 and r23 were made level by level. One ``make signoff`` run of the
  whole has not been made.
