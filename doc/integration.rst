Integration notes
=================

Kettledrum-SF is delivered as one hard block, ``sf_top``, with its eight
``sf_slice`` partitions placed inside it. The block is about 470 x 395 um, runs
at 900 MHz from ``clk_core``, and draws from two supplies: VDD for the top and
VDD_SF, switched at the board, for the slices. This chapter lists what the chip
receives and what it must provide. Ports and their behaviour are defined in the
Interface chapter, and sizes, budgets and the floorplan in the Specification.

Hand-off views
--------------

Both levels are signed off on their own, the slice first. ``make handoff``
builds every view below from the checkout and collects them, with a list of
their checksums, under build/handoff/. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - view
     - ``sf_slice``
     - ``sf_top``
     - note
   * - GDS
     - routed slice
     - merged block with the eight slices and 64 SRAMs
     - the SRAMs come from the kit's ``fakeram_256x64``
   * - LEF
     - abstract, pins on the spine edge, M1 to M6 obstructed, M7 supply pins
     - abstract of the whole block
     - the slice abstract is also handed over for reuse
   * - Liberty
     - slow (SS, 0.63 V, 100 C), typical and fast (FF, 0.77 V)
     - slow, typical and fast
     - each corner written in a session of its own, from an SDC without
       driving cells
   * - netlist
     - Verilog, SRAMs as macro instances
     - Verilog, slices as instances of ``sf_slice``
     - the clamps are ordinary cells of the top netlist
   * - SPEF
     - one, from the kit's extraction rules
     - one for the top's own nets
     - read with each slice's SPEF under its instance path for flat timing
   * - SDC
     - func, shift, bist
     - func, slices_off, shift, bist
     - the sign-off constraints, in ps and fF, written by the timer on the
       routed layout with the port budgets resolved to its clock arrival
   * - UPF
     - one domain on the switched rail
     - both domains and the clamps as isolation
     - no switch cell, no level shifter, no retention (``power/``)

The SRAM views are typical only, so SRAM timing and power in every view are
estimates.

Supplies and the switched rail
------------------------------

=========== ============ ===================================================
supply      nominal      feeds
=========== ============ ===================================================
VDD         0.7 V        the top: ingress, queues, merge, sequencer, clamps,
                         slice clock gates, power-manager interface
VDD_SF      0.7 V        the eight slices and their SRAMs
VSS         0 V          both, joined in metal
=========== ============ ===================================================

VDD_SF is switched by the board regulator, so the block contains no power
switch. The block's static IR budget is split between its two levels as the
Specification gives. The chip's own grid and package drop come on top of it.

Every one of the 840 slice outputs passes a clamp (``sf_clamp``, a kit AND2
cell on VDD) in the top before it reaches top logic. The clamps stand in the
spine at each slice's pin edge and are driven by the sequencer through a kit OR2
that ``test_mode`` forces high, so scan opens every clamp. A closed clamp holds
its output low. That is each output's value in slice reset except ``idle``, so
a slice behind a closed clamp reads as busy. Slice inputs need no isolation
because their drivers are on VDD.

Each slice keeps a 12 x 12 um corner at the west end of its pin edge clear of
cells and of M1 to M4 for the ESD power clamp of VDD_SF. The kit has no such
cell, so the chip supplies it.

============= ================= ==================
instance      corner x (um)     corner y (um)
============= ================= ==================
``u_slice0``  7 to 19           222.5 to 234.5
``u_slice1``  124 to 136        222.5 to 234.5
``u_slice2``  241 to 253        222.5 to 234.5
``u_slice3``  358 to 370        222.5 to 234.5
``u_slice4``  7 to 19           160.5 to 172.5
``u_slice5``  124 to 136        160.5 to 172.5
``u_slice6``  241 to 253        160.5 to 172.5
``u_slice7``  358 to 370        160.5 to 172.5
============= ================= ==================

Power manager
-------------

The power manager drives ``pm_slice_on_req`` and reads ``pm_slice_on_ack`` on
``clk_pm``. It must keep to these rules:

#. VDD_SF is switched only while VDD is on.
#. To power the slices on, VDD_SF is switched on and allowed to settle, and only
   then is the request raised.
#. To power them off, the request is lowered and VDD_SF stays on until the
   acknowledgement falls.
#. VDD_SF is never switched off while the acknowledgement is high or differs
   from the request.
#. A new level of the request is acted on only after a running sequence ends,
   so the power manager waits for the acknowledgement to follow before it
   reads the state.

The time from a request edge to the acknowledgement is bounded in the
Specification. Power-on takes a few hundred cycles. Power-off depends on how
full the filter is and on the hosts' answer time, and for a full filter it takes
tens of microseconds.

After ``rst_core_n`` the acknowledgement is low while the sequencer starts from
off. With the request high and VDD_SF on, the power-on sequence then runs
without any change to the rail. ``rst_pm_n`` alone leaves the acknowledgement
following the sequencer, so it does not show a false power-off.

Clocks
------

============ ========== ======================================================
clock        period     expectations
============ ========== ======================================================
clk_core     1.111 ns   jitter and skew at the pin within the 33 ps setup and
                        8 ps hold uncertainty
clk_pm       10 ns      asynchronous to clk_core, no phase relation needed
shift        10 ns      on both clock pins, from the tester
============ ========== ======================================================

Both clock pins are at the west end of the spine. The block's insertion delay is
given in its Liberty views. Each interface is registered next to its pins, and
the external delays that the chip's logic must meet are the port budgets in the
Specification. Requests, BISnps and BIRsps use the west end, and results the
east end.

Resets
------

``rst_core_n`` and ``rst_pm_n`` are asynchronous and active low, and are
synchronized inside. Each must be held low for at least 16 cycles of its own
clock with that clock running. They can be released at any time and
independently. A clk_core reset clears the whole filter, and the hosts must
treat it as loss of the filter's state. In shift the reset synchronizers are
bypassed, and the reset pins drive the flops directly.

Scan
----

``test_mode`` is held at 0 in functional operation. In shift, ``test_mode`` and
``scan_en`` are 1, both clock pins run at 100 MHz, every clock gate is on, every
clamp is open, and both supplies must be on. Chains stay inside one clock domain
and one level, with about 1,500 flops or fewer each. The lengths as built are
recorded in runs/.

================ ================ ========= =========
scan pins        chains           level     clock
================ ================ ========= =========
[4k+3:4k]        four of slice k  slice     clk_core
[34:32]          three            top       clk_core
[35]             one              top       clk_pm
================ ================ ========= =========

The SRAMs are not on the chains. BIST tests them, started through the
configuration registers.

Bump plan
---------

Power bumps stand on a 50 um grid of 9 columns (x = 35 to 435 um) and 7 rows
(y = 47.5 to 347.5 um), 63 in all. They land on the top's M9 straps, and the
IR analysis takes each bump as a 16 um pad with a source on every strap under
it.

=========== ================ ======================================= =========
rows y (um) over             nets                                    count
=========== ================ ======================================= =========
347.5       upper slices     VDD_SF and VSS alternating, VDD_SF at   5 and 4
                             x = 35
297.5       upper slices     as above, VSS at x = 35                 4 and 5
247.5       upper slices     as 347.5                                5 and 4
197.5       spine            VDD and VSS alternating, VDD at x = 35  5 and 4
147.5       lower slices     as 347.5                                5 and 4
97.5        lower slices     as 297.5                                4 and 5
47.5        lower slices     as 347.5                                5 and 4
=========== ================ ======================================= =========

This gives 5 VDD, 28 VDD_SF and 30 VSS bumps. Signal pins are block pins on
the die edge, not bumps.

What the chip provides
----------------------

* VDD and VDD_SF at the bumps above, the board switch for VDD_SF, and the
  ESD power clamp of VDD_SF in each slice's corner.
* A power manager that keeps to the rules above.
* ``clk_core``, ``clk_pm`` and the two resets as above.
* Hosts that answer every BISnp with a BIRsp. The eviction rate of 80 per 1,000
  cycles per slice assumes an answer within 400 cycles of the BISnp leaving the
  port, and falls in proportion beyond that (36 / (H + 10) per cycle).
* A memory controller that accepts results on both streams. A stalled result
  port also holds back BISnps of the same slice.
* A tester or controller for the 36 scan chains, and software that runs BIST
  only with every LD disabled and zero occupancy.

Known limits
------------

* Order between the two request streams is free, even for one line.
* A clk_core reset loses every entry. Hosts must treat lines they cache as no
  longer tracked.
* The IR analysis covers the storm. The clear after power-up and BIST access
  every SRAM each cycle and draw several times the storm's SRAM power (estimate
  in the Specification), and they are not covered.
* SRAM timing and power rest on the kit's typical-only view and are estimates.
* No tool of the flow reads the UPF whole (the router's reader takes only a
  subset of its commands), and it has not been checked against the netlist.
* Sign-off does not judge the UPF, whether every output is clamped, or
  behaviour and leakage with a domain off. A four-state simulation of the final
  netlist covers the behaviour through drain, power-off, traffic with the
  slices off, power-up and clear.
* Sign-off does not join the levels' timing. A flat timing run of both netlists
  with their SPEF covers the paths across the slice boundary.
* Scan is checked by a shift simulation through every chain. No test pattern
  set is delivered.
* If VDD_SF is lost while the acknowledgement is high, results are undefined
  until a clk_core reset.
