r04: first routed slice and full sign-off run
=============================================

The slice placed at 06:39 (TRACKER_DEPTH 48, RTL before the timing fixes) was
taken through the clock tree, routing, GDS and a full sign-off run with
``-j 8`` (29 minutes).

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       15 of 15 items passed
   PASS  drc          3 of 3 items passed
   FAIL  routing      4 of 5 items passed
           fail rules/Metal_Spacing/M4: 4 ... inst:u_tag.u_sram0.u_macro at 17.788 139.752 um ...
   FAIL  equiv        4 of 6 items passed
           fail outputs: 4 of 105 outputs differ from the synthesised netlist: scan_out[0] ...
   FAIL  structure    5 of 6 items passed
           fail unread_input: ... req_data[0], req_data[1], req_data[2]
   ERROR power        the workload test=storm fails on the final netlist

Sign-off figures: setup WNS +104.6 ps at SS, hold WNS +11.4 ps at FF, clock
insertion 212 ps at SS with 11 ps of register skew.

Diagnosis and fixes:

* The four M4 markers lie where the two SRAMs of a column touch: the upper
  macro's ``rd_out[0]`` pin sits 48 nm above the lower macro's obstruction.
  The lower SRAM of each column now stands one row lower (a scratch run gave no
  marker and +107.8 ps).
* equiv and rtl compared the scan netlist without an ``[[inserted]]`` entry;
  the configuration now lists the scan ports with ``scan_en`` held at 0.
* ``req_data[2:0]`` (a[8:6]) only chose the slice in the top; they are listed
  as unread inputs with that reason.
* The storm failed because the RTL in the work tree was mid-change when the
  bench ran; power and IR drop were therefore not measured in this run.
