diff -ru a/tb/sf_ref_model.sv b/tb/sf_ref_model.sv
--- a/tb/sf_ref_model.sv
+++ b/tb/sf_ref_model.sv
@@ -68,6 +68,13 @@
     logic [31:0] data;
     logic [RES_W-1:0] result;
     longint result_cycle;
+    request ahead[$];
+    bit unhindered;
+    bit known_evictor;
+    bit never_held;
+    longint passed_at = -1;
+    logic [BISNP_W-1:0] passed_by;
+    int own_line_passes = 0;
     bit snapshot_valid;
     bit snapshot_tracked;
     logic [3:0] snapshot_ld;
@@ -84,6 +91,8 @@
     bit swept;
     bit host_holds;
     logic [3:0] host_ld;
+    int snoops;
+    request last_grant;
     int unresolved[$];
     int held[$];
     int waiting[2][$];
@@ -96,6 +105,9 @@
     bit recent[WAYS];
     int unresolved[$];
     logic [LINE_W-1:0] predicted[$];
+    request evictor[$];
+    request allocating[$];
+    longint history_from = -1;
     int tracked;
     int held_count;
     string history[$];
@@ -144,6 +156,13 @@
     int pending_results;
     int pending_snoops;
 
+    // order of BISnps against earlier results, over the whole run
+    int order_known = 0;
+    int order_bounded = 0;
+    int order_results = 0;
+    int order_unjudged = 0;
+    longint last_crowded = 0;
+
     function new();
       reset_all(0);
     endfunction
@@ -190,6 +209,7 @@
       slice_ceiling = -1;
       first_sweep_snoop = -1;
       bist_window = 0;
+      last_crowded = release_cycle;
     endfunction
 
     // lines keep their order queues, only the filter's side is emptied
@@ -224,6 +244,7 @@
         victim.held.delete();
       end
       s.predicted.delete();
+      s.evictor.delete();
     endfunction
 
     function void loosen_all();
@@ -304,6 +325,7 @@
       r.config_packet = word[REQ_OP_LSB +: 4] == OP_CONFIG;
       if (by_tag[stream].exists(r.tag))
         fail($sformatf("bench reused tag %h on stream %0d", r.tag, stream));
+      r.unhindered = !answer_ahead(stream);
       by_tag[stream][r.tag] = r.id;
       requests[r.id] = r;
       pending_results++;
@@ -349,10 +371,88 @@
         r.tracked_path = 1;
         l.unresolved.push_back(r.id);
         s.unresolved.push_back(r.id);
+        if (meta_cached(r.meta)) begin
+          note_ahead(r);
+          note_allocating(s, r);
+        end
       end
       return r.id;
     endfunction
 
+    // One stream's requests to a slice are looked up in the order they were
+    // taken, so those still in flight here come before any victim this one
+    // chooses. Order against the other stream is free, and a request there
+    // counts only if it was taken earlier and nothing could have stalled it on
+    // its way to the slice's queue.
+    function void note_ahead(request r);
+      for (int stream = 0; stream < 2; stream++) begin
+        int tag;
+        if (by_tag[stream].first(tag) == 0) continue;
+        do begin
+          request other = requests[by_tag[stream][tag]];
+          if (other != r && !other.config_packet && other.tracked_path && other.slice == r.slice
+              && !other.address_error && !other.must_untracked && !other.may_untracked
+              && (stream == r.stream
+                  || (other.cycle < r.cycle && other.unhindered && other.cycle - 4 > last_crowded)))
+            r.ahead.push_back(other);
+        end while (by_tag[stream].next(tag) != 0);
+      end
+    endfunction
+
+    // Cached requests to a set, any of which may choose a victim there. Those
+    // seen not to allocate are dropped first. Dropping another one loses
+    // history, and victims granted before it are then not checked.
+    function void note_allocating(set_state s, request r);
+      s.allocating.push_back(r);
+      if (s.allocating.size() <= 48) return;
+      foreach (s.allocating[index]) begin
+        request old = s.allocating[index];
+        if (old.observed && !grants_cached(old)) begin
+          s.allocating.delete(index);
+          return;
+        end
+      end
+      foreach (s.allocating[index]) begin
+        request old = s.allocating[index];
+        if (old.observed) begin
+          if (old.result_cycle > s.history_from) s.history_from = old.result_cycle;
+          s.allocating.delete(index);
+          return;
+        end
+      end
+    endfunction
+
+    function bit grants_cached(request r);
+      return r.result[RES_CODE_LSB +: 4] == RES_GRANT && meta_cached(r.result[RES_STATE_LSB +: 2]);
+    endfunction
+
+    // a request answered by the top, still in flight on the stream
+    function bit answer_ahead(int stream);
+      int tag;
+      if (by_tag[stream].first(tag) == 0) return 0;
+      do begin
+        request other = requests[by_tag[stream][tag]];
+        if (!other.tracked_path || other.may_untracked) return 1;
+      end while (by_tag[stream].next(tag) != 0);
+      return 0;
+    endfunction
+
+    // A stream stalls only on a full request queue of four, so while no slice
+    // has four requests in flight, requests reach their queues in the order taken.
+    function void note_crowding();
+      int in_flight[SLICE_COUNT];
+      for (int slice = 0; slice < SLICE_COUNT; slice++) in_flight[slice] = 0;
+      for (int stream = 0; stream < 2; stream++) begin
+        int tag;
+        if (by_tag[stream].first(tag) == 0) continue;
+        do begin
+          request other = requests[by_tag[stream][tag]];
+          if (other.tracked_path) in_flight[other.slice]++;
+        end while (by_tag[stream].next(tag) != 0);
+      end
+      for (int slice = 0; slice < SLICE_COUNT; slice++) if (in_flight[slice] > 3) last_crowded = cycle;
+    endfunction
+
     function void config_accept(request r);
       bit readable;
       bit steady;
@@ -439,6 +539,7 @@
           count[r.slice][victim.ld]--;
           s.tracked--;
           s.predicted.push_back(s.line[way]);
+          s.evictor.push_back(r);
         end
         s.valid[way] = 1;
         s.line[way] = r.line;
@@ -642,6 +743,7 @@
       pending_results--;
       r.result = word;
       r.result_cycle = cycle;
+      if (r.passed_at >= 0) judge_passed(r);
       if (r.config_packet) begin
         check_config(r, word);
         return r;
@@ -655,6 +757,7 @@
       end
       begin
         line_state l = get_line(r.line);
+        r.never_held = l.snoops == r.own_line_passes;
         if (l.waiting[stream].size() == 0 || l.waiting[stream][0] != r.id)
           fail($sformatf("stream %0d result for line %h out of request order (tag %h)", stream, r.line, tag));
         foreach (l.waiting[stream][index]) if (l.waiting[stream][index] == r.id) begin
@@ -713,6 +816,7 @@
         end
         check_fields(r, word, r.code, r.state);
         update_host(r, word);
+        if (grants_cached(r)) l.last_grant = r;
       end
       return r;
     endfunction
@@ -800,6 +904,7 @@
       entry_line[slice][entry] = line;
       entry_ld[slice][entry] = ld;
       l = get_line(line);
+      l.snoops++;
       s = get_set(hash_slice(line), hash_set(line));
       foreach (l.unresolved[index]) requests[l.unresolved[index]].snapshot_valid = 0;
       if (!l.host_holds || l.host_ld != ld)
@@ -809,7 +914,11 @@
       position = -1;
       foreach (s.predicted[index]) if (s.predicted[index] == line) position = index;
       if (position >= 0) begin
+        s.evictor[position].known_evictor = 1;
+        order_known++;
+        check_earlier(s.evictor[position].ahead, word);
         s.predicted.delete(position);
+        s.evictor.delete(position);
         l.snooped = 1;
         if (l.ld != ld) fail($sformatf("BISnp for line %h names LD %0d, owner is %0d", line, ld, l.ld));
         return;
@@ -829,6 +938,7 @@
         return;
       end
       if (l.ld != ld) fail($sformatf("BISnp for line %h names LD %0d, owner is %0d", line, ld, l.ld));
+      if (phase == PHASE_ON && !bist_window) check_unknown_evictor(l, s, line, word);
       if (phase == PHASE_GOING_OFF && first_sweep_snoop < 0) first_sweep_snoop = cycle;
       if (phase == PHASE_GOING_OFF) l.swept = 1;
       l.tracked = 0;
@@ -838,6 +948,72 @@
       s.tracked--;
     endfunction
 
+    // every result ahead of the evicting lookup must already be accepted
+    function void check_earlier(request earlier[$], logic [BISNP_W-1:0] word);
+      foreach (earlier[index]) begin
+        request result_ahead = earlier[index];
+        order_results++;
+        if (result_ahead.observed && result_ahead.result_cycle < cycle) continue;
+        if (result_ahead.passed_at < 0) begin
+          result_ahead.passed_at = cycle;
+          result_ahead.passed_by = word;
+        end
+        if (result_ahead.line == word[BISNP_ADDR_LSB +: LINE_W]) result_ahead.own_line_passes++;
+        if (result_ahead.observed) judge_passed(result_ahead);
+      end
+    endfunction
+
+    // With the set's order lost, the evicting lookup is still one of its
+    // cached requests that did not surely come before the line's last grant
+    // accepted here, because after the victim is chosen every lookup of the
+    // line is held until the BIRsp. A result ahead of all of them is earlier.
+    function void check_unknown_evictor(line_state l, set_state s, logic [LINE_W-1:0] line,
+                                        logic [BISNP_W-1:0] word);
+      request grant = l.last_grant;
+      request candidates[$];
+      request earlier[$];
+      if (grant == null || grant.cycle <= s.history_from) return;
+      foreach (s.allocating[index]) begin
+        request other = s.allocating[index];
+        bit before_grant;
+        before_grant = 0;
+        foreach (grant.ahead[position]) if (grant.ahead[position] == other) before_grant = 1;
+        if (other.line == line || other.known_evictor) continue;
+        if (other.observed && !grants_cached(other)) continue;
+        if (other.observed && other.result_cycle < grant.cycle) continue;
+        if (other.observed && other.never_held && before_grant) continue;
+        candidates.push_back(other);
+      end
+      if (candidates.size() == 0) return;
+      order_bounded++;
+      earlier = candidates[0].ahead;
+      foreach (candidates[index]) begin
+        request candidate = candidates[index];
+        for (int position = earlier.size() - 1; position >= 0; position--) begin
+          bit found;
+          found = 0;
+          foreach (candidate.ahead[other]) if (candidate.ahead[other] == earlier[position]) found = 1;
+          if (!found) earlier.delete(position);
+        end
+      end
+      check_earlier(earlier, word);
+    endfunction
+
+    // A passed result is a fault only if its request was never held, so that
+    // its lookup came before the evicting one. A held request waits for a BIRsp
+    // to its line, which needs a BISnp of that line before the result. BISnps
+    // that passed the result are chosen after its lookup and do not count.
+    function void judge_passed(request r);
+      line_state l = get_line(r.line);
+      if (r.result[RES_CODE_LSB +: 4] == RES_UNTRACKED || l.snoops > r.own_line_passes) begin
+        order_unjudged++;
+        return;
+      end
+      fail($sformatf("BISnp %h left in cycle %0d ahead of an earlier result of slice %0d %s",
+                     r.passed_by, r.passed_at, r.slice,
+                     $sformatf("(stream %0d tag %h, accepted in cycle %0d)", r.stream, r.tag, r.result_cycle)));
+    endfunction
+
     // a BIRsp accepted at m2s_birsp, giving 1 when it is dropped
     function bit birsp(logic [BIRSP_W-1:0] word);
       logic [11:0] bitag = word[BI_TAG_LSB +: 12];
@@ -898,6 +1074,7 @@
         if (lines[line].host_holds && !(lines[line].tracked || lines[line].evicting))
           fail($sformatf("host holds line %h, which is not tracked", line));
       end
+      foreach (requests[id]) requests[id].ahead.delete();
       requests.delete();
     endfunction
 
diff -ru a/tb/sf_top_tb.sv b/tb/sf_top_tb.sv
--- a/tb/sf_top_tb.sv
+++ b/tb/sf_top_tb.sv
@@ -104,6 +104,7 @@
   bit presented_now = 1'b0;
   bit ticket_done[int];
   logic [RES_W-1:0] ticket_word[int];
+  longint ticket_cycle[int];
 
   // result and BISnp backpressure
   int res_ready_percent[2] = '{100, 100};
@@ -129,6 +130,7 @@
   longint storm_to = -1;
   int storm_count[SLICE_COUNT] = '{default: 0};
   int snoops_total = 0;
+  longint snoop_cycle[SLICE_COUNT] = '{default: -1};
 
   // power manager side
   bit pm_request = 1'b1;
@@ -271,10 +273,12 @@
       slice = s2m_bisnp_data[8:6];
       model.bisnp(s2m_bisnp_data);
       snoops_total++;
+      snoop_cycle[slice] = cycle;
       if (cycle >= storm_from && cycle < storm_to) storm_count[slice]++;
       if (host_hold) held_snoops.push_back(s2m_bisnp_data);
       else schedule_answer(s2m_bisnp_data, cycle + host_delay);
     end
+    model.note_crowding();
 
     // request drivers
     presented_now = 1'b0;
@@ -338,6 +342,7 @@
       item_of_id.delete(r.id);
       ticket_done[item.ticket] = 1'b1;
       ticket_word[item.ticket] = word;
+      ticket_cycle[item.ticket] = cycle;
       code = word[RES_CODE_LSB +: 4];
       data = word[RES_DATA_LSB +: 32];
       if (item.expected_code >= 0 && code != item.expected_code)
@@ -703,6 +708,39 @@
     end
   endfunction
 
+  // BISnp wait after the last of its earlier results is accepted
+  task automatic measure_bisnp_wait(int slice, int earlier[$], int snoops, string label, output longint waited);
+    longint start = cycle;
+    longint last = 0;
+    bit all_done = 1'b0;
+    while (!all_done) begin
+      tick();
+      all_done = 1'b1;
+      foreach (earlier[index])
+        if (!ticket_done.exists(earlier[index])) all_done = 1'b0;
+      if (!all_done && snoops_total != snoops) begin
+        model.fail($sformatf("%s: BISnp left before its earlier results were accepted", label));
+        waited = 0;
+        return;
+      end
+      if (cycle - start > 40) fatal_stop($sformatf("%s: earlier results not accepted", label));
+    end
+    foreach (earlier[index])
+      if (ticket_cycle[earlier[index]] > last) last = ticket_cycle[earlier[index]];
+    while (snoops_total == snoops && cycle - last < 20) tick();
+    if (snoops_total == snoops) begin
+      model.fail($sformatf("%s: no BISnp within 20 cycles of its last earlier result", label));
+      waited = 20;
+      return;
+    end
+    waited = snoop_cycle[slice] - last;
+    $display("BISnp wait %0d cycles: %s", waited, label);
+    if (waited < 1)
+      model.fail($sformatf("%s: BISnp left %0d cycles after its last earlier result", label, waited));
+    if (waited > 12)
+      model.fail($sformatf("%s: BISnp left %0d cycles after its last earlier result, limit 12", label, waited));
+  endtask
+
   // tests
   task automatic test_latency();
     enable(16'h0001);
@@ -1269,6 +1307,8 @@
     logic [LINE_W-1:0] lines[8];
     logic [3:0] owners[8] = '{3, 3, 3, 3, 3, 3, 3, 3};
     logic [BISNP_W-1:0] snoop;
+    longint wait_max;
+    string wait_worst;
     enable(16'h0008);
 
     // strays with nothing outstanding
@@ -1304,6 +1344,10 @@
     tick(20);
     send_stray(snoop[11:0], snoop[15:12]);
     host_hold = 1'b0;
+
+    // The replayed lookup evicts again, and its BISnp can leave while the
+    // host still holds answers, so it is answered here.
+    release_snoops();
     drain();
     check_registers();
 
@@ -1317,6 +1361,302 @@
     drain();
     check_registers();
 
+    // A BISnp whose last earlier result is accepted in the cycle before it
+    // first shows, while its later results stream through the other port. The
+    // arbiter's count of results in the top still holds that result then, and
+    // must not keep the BISnp waiting for another result on its port. The
+    // release of the earlier result is stepped across that cycle, and the two
+    // ports swap at each step.
+    note("BISnps first shown as their last earlier result leaves");
+    host_delay = 40;
+    fill_set(5, 320, owners, 11000, lines);
+    settle();
+    for (int offset = 8; offset < 19; offset++) begin
+      int held;
+      int snoops;
+      int tickets[$];
+      held = offset % 2;
+      res_ready_hold[held] = 1'b1;
+      tick();
+      snoops = snoops_total;
+      tickets.push_back(push(held, memory_word(3, META_I, line_at(5, 330 + offset, 11100 + offset))));
+      tick(4);
+      void'(push(1 - held, memory_word(3, META_S, line_at(5, 320, 11200 + offset))));
+      for (int index = 0; index < 6; index++)
+        void'(push(1 - held, memory_word(3, META_I, line_at(5, 360 + index, 11300 + 10 * offset + index))));
+      tick(offset);
+      res_ready_hold[held] = 1'b0;
+      wait_tickets(tickets, 20, "earlier result of a slice 5 BISnp");
+      wait_snoops(snoops + 1, 40, $sformatf("BISnp of slice 5 after its earlier result (step %0d)", offset));
+      drain();
+    end
+
+    // Two entries of one slice are offered while its BISnp output is full.
+    // The older (entry 7) counts a result held at port 1 as later, and the
+    // newer (entry 0, freed meanwhile) waits for that result. The older BISnp
+    // must leave first, while port 1 stays stalled.
+    note("an older and a newer BISnp offered behind a full output");
+    begin
+      int snoops;
+      fill_set(6, 340, owners, 11400, lines);
+      fill_set(6, 341, owners, 11500, lines);
+      settle();
+      host_hold = 1'b1;
+      void'(push(0, memory_word(3, META_S, line_at(6, 340, 11420))));
+      wait_snoops(snoops_total + 1, 100, "BISnp of slice 6 held by the host");
+      bisnp_ready_percent = 0;
+      for (int index = 0; index < 6; index++)
+        void'(push(0, memory_word(3, META_S, line_at(6, 340, 11421 + index))));
+      void'(push(0, memory_word(3, META_S, line_at(6, 341, 11520))));
+      settle();
+      tick(20);
+      release_snoops();
+      host_hold = 1'b0;
+      tick(10);
+      res_ready_hold[1] = 1'b1;
+      void'(push(1, memory_word(3, META_I, line_at(6, 342, 11530))));
+      tick(4);
+      void'(push(0, memory_word(3, META_S, line_at(6, 341, 11521))));
+      tick(30);
+      snoops = snoops_total;
+      bisnp_ready_percent = 100;
+      tick(40);
+      if (snoops_total < snoops + 7)
+        model.fail($sformatf("slice 6: %0d of 7 BISnps left, the older held behind the newer at stalled port 1",
+                             snoops_total - snoops));
+      res_ready_hold[1] = 1'b0;
+      wait_snoops(snoops + 8, 60, "newer BISnp of slice 6");
+      drain();
+    end
+
+    // Two BISnps leave the slice back to back. The first waits for a result
+    // at port 0, the second also for a later one at port 1. The second's
+    // first cycle follows the first's take with bisnp_valid still high.
+    note("two BISnps back to back, the second behind a stalled result port");
+    begin
+      int snoops;
+      fill_set(2, 350, owners, 11600, lines);
+      settle();
+      snoops = snoops_total;
+      res_ready_hold = '{1'b1, 1'b1};
+      tick();
+      void'(push(0, memory_word(3, META_I, line_at(2, 351, 11620))));
+      tick(4);
+      void'(push(0, memory_word(3, META_S, line_at(2, 350, 11630))));
+      tick(4);
+      void'(push(1, memory_word(3, META_I, line_at(2, 352, 11640))));
+      tick(4);
+      void'(push(0, memory_word(3, META_S, line_at(2, 350, 11631))));
+      tick(40);
+      if (snoops_total != snoops)
+        model.fail($sformatf("slice 2: %0d BISnps left ahead of a result at stalled port 0", snoops_total - snoops));
+      res_ready_hold[0] = 1'b0;
+      tick(40);
+      if (snoops_total != snoops + 1)
+        model.fail($sformatf("slice 2: %0d BISnps left with port 1 stalled, expected 1", snoops_total - snoops));
+      res_ready_hold[1] = 1'b0;
+      wait_snoops(snoops + 2, 60, "second BISnp of slice 2");
+      drain();
+    end
+
+    // With the BISnp port stalled, slice 3 fills the arbiter and slice 1
+    // allocates 35 entries, so that all but the first two are loaded after
+    // a lookup whose result then waits at stalled port 0. That result is
+    // later for every entry, and each must count it when loaded.
+    note("later counts of every tracker entry");
+    begin
+      int snoops;
+      host_hold = 1'b1;
+      fill_set(3, 410, owners, 12000, lines);
+      for (int set = 0; set < 5; set++)
+        fill_set(1, 400 + set, owners, 12100 + 10 * set, lines);
+      settle();
+      snoops = snoops_total;
+      bisnp_ready_percent = 0;
+      for (int index = 0; index < 3; index++)
+        void'(push(index % 2, memory_word(3, META_S, line_at(3, 410, 12010 + index))));
+      settle();
+      tick(20);
+      for (int index = 0; index < 35; index++)
+        void'(push(index % 2, memory_word(3, META_S, line_at(1, 400 + index % 5, 12200 + index))));
+      settle();
+      tick(20);
+      res_ready_hold[0] = 1'b1;
+      void'(push(0, memory_word(3, META_I, line_at(1, 405, 12300))));
+      tick(40);
+      bisnp_ready_percent = 100;
+      tick(120);
+      if (snoops_total < snoops + 38)
+        model.fail($sformatf("%0d of 38 BISnps left, the rest held behind a later result at stalled port 0",
+                             snoops_total - snoops));
+      res_ready_hold[0] = 1'b0;
+      release_snoops();
+      host_hold = 1'b0;
+      drain();
+    end
+
+    // Slice 7 takes all 36 entries for LD 3 and the host then answers, so
+    // that every entry is free and last held LD 3. One entry is then held
+    // behind six results at stalled port 0, so its BISnp has not left. A
+    // BIRsp to each entry with LD 3 must be dropped and counted, and must
+    // release nothing.
+    note("BIRsps to every entry of a slice, free or before its BISnp leaves");
+    begin
+      int snoops;
+      for (int set = 0; set < 4; set++)
+        fill_set(7, 360 + set, owners, 12400 + 10 * set, lines);
+      settle();
+      snoops = snoops_total;
+      host_hold = 1'b1;
+      for (int index = 0; index < TRACKER_DEPTH; index++)
+        void'(push(index % 2, memory_word(3, META_S, line_at(7, 360 + index % 4, 12440 + index))));
+      wait_snoops(snoops + TRACKER_DEPTH, 400, "BISnps of every entry of slice 7");
+      release_snoops();
+      host_hold = 1'b0;
+      drain();
+      snoops = snoops_total;
+      res_ready_hold[0] = 1'b1;
+      tick();
+      for (int index = 0; index < 6; index++)
+        void'(push(0, memory_word(3, META_I, line_at(7, 365 + index, 12480 + index))));
+      tick(10);
+      void'(push(1, memory_word(3, META_S, line_at(7, 360, 12490))));
+      tick(30);
+      for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
+        send_stray({3'b000, 3'd7, 6'(entry)}, 3);
+        tick();
+      end
+      tick(10);
+      if (snoops_total != snoops)
+        model.fail($sformatf("slice 7: %0d BISnps left ahead of six results at stalled port 0", snoops_total - snoops));
+      res_ready_hold[0] = 1'b0;
+      wait_snoops(snoops + 1, 60, "BISnp of slice 7 after BIRsps to every entry");
+      drain();
+      check_registers();
+    end
+
+    // Five BISnps of slice 7 wait at a stalled BISnp port, the last in the
+    // slice's skid entry. It follows a result held at stalled port 0 and
+    // counts no later result there. Once the port opens, the other four leave
+    // and the last waits for port 0.
+    note("a BISnp in the slice's skid entry behind a result at a stalled port");
+    begin
+      int snoops;
+      fill_set(7, 370, owners, 12500, lines);
+      settle();
+      snoops = snoops_total;
+      bisnp_ready_percent = 0;
+      for (int index = 0; index < 4; index++)
+        void'(push(1, memory_word(3, META_S, line_at(7, 370, 12510 + index))));
+      settle();
+      tick(20);
+      res_ready_hold[0] = 1'b1;
+      tick();
+      void'(push(0, memory_word(3, META_I, line_at(7, 371, 12520))));
+      tick(10);
+      void'(push(1, memory_word(3, META_S, line_at(7, 370, 12530))));
+      tick(30);
+      bisnp_ready_percent = 100;
+      tick(30);
+      if (snoops_total != snoops + 4)
+        model.fail($sformatf("slice 7: %0d of 5 BISnps left with port 0 stalled, expected 4", snoops_total - snoops));
+      res_ready_hold[0] = 1'b0;
+      wait_snoops(snoops + 5, 60, "BISnp of slice 7 from the skid entry");
+      drain();
+    end
+
+    // A BISnp loaded into the slice's output register in the cycle that a
+    // result of the other stream leaves the slice, or the cycle after. That
+    // result is later, and the BISnp counts it when loaded, so it leaves
+    // while that result waits at the stalled result port. The lookup on the
+    // stalled stream is stepped across the load from one cycle after the
+    // eviction's request (in the same cycle the slice may look it up first,
+    // and its result is then earlier), and the streams swap. Mutant 111 of
+    // run r43 missed a result of stream 1 taken in the load cycle.
+    note("BISnps loaded as a later result of the other stream leaves the slice");
+    fill_set(3, 430, owners, 14000, lines);
+    fill_set(3, 431, owners, 14100, lines);
+    settle();
+    for (int step = 2; step < 24; step++) begin
+      int snoops;
+      int stalled;
+      longint pushed;
+      stalled = 1 - step % 2;
+      res_ready_hold[stalled] = 1'b1;
+      tick();
+      snoops = snoops_total;
+      void'(push(1 - stalled, memory_word(3, META_S, line_at(3, 430 + stalled, 14200 + step))));
+      pushed = cycle;
+      tick(step / 2);
+      void'(push(stalled, memory_word(3, META_I, line_at(3, 432 + step % 4, 14300 + step))));
+      while (snoops_total < snoops + 1 && cycle - pushed < 40) tick();
+      if (snoops_total < snoops + 1)
+        model.fail($sformatf("slice 3: BISnp held behind a later result at stalled port %0d (step %0d)",
+                             stalled, step));
+      res_ready_hold[stalled] = 1'b0;
+      drain();
+    end
+
+    // Slice 2 allocates all 36 entries in turn while the host holds every
+    // BIRsp. Each BISnp follows one result at stalled port 0, where its own
+    // lookup's result is later, and must wait until the port opens.
+    note("each tracker entry of a slice behind a result at a stalled port");
+    begin
+      fill_set(2, 380, owners, 12600, lines);
+      settle();
+      host_hold = 1'b1;
+      for (int index = 0; index < TRACKER_DEPTH; index++) begin
+        int snoops;
+        snoops = snoops_total;
+        res_ready_hold[0] = 1'b1;
+        tick();
+        void'(push(0, memory_word(3, META_I, line_at(2, 381, 12700 + index))));
+        tick(10);
+        void'(push(0, memory_word(3, META_S, line_at(2, 380, 12750 + index))));
+        tick(30);
+        if (snoops_total != snoops)
+          model.fail($sformatf("slice 2: BISnp %0d of %0d left ahead of a result at stalled port 0",
+                               index + 1, TRACKER_DEPTH));
+        res_ready_hold[0] = 1'b0;
+        wait_snoops(snoops + 1, 40, $sformatf("BISnp %0d of slice 2", index + 1));
+      end
+      release_snoops();
+      host_hold = 1'b0;
+      drain();
+    end
+
+    // Six BISnps of slice 4 wait at a stalled BISnp port, the last still in
+    // the tracker, while results of slice 4 stream through port 1 and each
+    // counts three as later. Port 1 is stalled a step later each time after
+    // the BISnp port opens, so that the last BISnp is loaded as the last of
+    // those results enter the top. All six must leave with port 1 stalled.
+    note("BISnps loaded as later results fill a stalled port");
+    fill_set(4, 390, owners, 12800, lines);
+    settle();
+    for (int step = 0; step < 6; step++) begin
+      int snoops;
+      longint stalled;
+      snoops = snoops_total;
+      bisnp_ready_percent = 0;
+      for (int index = 0; index < 6; index++)
+        void'(push(0, memory_word(3, META_S, line_at(4, 390, 12810 + 10 * step + index))));
+      settle();
+      tick(20);
+      for (int index = 0; index < 40; index++)
+        void'(push(1, memory_word(3, META_I, line_at(4, 391 + index % 8, 13000 + 40 * step + index))));
+      tick(25);
+      bisnp_ready_percent = 100;
+      tick(step);
+      res_ready_hold[1] = 1'b1;
+      stalled = cycle;
+      while (snoops_total < snoops + 6 && cycle - stalled < 40) tick();
+      if (snoops_total < snoops + 6)
+        model.fail($sformatf("slice 4: %0d of 6 BISnps held behind later results at stalled port 1 (step %0d)",
+                             snoops + 6 - snoops_total, step));
+      res_ready_hold[1] = 1'b0;
+      drain();
+    end
+
     // BISnps queued behind a stalled port, from each slice alone and then from two slices
     note("BISnps waiting at the port");
     for (int way = 0; way < WAYS; way++) begin
@@ -1345,6 +1685,235 @@
     wait_snoops(snoops_total + 12, 200, "BISnps of slices 2 and 7");
     drain();
 
+    // Six BISnps of one slice wait at a stalled BISnp port, filling its
+    // registers and the slice's output register and skid entry. Lookups on the
+    // other stream then leave later results at a stalled result port. Those
+    // must not hold the BISnps that reach the top after them.
+    note("BISnps behind later results at a stalled result port");
+    host_delay = 40;
+    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
+      int stalled;
+      int snoops;
+      longint opened;
+      stalled = slice % 2;
+      fill_set(slice, 270, owners, 10000 + 100 * slice, lines);
+      settle();
+      bisnp_ready_percent = 0;
+      snoops = snoops_total;
+      for (int index = 0; index < 6; index++)
+        void'(push(1 - stalled, memory_word(3, META_S, line_at(slice, 270, 10010 + 100 * slice + index))));
+      settle();
+      tick(20);
+      res_ready_hold[stalled] = 1'b1;
+      for (int index = 0; index < 4; index++)
+        void'(push(stalled, memory_word(3, META_I, line_at(slice, 280 + index, 10020 + 100 * slice + index))));
+      tick(40);
+      bisnp_ready_percent = 100;
+      opened = cycle;
+
+      // three wait in the top, and the slice passes one every two cycles
+      while (snoops_total < snoops + 6 && cycle - opened < 30) tick();
+      if (snoops_total < snoops + 6)
+        model.fail($sformatf("slice %0d: %0d of 6 BISnps held %0d cycles after the BISnp port opened, %s %0d",
+                             slice, snoops + 6 - snoops_total, cycle - opened, "behind later results on stream",
+                             stalled));
+      tick(100);
+      res_ready_hold[stalled] = 1'b0;
+      drain();
+    end
+
+    // With the BISnp port open, a BISnp waits for the results looked up
+    // before its victim and for no others.
+    note("BISnps behind earlier results at a stalled result port");
+    begin
+      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
+        int stalled;
+        int snoops;
+        int tickets[$];
+        longint last;
+        longint waited;
+        stalled = 1 - slice % 2;
+        fill_set(slice, 271, owners, 10050 + 100 * slice, lines);
+        settle();
+        res_ready_hold[stalled] = 1'b1;
+        tick();
+        snoops = snoops_total;
+        for (int index = 0; index < 2; index++)
+          tickets.push_back(push(stalled, memory_word(3, META_I,
+                                                      line_at(slice, 290 + index, 10060 + 100 * slice + index))));
+        void'(push(stalled, memory_word(3, META_S, line_at(slice, 271, 10070 + 100 * slice))));
+        for (int index = 0; index < 2; index++)
+          void'(push(stalled, memory_word(3, META_I, line_at(slice, 292 + index, 10080 + 100 * slice + index))));
+        tick(60);
+        res_ready_hold[stalled] = 1'b0;
+        wait_snoops(snoops + 1, 100, $sformatf("BISnp of slice %0d after its earlier results", slice));
+        wait_tickets(tickets, 100, "earlier results");
+        last = ticket_cycle[tickets[0]] > ticket_cycle[tickets[1]] ? ticket_cycle[tickets[0]]
+                                                                   : ticket_cycle[tickets[1]];
+        waited = snoop_cycle[slice] - last;
+        if (slice == 0 || waited > wait_max) wait_max = waited;
+        if (waited > 12)
+          model.fail($sformatf("slice %0d: BISnp left %0d cycles after its last earlier result", slice, waited));
+        drain();
+      end
+    end
+    wait_worst = "every earlier result in the top";
+
+    // Slice 2 evicts a line of LD 0 while a hit of LD 1 waits at stalled
+    // port 1. The BISnp waits for that hit alone, and not for the evicting
+    // lookup's own result. That result waits at stalled port 0, leaves at
+    // once through open port 0, waits behind the hit at port 1, or leaves
+    // as port 0 opens with port 1.
+    note("a BISnp behind an earlier hit of another LD, not behind its own result");
+    enable(16'h000b);
+    begin
+      logic [3:0] ld_0_owners[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
+      logic [LINE_W-1:0] hit_line;
+      string own_result[4] = '{"stalled on stream 0", "open on stream 0", "behind it on stream 1",
+                               "on stream 0 opened with stream 1"};
+      hit_line = line_at(2, 308, 20000);
+      fill_set(2, 307, ld_0_owners, 20010, lines);
+      expect_code(0, 1, META_S, hit_line, RES_GRANT);
+      settle();
+      for (int variant = 0; variant < 4; variant++) begin
+        int snoops;
+        int earlier[$];
+        longint waited;
+        string label;
+        res_ready_hold[1] = 1'b1;
+        tick();
+        snoops = snoops_total;
+        earlier.push_back(push(1, memory_word(1, META_A, hit_line)));
+        tick(30);
+        res_ready_hold[0] = variant != 1;
+        void'(push(variant == 2 ? 1 : 0, memory_word(0, META_S, line_at(2, 307, 20020 + variant))));
+        tick(100);
+        res_ready_hold[1] = 1'b0;
+        if (variant != 0) res_ready_hold[0] = 1'b0;
+        label = $sformatf("slice 2, hit of LD 1 on stream 1, own result %s", own_result[variant]);
+        measure_bisnp_wait(2, earlier, snoops, label, waited);
+        if (waited > wait_max) begin
+          wait_max = waited;
+          wait_worst = label;
+        end
+        res_ready_hold = '{1'b0, 1'b0};
+        drain();
+      end
+    end
+    enable(16'h0008);
+
+    // Hits on stream X fill the top's three registers for that stream while
+    // port X is stalled, so the last of them are still in the slice when a
+    // miss on stream Y chooses its victim. Y is X, or the other stream
+    // stalled or open.
+    note("BISnps behind earlier results still in the slice");
+    begin
+      int sweep_slices[2] = '{0, 5};
+      int counts[5] = '{1, 3, 4, 5, 7};
+      int evict_tag;
+      evict_tag = 21000;
+      foreach (sweep_slices[slice_index]) begin
+        int slice;
+        logic [LINE_W-1:0] hit_lines[8];
+        slice = sweep_slices[slice_index];
+        fill_set(slice, 311, owners, 20100, lines);
+        fill_set(slice, 312, owners, 20200, hit_lines);
+        settle();
+
+        // earlier results on both streams, the ports opening 12 cycles apart
+        for (int first_open = 0; first_open < 2; first_open++) begin
+          for (int evict_stream = 0; evict_stream < 2; evict_stream++) begin
+            int snoops;
+            int earlier[$];
+            longint waited;
+            string label;
+            res_ready_hold = '{1'b1, 1'b1};
+            tick();
+            snoops = snoops_total;
+            for (int index = 0; index < 8; index++)
+              earlier.push_back(push(index % 2, memory_word(3, META_S, hit_lines[index])));
+            tick(30);
+            void'(push(evict_stream, memory_word(3, META_S, line_at(slice, 311, evict_tag++))));
+            tick(100);
+            res_ready_hold[first_open] = 1'b0;
+            tick(12);
+            res_ready_hold[1 - first_open] = 1'b0;
+            label = $sformatf("slice %0d, 4 hits on each stream, stream %0d opened first, eviction on stream %0d",
+                              slice, first_open, evict_stream);
+            measure_bisnp_wait(slice, earlier, snoops, label, waited);
+            if (waited > wait_max) begin
+              wait_max = waited;
+              wait_worst = label;
+            end
+            drain();
+          end
+        end
+
+        // earlier results on one stream
+        foreach (counts[count_index]) begin
+          for (int hit_stream = 0; hit_stream < 2; hit_stream++) begin
+            for (int mode = 0; mode < 3; mode++) begin
+              int snoops;
+              int evict_stream;
+              int earlier[$];
+              longint waited;
+              string label;
+              evict_stream = mode == 0 ? hit_stream : 1 - hit_stream;
+              res_ready_hold[hit_stream] = 1'b1;
+              if (mode == 2) res_ready_hold[evict_stream] = 1'b1;
+              tick();
+              snoops = snoops_total;
+              for (int index = 0; index < counts[count_index]; index++)
+                earlier.push_back(push(hit_stream, memory_word(3, META_S, hit_lines[index])));
+              tick(30);
+              void'(push(evict_stream, memory_word(3, META_S, line_at(slice, 311, evict_tag++))));
+              tick(100);
+              res_ready_hold[hit_stream] = 1'b0;
+              label = $sformatf("slice %0d, %0d hits on stream %0d, eviction on stream %0d %s", slice,
+                                counts[count_index], hit_stream, evict_stream,
+                                mode == 0 ? "behind them" : (mode == 1 ? "open" : "stalled"));
+              measure_bisnp_wait(slice, earlier, snoops, label, waited);
+              if (waited > wait_max) begin
+                wait_max = waited;
+                wait_worst = label;
+              end
+              res_ready_hold = '{1'b0, 1'b0};
+              drain();
+            end
+          end
+        end
+      end
+    end
+    $display("longest BISnp wait %0d cycles: %s", wait_max, wait_worst);
+    $display("FIGURE bisnp_wait_cycles %0d", wait_max);
+
+    // Random evictions with all three output ports stalling, each result port
+    // also in bursts. Each set is used from one stream only, which keeps its
+    // lookup order known. Traffic is sparse so that no slice stops its lookups
+    // in a burst, which the model's order of lookups does not allow for.
+    note("evictions against stalled result ports");
+    pool[0].delete();
+    pool[1].delete();
+    for (int slice = 0; slice < SLICE_COUNT; slice++)
+      for (int way = 0; way < 11; way++)
+        for (int stream = 0; stream < 2; stream++)
+          pool[stream].push_back(line_at(slice, 300 + stream, 10900 + way));
+    res_ready_percent = '{60, 70};
+    bisnp_ready_percent = 50;
+    stream_idle_percent = '{80, 80};
+    for (int burst = 0; burst < 16; burst++) begin
+      pool_traffic(40, 16'h0008, 1'b0);
+      tick(20);
+      res_ready_hold[burst % 2] = 1'b1;
+      tick(30);
+      res_ready_hold[burst % 2] = 1'b0;
+    end
+    drain();
+    res_ready_percent = '{100, 100};
+    bisnp_ready_percent = 100;
+    stream_idle_percent = '{0, 0};
+    host_delay = 400;
+
     // evictions in every slice against a port that is mostly not ready
     build_pool(8, 1, 12, 9900);
     bisnp_ready_percent = 25;
@@ -1979,6 +2548,9 @@
   task automatic finish_run();
     drain();
     model.check_idle();
+    $display("BISnp order: %0d BISnps, %0d with a known evicting lookup, %0d with a bounded one, %0d results ahead, %s",
+             model.snoops_seen, model.order_known, model.order_bounded, model.order_results,
+             $sformatf("%0d passed results unjudged", model.order_unjudged));
     $display("FIGURE cycles %0d", cycle);
     if (model.errors != 0) begin
       $display("%0d errors", model.errors);
