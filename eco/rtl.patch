diff -ru a/rtl/sf_bisnp_arb.sv b/rtl/sf_bisnp_arb.sv
--- a/rtl/sf_bisnp_arb.sv
+++ b/rtl/sf_bisnp_arb.sv
@@ -40,7 +40,9 @@
   logic [TAG_W-1:0] stage_tag;
   logic [SET_W-1:0] stage_set_address;
   logic [HELD_W-1:0] stage_word;
+  logic [HELD_W-1:0] take_word;
   logic push;
+  logic bypass;
   logic pop;
 
   logic out_valid;
@@ -56,17 +58,26 @@
   logic [2:0] out_low_address;
 
   // A slice offers a BISnp only after its earlier results have entered the
-  // top, so the BISnp waits for the results counted in the top when it first
-  // appears, and later results do not hold it back. One slice's results on
-  // one stream are accepted in order, so each acceptance counts one off.
+  // top. In its first cycle the BISnp shows, for each stream, how many of the
+  // slice's results entered after those (up to 3). These are the newest of
+  // the slice's results in the top, so the BISnp waits only for the rest.
+  // One slice's results on one stream are accepted in order, so each
+  // acceptance counts one off.
   localparam int COUNT_W = 3;
 
   logic [SLICE_COUNT-1:0][1:0][COUNT_W-1:0] in_top;
   logic [SLICE_COUNT-1:0][1:0][COUNT_W-1:0] ahead;
+  logic [SLICE_COUNT-1:0][1:0][COUNT_W-1:0] present;
+  logic [SLICE_COUNT-1:0][1:0][1:0] later;
   logic [SLICE_COUNT-1:0] waiting;
   logic [SLICE_COUNT-1:0] slice_pending;
 
   for (genvar slice = 0; slice < SLICE_COUNT; slice++) begin : g_order
+    for (genvar stream = 0; stream < 2; stream++) begin : g_stream
+      assign present[slice][stream] = in_top[slice][stream] - COUNT_W'(results_left[stream][slice]);
+      assign later[slice][stream] = slice_data[slice][2*stream +: 2];
+    end
+
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         waiting[slice] <= 1'b0;
@@ -78,7 +89,8 @@
           in_top[slice][stream] <= in_top[slice][stream] + COUNT_W'(results_entered[stream][slice])
                                                        - COUNT_W'(results_left[stream][slice]);
           if (!waiting[slice]) begin
-            ahead[slice][stream] <= in_top[slice][stream] - COUNT_W'(results_left[stream][slice]);
+            ahead[slice][stream] <= (present[slice][stream] > COUNT_W'(later[slice][stream]))
+                                  ? present[slice][stream] - COUNT_W'(later[slice][stream]) : '0;
           end else if (ahead[slice][stream] != '0) begin
             ahead[slice][stream] <= ahead[slice][stream] - COUNT_W'(results_left[stream][slice]);
           end
@@ -86,8 +98,8 @@
       end
     end
 
-    // a BISnp seen for the first time waits for every result in the top
-    assign slice_pending[slice] = waiting[slice] ? (ahead[slice] != '0) : (in_top[slice] != '0);
+    // a BISnp is never taken in its first cycle, which carries its later counts
+    assign slice_pending[slice] = ~waiting[slice] | (ahead[slice] != '0);
   end
 
   assign eligible = slice_valid & ~slice_pending;
@@ -95,7 +107,9 @@
   assign slice_ready = grant & ~slice_pending & {SLICE_COUNT{can_take}};
   assign take = slice_ready & slice_valid;
 
-  assign candidates = eligible & ~take;
+  // A BISnp in its first cycle may win the grant, so that it can be taken in
+  // its second cycle. A grant it can't use passes on in the next cycle.
+  assign candidates = (eligible | (slice_valid & ~waiting)) & ~take;
 
   // no BISnp leaves a slice ahead of that slice's earlier results
   a_order: assert property (@(posedge clk) disable iff (!rst_n) (take & slice_pending) == '0);
@@ -125,13 +139,16 @@
     end
   end
 
-  // staging register, then a[8:6] is rebuilt from the slice and the tag
+  // staging register, then a[8:6] is rebuilt from the slice and the tag. A
+  // BISnp taken while the staging register, the skid entry and the port
+  // register are free or leaving goes straight to the port register.
   assign push = stage_valid & ~skid_valid;
+  assign bypass = (|take) & ~stage_valid & ~skid_valid & (~out_valid | pop);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       stage_valid <= 1'b0;
-    end else if (|take) begin
+    end else if ((|take) && !bypass) begin
       stage_valid <= 1'b1;
     end else if (push) begin
       stage_valid <= 1'b0;
@@ -150,6 +167,9 @@
   assign stage_tag = stage_data[SBISNP_TAG_LSB +: TAG_W];
   assign stage_set_address = stage_data[SBISNP_SETADDR_LSB +: SET_W];
   assign stage_word = {stage_slice, stage_entry, stage_ld, stage_tag, stage_set_address, stage_slice ^ fold3(stage_tag)};
+  assign take_word = {selected_slice, selected[SBISNP_ENTRY_LSB +: ENTRY_W], selected[SBISNP_LD_LSB +: LD_W],
+                      selected[SBISNP_TAG_LSB +: TAG_W], selected[SBISNP_SETADDR_LSB +: SET_W],
+                      selected_slice ^ fold3(selected[SBISNP_TAG_LSB +: TAG_W])};
 
   // port register and skid entry
   assign pop = out_valid & port_ready;
@@ -165,9 +185,11 @@
         out_word <= skid_word;
         skid_valid <= 1'b0;
       end else begin
-        out_valid <= push;
+        out_valid <= push | bypass;
         if (push) begin
           out_word <= stage_word;
+        end else if (bypass) begin
+          out_word <= take_word;
         end
       end
     end else if (push) begin
diff -ru a/rtl/sf_out.sv b/rtl/sf_out.sv
--- a/rtl/sf_out.sv
+++ b/rtl/sf_out.sv
@@ -8,7 +8,9 @@
   input  logic result_valid,
   input  logic [SRES_W-1:0] result_data,
   output logic [$clog2(RESULT_SLOTS+1)-1:0] results_pending_next,
+  output logic [$clog2(RESULT_SLOTS+1)-1:0] results_queued,
   output logic result_taken,
+  output logic result_taken_stream,
 
   output logic res_valid,
   output logic [SRES_W-1:0] res_data,
@@ -17,12 +19,13 @@
   // BISnp from the tracker
   input  logic bisnp_load,
   input  logic [SBISNP_W-1:0] bisnp_load_data,
+  input  logic [3:0] bisnp_load_later,
   output logic bisnp_load_ready,
   output logic bisnp_sent,
   output logic [ENTRY_W-1:0] bisnp_sent_entry,
 
   output logic bisnp_valid,
-  output logic [SBISNP_W-1:0] bisnp_data,
+  output logic [SBISNP_W-1:0] bisnp_word,
   input  logic bisnp_ready,
   output logic busy
 );
@@ -54,6 +57,7 @@
   logic output_free;
   logic taken;
   logic taken_q;
+  logic taken_stream_q;
 
   // stage 8 result register
   always_ff @(posedge clk) begin
@@ -144,10 +148,21 @@
     end
   end
 
+  // read only with taken_q
+  always_ff @(posedge clk) begin
+    taken_stream_q <= res_data[SRES_STREAM_BIT];
+  end
+
   assign result_taken = taken_q;
+  assign result_taken_stream = taken_stream_q;
   assign results_pending_next = pending + {{(PENDING_W-1){1'b0}}, result_valid}
                                         - {{(PENDING_W-1){1'b0}}, taken_q};
 
+  // The results already queued when a victim is chosen: a result written in
+  // the same cycle, the allocating lookup's own or another lookup's beside a
+  // sweeper allocation, is later than the victim.
+  assign results_queued = pending - {{(PENDING_W-1){1'b0}}, taken_q};
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pending <= '0;
@@ -159,10 +174,16 @@
   // BISnp output register with a skid register, so that the tracker never
   // waits on bisnp_ready within the cycle. bisnp_ready only picks whether the
   // output register loads.
+  logic [SBISNP_W-1:0] bisnp_data;
   logic bisnp_skid_valid;
   logic [SBISNP_W-1:0] bisnp_skid_data;
   logic bisnp_free;
   logic sent;
+  logic [3:0] load_later;
+  logic [3:0] skid_later_next;
+  logic [3:0] bisnp_later;
+  logic [3:0] bisnp_skid_later;
+  logic bisnp_first;
 
   assign bisnp_load_ready = ~bisnp_skid_valid;
   assign bisnp_free = ~bisnp_valid | bisnp_ready;
@@ -192,6 +213,38 @@
     end
   end
 
+  // Later results of the BISnp, kept up to date until it first shows at the
+  // port: the tracker's count lacks the results taken a cycle ago and now.
+  assign load_later = count_later(count_later(bisnp_load_later, taken_q, taken_stream_q),
+                                  taken, res_data[SRES_STREAM_BIT]);
+  assign skid_later_next = count_later(bisnp_skid_later, taken, res_data[SRES_STREAM_BIT]);
+
+  always_ff @(posedge clk) begin
+    if (!bisnp_skid_valid) begin
+      bisnp_skid_later <= load_later;
+    end else begin
+      bisnp_skid_later <= skid_later_next;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (bisnp_free) begin
+      bisnp_later <= bisnp_skid_valid ? skid_later_next : load_later;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      bisnp_first <= 1'b0;
+    end else begin
+      bisnp_first <= bisnp_free & (bisnp_skid_valid | bisnp_load);
+    end
+  end
+
+  // In its first cycle at the port the BISnp shows its later counts in place
+  // of the low entry bits, and the top never takes it in that cycle.
+  assign bisnp_word = bisnp_first ? {bisnp_data[SBISNP_W-1:4], bisnp_later} : bisnp_data;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       bisnp_sent <= 1'b0;
diff -ru a/rtl/sf_pkg.sv b/rtl/sf_pkg.sv
--- a/rtl/sf_pkg.sv
+++ b/rtl/sf_pkg.sv
@@ -107,6 +107,19 @@
   localparam logic [7:0] REG_OCCUPANCY = 8'h20;
   localparam logic [QUOTA_W-1:0] QUOTA_RESET = 13'd4096;
 
+  // later results of a BISnp, two bits a stream, each held at 3
+  function automatic logic [3:0] count_later(input logic [3:0] count, input logic taken, input logic stream);
+    logic [3:0] next;
+    next = count;
+    if (taken && !stream && (count[1:0] != 2'd3)) begin
+      next[1:0] = count[1:0] + 2'd1;
+    end
+    if (taken && stream && (count[3:2] != 2'd3)) begin
+      next[3:2] = count[3:2] + 2'd1;
+    end
+    return next;
+  endfunction
+
   // line address a[42:6] to filter tag a[42:18]
   function automatic logic [TAG_W-1:0] line_tag(input logic [LINE_W-1:0] line);
     return line[36:12];
diff -ru a/rtl/sf_slice.sv b/rtl/sf_slice.sv
--- a/rtl/sf_slice.sv
+++ b/rtl/sf_slice.sv
@@ -59,6 +59,8 @@
   logic stall;
   logic hold;
   logic result_taken;
+  logic result_taken_stream;
+  logic [3:0] bisnp_load_later;
   logic read_issue;
   logic [SET_W-1:0] read_set;
   logic r4_valid;
@@ -119,6 +121,7 @@
   logic sweep_alloc_grant;
   logic sweep_release;
   logic [$clog2(RESULT_SLOTS+1)-1:0] results_pending_next;
+  logic [$clog2(RESULT_SLOTS+1)-1:0] results_queued;
   logic bisnp_load_ready;
   logic bisnp_load;
   logic [SBISNP_W-1:0] bisnp_load_data;
@@ -274,11 +277,13 @@
     .sweep_ld(sweep_ld),
     .sweep_grant(sweep_alloc_grant),
     .tracker_free(tracker_free),
-    .results_pending_next(results_pending_next),
+    .results_queued(results_queued),
     .result_taken(result_taken),
+    .result_taken_stream(result_taken_stream),
     .bisnp_load_ready(bisnp_load_ready),
     .bisnp_load(bisnp_load),
     .bisnp_load_data(bisnp_load_data),
+    .bisnp_load_later(bisnp_load_later),
     .bisnp_sent(bisnp_sent),
     .bisnp_sent_entry(bisnp_sent_entry),
     .birsp_valid(birsp_valid),
@@ -343,17 +348,20 @@
     .result_valid(result_valid),
     .result_data(result_data),
     .results_pending_next(results_pending_next),
+    .results_queued(results_queued),
     .result_taken(result_taken),
+    .result_taken_stream(result_taken_stream),
     .res_valid(res_valid),
     .res_data(res_data),
     .res_ready(res_ready),
     .bisnp_load(bisnp_load),
     .bisnp_load_data(bisnp_load_data),
+    .bisnp_load_later(bisnp_load_later),
     .bisnp_load_ready(bisnp_load_ready),
     .bisnp_sent(bisnp_sent),
     .bisnp_sent_entry(bisnp_sent_entry),
     .bisnp_valid(bisnp_valid),
-    .bisnp_data(bisnp_data),
+    .bisnp_word(bisnp_data),
     .bisnp_ready(bisnp_ready),
     .busy(out_busy)
   );
diff -ru a/rtl/sf_tracker.sv b/rtl/sf_tracker.sv
--- a/rtl/sf_tracker.sv
+++ b/rtl/sf_tracker.sv
@@ -23,14 +23,16 @@
   output logic sweep_grant,
   output logic tracker_free,
 
-  // results still in the slice, for BISnp order
-  input  logic [$clog2(RESULT_SLOTS+1)-1:0] results_pending_next,
+  // results already in the slice's result queue, for BISnp order
+  input  logic [$clog2(RESULT_SLOTS+1)-1:0] results_queued,
   input  logic result_taken,
+  input  logic result_taken_stream,
 
   // BISnp
   input  logic bisnp_load_ready,
   output logic bisnp_load,
   output logic [SBISNP_W-1:0] bisnp_load_data,
+  output logic [3:0] bisnp_load_later,
   input  logic bisnp_sent,
   input  logic [ENTRY_W-1:0] bisnp_sent_entry,
 
@@ -62,6 +64,7 @@
   logic [SOP_KEY_W-1:0] entry_key [TRACKER_DEPTH];
   logic [LD_W-1:0] entry_ld [TRACKER_DEPTH];
   logic [AHEAD_W-1:0] entry_ahead [TRACKER_DEPTH];
+  logic [TRACKER_DEPTH-1:0] entry_gone;
 
   // replay slots
   logic [REPLAY_DEPTH-1:0] slot_valid;
@@ -300,8 +303,14 @@
 
   assign replay_empty = slot_valid == '0;
 
-  // BISnp choice, registered: pending, with every earlier result gone
+  // BISnp choice, registered and held until loaded: pending, with every
+  // earlier result gone
   logic [TRACKER_DEPTH-1:0] bisnp_ready_entries;
+  logic [TRACKER_DEPTH-1:0] bisnp_oldest;
+  logic [TRACKER_DEPTH-1:0] bisnp_oldest_q;
+  logic [TRACKER_DEPTH-1:0] bisnp_choice;
+  logic [6:1] later_reached [TRACKER_DEPTH];
+  logic [6:1] later_at_least;
   logic [TRACKER_DEPTH-1:0] bisnp_next;
   logic [TRACKER_DEPTH-1:0] bisnp_pick;
   logic [ENTRY_W-1:0] bisnp_next_index;
@@ -312,10 +321,35 @@
 
   always_comb begin
     for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
-      bisnp_ready_entries[entry] = (entry_state[entry] == ENTRY_PENDING) && (entry_ahead[entry] == '0)
-                                 && !(bisnp_load && bisnp_pick[entry]);
+      bisnp_ready_entries[entry] = (entry_state[entry] == ENTRY_PENDING)
+                                 && (entry_gone[entry] || (entry_ahead[entry] == '0))
+                                 && !bisnp_pick[entry];
     end
-    bisnp_next = first_entry(bisnp_ready_entries);
+
+    // An older entry has counted every later result that a newer one has,
+    // and more unless both counts are full, so the ready entry with the most
+    // later results goes first. A newer BISnp then never stands in front of
+    // an older one waiting for results that are later for the older.
+    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
+      for (int sum = 1; sum <= 6; sum++) begin
+        later_reached[entry][sum] = entry_gone[entry]
+                                  && ((3'(entry_ahead[entry][1:0]) + 3'(entry_ahead[entry][3:2])) >= 3'(sum));
+      end
+    end
+    later_at_least = '0;
+    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
+      if (bisnp_ready_entries[entry]) begin
+        later_at_least = later_at_least | later_reached[entry];
+      end
+    end
+    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
+      bisnp_oldest[entry] = bisnp_ready_entries[entry] && ((later_at_least & ~later_reached[entry]) == '0);
+    end
+
+    // The choice of age is a cycle old. An entry offered since then is newer
+    // than all of it, so only the one chosen leaves it.
+    bisnp_choice = bisnp_oldest_q & bisnp_ready_entries;
+    bisnp_next = first_entry(bisnp_choice);
     bisnp_next_index = '0;
     for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
       if (bisnp_next[entry]) begin
@@ -328,23 +362,31 @@
     if (!rst_n) begin
       bisnp_candidate <= 1'b0;
       bisnp_pick <= '0;
+      bisnp_oldest_q <= '0;
     end else begin
-      bisnp_candidate <= |bisnp_ready_entries;
-      bisnp_pick <= bisnp_next;
+      bisnp_oldest_q <= bisnp_oldest;
+      if (!bisnp_candidate || bisnp_load) begin
+        bisnp_candidate <= |bisnp_choice;
+        bisnp_pick <= bisnp_next;
+      end
     end
   end
 
   always_ff @(posedge clk) begin
-    bisnp_index <= bisnp_next_index;
+    if (!bisnp_candidate || bisnp_load) begin
+      bisnp_index <= bisnp_next_index;
+    end
   end
 
   always_comb begin
     bisnp_key = '0;
     bisnp_ld = '0;
+    bisnp_load_later = '0;
     for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
       if (bisnp_pick[entry]) begin
         bisnp_key = bisnp_key | entry_key[entry];
         bisnp_ld = bisnp_ld | entry_ld[entry];
+        bisnp_load_later = bisnp_load_later | entry_ahead[entry];
       end
     end
     bisnp_load_data = '0;
@@ -373,14 +415,23 @@
     end
   end
 
+  // Once its earlier results have gone, an entry counts the later results
+  // taken in its ahead bits, two bits a stream up to 3, and the top holds its
+  // BISnp only for the results it holds beyond those.
   always_ff @(posedge clk) begin
     for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
       if (alloc && free_pick[entry]) begin
         entry_key[entry] <= alloc_key;
         entry_ld[entry] <= alloc_ld;
-        entry_ahead[entry] <= results_pending_next;
-      end else if (result_taken && (entry_ahead[entry] != '0)) begin
-        entry_ahead[entry] <= entry_ahead[entry] - 1'b1;
+        entry_ahead[entry] <= results_queued;
+        entry_gone[entry] <= 1'b0;
+      end else if (result_taken) begin
+        if (entry_gone[entry] || (entry_ahead[entry] == '0)) begin
+          entry_ahead[entry] <= count_later(entry_ahead[entry], 1'b1, result_taken_stream);
+          entry_gone[entry] <= 1'b1;
+        end else begin
+          entry_ahead[entry] <= entry_ahead[entry] - 1'b1;
+        end
       end
     end
   end
