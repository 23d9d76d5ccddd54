diff -ru a/tests/power_bound/sf_power_bound_tb.sv b/tests/power_bound/sf_power_bound_tb.sv
--- a/tests/power_bound/sf_power_bound_tb.sv
+++ b/tests/power_bound/sf_power_bound_tb.sv
@@ -187,7 +187,8 @@
   always @(posedge clk_core) begin \
     for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin \
       if (dut.u_slice``n.u_tracker.entry_state[entry] == ENTRY_PENDING \
-          && dut.u_slice``n.u_tracker.entry_ahead[entry] != 0) begin \
+          && dut.u_slice``n.u_tracker.entry_ahead[entry] != 0 \
+          && !dut.u_slice``n.u_tracker.entry_gone[entry]) begin \
         entry_run[n][entry]++; \
         if (entry_run[n][entry] > most_entry_wait[n]) most_entry_wait[n] = entry_run[n][entry]; \
       end else begin \
@@ -443,11 +444,14 @@
   // its slice's holding register in the merge is taken within 10 cycles, the
   // result port's turn among its ten sources. A tracker entry waits for the
   // results pending in its slice (at most the 8 result credits) and the one in
-  // the holding register. A BISnp new at the arbiter waits for its slice's
-  // results in the top, the last of which entered a cycle earlier, until the
-  // port has counted it as left.
+  // the holding register. A BISnp new at the arbiter waits for its earlier
+  // results in the top, the last of which entered at least 5 cycles before:
+  // a cycle for the slice to count it, one for the choice of age, one for the
+  // registered choice, one for the load and one in the output register. It
+  // waits until the port has counted that result as left, and never leaves in
+  // its first cycle.
   localparam int SLICE_WAIT = (RESULT_SLOTS + 1) * 10;
-  localparam int ARBITER_WAIT = 11;
+  localparam int ARBITER_WAIT = 7;
 
   // The BISnp term is the port's N BISnps, plus for every BISnp of the fullest
   // slice its arbiter wait and a cycle for the round-robin grant, the first
