`timescale 1ns / 1ps

module sf_power_bound_tb;
  import sf_pkg::*;

  localparam real CORE_PERIOD = 1.111;
  localparam real PM_PERIOD = 10.0;

  // clocks
  logic clk_core = 1'b0;
  logic clk_pm = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(PM_PERIOD / 2.0) clk_pm = ~clk_pm;

  // design under test
  logic rst_core_n = 1'b0;
  logic rst_pm_n = 1'b0;
  logic [1:0] req_valid = 2'b00;
  logic [1:0][REQ_W-1:0] req_data = '0;
  logic [1:0] req_ready;
  logic [1:0] res_valid;
  logic [1:0][RES_W-1:0] res_data;
  logic s2m_bisnp_valid;
  logic [BISNP_W-1:0] s2m_bisnp_data;
  logic m2s_birsp_valid = 1'b0;
  logic [BIRSP_W-1:0] m2s_birsp_data = '0;
  logic m2s_birsp_ready;
  logic pm_slice_on_req = 1'b1;
  logic pm_slice_on_ack;
  logic [35:0] scan_out;

  sf_top dut (
    .clk_core(clk_core),
    .clk_pm(clk_pm),
    .rst_core_n(rst_core_n),
    .rst_pm_n(rst_pm_n),
    .m2s_req0_valid(req_valid[0]),
    .m2s_req0_data(req_data[0]),
    .m2s_req0_ready(req_ready[0]),
    .m2s_req1_valid(req_valid[1]),
    .m2s_req1_data(req_data[1]),
    .m2s_req1_ready(req_ready[1]),
    .mc_res0_valid(res_valid[0]),
    .mc_res0_data(res_data[0]),
    .mc_res0_ready(1'b1),
    .mc_res1_valid(res_valid[1]),
    .mc_res1_data(res_data[1]),
    .mc_res1_ready(1'b1),
    .s2m_bisnp_valid(s2m_bisnp_valid),
    .s2m_bisnp_data(s2m_bisnp_data),
    .s2m_bisnp_ready(1'b1),
    .m2s_birsp_valid(m2s_birsp_valid),
    .m2s_birsp_data(m2s_birsp_data),
    .m2s_birsp_ready(m2s_birsp_ready),
    .pm_slice_on_req(pm_slice_on_req),
    .pm_slice_on_ack(pm_slice_on_ack),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out)
  );

  // run settings
  int host_delay;
  int ways_filled;
  int slices_filled;
  int bound_given;
  string traffic;
  int aim_slice;
  int aim_spread;
  int lookup_seed;
  int lost_read_allowance;
  int lost_write_allowance;
  int interlock_allowance;

  initial begin
    if (!$value$plusargs("host_delay=%d", host_delay)) host_delay = 400;
    if (!$value$plusargs("ways=%d", ways_filled)) ways_filled = WAYS;
    if (!$value$plusargs("slices=%d", slices_filled)) slices_filled = SLICE_COUNT;
    if (!$value$plusargs("bound=%d", bound_given)) bound_given = 0;
    if (!$value$plusargs("lookups=%s", traffic)) traffic = "none";
    if (!$value$plusargs("aim_slice=%d", aim_slice)) aim_slice = -1;
    if (!$value$plusargs("aim_spread=%d", aim_spread)) aim_spread = 4;
    if (!$value$plusargs("lookup_seed=%d", lookup_seed)) lookup_seed = 1;
    if (!$value$plusargs("lost_read_allowance=%d", lost_read_allowance)) lost_read_allowance = 4;
    if (!$value$plusargs("lost_write_allowance=%d", lost_write_allowance)) lost_write_allowance = 1;
    if (!$value$plusargs("interlock_allowance=%d", interlock_allowance)) interlock_allowance = 4;
    order_slice = aim_slice >= 0 ? aim_slice : 0;
    if (traffic != "none" && traffic != "random" && traffic != "aimed" && traffic != "order")
      $fatal(1, "unknown lookups=%s", traffic);
  end

  // sweeper monitors
  logic [SET_W-1:0] visiting_set [SLICE_COUNT];
  int visits [SLICE_COUNT];
  int occupied_visits [SLICE_COUNT];
  int valid_total [SLICE_COUNT];
  int own_total [SLICE_COUNT];
  int interlock_total [SLICE_COUNT];
  int lost_total [SLICE_COUNT];
  int tracker_wait_total [SLICE_COUNT];
  int most_interlock [SLICE_COUNT];
  int most_lost_read [SLICE_COUNT];
  int most_lost_write [SLICE_COUNT];
  int most_empty [SLICE_COUNT];
  int most_occupied [SLICE_COUNT];

`define SWEEP_MONITOR(n) \
  sf_sweep_monitor #(.SLICE(n)) u_sweep_monitor``n ( \
    .clk(dut.u_slice``n.clk), \
    .state(dut.u_slice``n.u_sweep.state), \
    .set(dut.u_slice``n.u_sweep.set), \
    .set_busy(dut.u_slice``n.u_sweep.set_busy), \
    .sweep_request(dut.u_slice``n.u_sweep.sweep_request), \
    .sweep_grant(dut.u_slice``n.u_sweep.sweep_grant), \
    .sweep_write(dut.u_slice``n.u_sweep.sweep_write), \
    .sweep_lock(dut.u_slice``n.u_sweep.sweep_lock), \
    .sweep_alloc(dut.u_slice``n.u_sweep.sweep_alloc), \
    .sweep_alloc_grant(dut.u_slice``n.u_sweep.sweep_alloc_grant), \
    .tracker_free(dut.u_slice``n.tracker_free), \
    .captured_valid(dut.u_slice``n.u_sweep.captured_valid), \
    .lost_read_allowance(lost_read_allowance), \
    .lost_write_allowance(lost_write_allowance), \
    .interlock_allowance(interlock_allowance), \
    .visiting_set(visiting_set[n]), \
    .visits(visits[n]), \
    .occupied_visits(occupied_visits[n]), \
    .valid_total(valid_total[n]), \
    .own_total(own_total[n]), \
    .interlock_total(interlock_total[n]), \
    .lost_total(lost_total[n]), \
    .tracker_wait_total(tracker_wait_total[n]), \
    .most_interlock(most_interlock[n]), \
    .most_lost_read(most_lost_read[n]), \
    .most_lost_write(most_lost_write[n]), \
    .most_empty(most_empty[n]), \
    .most_occupied(most_occupied[n]) \
  );

  `SWEEP_MONITOR(0)
  `SWEEP_MONITOR(1)
  `SWEEP_MONITOR(2)
  `SWEEP_MONITOR(3)
  `SWEEP_MONITOR(4)
  `SWEEP_MONITOR(5)
  `SWEEP_MONITOR(6)
  `SWEEP_MONITOR(7)

`undef SWEEP_MONITOR

  // BISnp waits behind earlier results: at the top's arbiter, from a BISnp's
  // first cycle there until its slice's results in the top have left, and in
  // the slice, from a tracker entry's allocation until the results ahead of it
  // have been taken by the top
  localparam logic [1:0] ENTRY_PENDING = 2'd1;

  int order_run [SLICE_COUNT];
  int most_order_wait [SLICE_COUNT];
  int order_wait_total [SLICE_COUNT];
  int entry_run [SLICE_COUNT][TRACKER_DEPTH];
  int most_entry_wait [SLICE_COUNT];

  initial begin
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      order_run[slice] = 0;
      most_order_wait[slice] = 0;
      order_wait_total[slice] = 0;
      most_entry_wait[slice] = 0;
      for (int entry = 0; entry < TRACKER_DEPTH; entry++) entry_run[slice][entry] = 0;
    end
  end

  always @(posedge clk_core) begin
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      if (dut.u_bisnp_arb.slice_valid[slice] === 1'b1 && dut.u_bisnp_arb.slice_pending[slice] === 1'b1) begin
        order_run[slice]++;
        order_wait_total[slice]++;
        if (order_run[slice] > most_order_wait[slice]) most_order_wait[slice] = order_run[slice];
      end else begin
        order_run[slice] = 0;
      end
    end
  end

`define ENTRY_WAIT(n) \
  always @(posedge clk_core) begin \
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin \
      if (dut.u_slice``n.u_tracker.entry_state[entry] == ENTRY_PENDING \
          && dut.u_slice``n.u_tracker.entry_ahead[entry] != 0) begin \
        entry_run[n][entry]++; \
        if (entry_run[n][entry] > most_entry_wait[n]) most_entry_wait[n] = entry_run[n][entry]; \
      end else begin \
        entry_run[n][entry] = 0; \
      end \
    end \
  end

  `ENTRY_WAIT(0)
  `ENTRY_WAIT(1)
  `ENTRY_WAIT(2)
  `ENTRY_WAIT(3)
  `ENTRY_WAIT(4)
  `ENTRY_WAIT(5)
  `ENTRY_WAIT(6)
  `ENTRY_WAIT(7)

`undef ENTRY_WAIT

  // counters
  longint cycle = 0;
  int grants = 0;
  int other_codes = 0;
  int snoops = 0;
  int birsps = 0;
  int denied = 0;
  int untracked = 0;
  int refused = 0;
  logic [31:0] read_data;
  bit read_done = 1'b0;

  // host: every BISnp answered host_delay cycles after it leaves the port
  typedef struct {
    longint due;
    logic [BIRSP_W-1:0] word;
  } answer_t;

  answer_t answers[$];

  always @(posedge clk_core) begin
    cycle++;

    for (int stream = 0; stream < 2; stream++) begin
      if (rst_core_n && res_valid[stream] === 1'b1) begin
        logic [CODE_W-1:0] code;
        code = res_data[stream][RES_CODE_LSB +: CODE_W];
        if (code == RES_GRANT) grants++;
        else if (code == RES_DENIED) denied++;
        else if (code == RES_UNTRACKED) untracked++;
        else if (code == RES_CFG_DATA) begin
          read_data = res_data[stream][RES_DATA_LSB +: 32];
          read_done = 1'b1;
        end else if (code != RES_CFG_ACK) begin
          other_codes++;
          refused++;
        end
      end
    end

    if (rst_core_n && s2m_bisnp_valid === 1'b1) begin
      answer_t answer;
      answer.due = cycle + host_delay;
      answer.word = '0;
      answer.word[BI_TAG_LSB +: 12] = s2m_bisnp_data[BI_TAG_LSB +: 12];
      answer.word[BI_LD_LSB +: LD_W] = s2m_bisnp_data[BI_LD_LSB +: LD_W];
      answers.push_back(answer);
      snoops++;
    end

    if (rst_core_n && m2s_birsp_valid && m2s_birsp_ready === 1'b1) birsps++;

    // the answer is presented so that its handshake falls exactly on its due cycle
    if (!m2s_birsp_valid || m2s_birsp_ready === 1'b1) begin
      if (answers.size() != 0 && answers[0].due <= cycle + 1) begin
        m2s_birsp_valid <= 1'b1;
        m2s_birsp_data <= answers.pop_front().word;
      end else begin
        m2s_birsp_valid <= 1'b0;
      end
    end
  end

  // request words
  function automatic logic [REQ_W-1:0] lookup(logic [LD_W-1:0] ld, logic [15:0] tag, logic [LINE_W-1:0] line);
    logic [REQ_W-1:0] word = '0;
    word[REQ_OP_LSB +: 4] = 4'h0;
    word[REQ_META_LSB +: 2] = META_A;
    word[REQ_TAG_LSB +: 16] = tag;
    word[REQ_LD_LSB +: LD_W] = ld;
    word[REQ_ADDR_LSB +: REQ_ADDR_W] = {9'd0, line};
    return word;
  endfunction

  function automatic logic [REQ_W-1:0] config_word(logic [1:0] op, logic [7:0] address, logic [31:0] data);
    logic [REQ_W-1:0] word = '0;
    word[REQ_OP_LSB +: 4] = OP_CONFIG;
    word[REQ_META_LSB +: 2] = op;
    word[REQ_CFG_ADDR_LSB +: 8] = address;
    word[REQ_CFG_DATA_LSB +: 32] = data;
    return word;
  endfunction

  // slice and set fields invert on their own, as in the interface tables
  function automatic logic [LINE_W-1:0] line_at(int slice, int set, logic [TAG_W-1:0] tag);
    logic [26:0] padded;
    logic [2:0] fold_slice;
    logic [8:0] fold_set;
    padded = {2'b00, tag};
    fold_slice = '0;
    for (int group = 0; group < 9; group++) fold_slice ^= padded[3*group +: 3];
    fold_set = padded[8:0] ^ padded[17:9] ^ padded[26:18];
    return {tag, 9'(set) ^ fold_set, 3'(slice) ^ fold_slice};
  endfunction

  task automatic send_config(logic [1:0] op, logic [7:0] address, logic [31:0] data);
    bit taken;
    read_done = 1'b0;
    @(negedge clk_core);
    req_valid[0] = 1'b1;
    req_data[0] = config_word(op, address, data);
    do begin
      taken = req_ready[0] === 1'b1;
      @(negedge clk_core);
    end while (!taken);
    req_valid[0] = 1'b0;
    repeat (40) @(posedge clk_core);
  endtask

  // fill order: slice fastest, then set, then way, so consecutive requests
  // go to different slices and never meet on one set
  task automatic fill(int lines);
    int next = 0;
    int taken = 0;
    bit [1:0] accepted;
    @(negedge clk_core);
    while (taken < lines) begin
      for (int stream = 0; stream < 2; stream++) begin
        if (!req_valid[stream] && next < lines) begin
          int slice = next % slices_filled;
          int set = (next / slices_filled) % SETS;
          int way = next / (slices_filled * SETS);
          req_valid[stream] = 1'b1;
          req_data[stream] = lookup(LD_W'(set % LD_COUNT), 16'(next), line_at(slice, set, TAG_W'(way * 977 + 1)));
          next++;
        end
        accepted[stream] = req_valid[stream] && req_ready[stream] === 1'b1;
      end
      @(negedge clk_core);
      for (int stream = 0; stream < 2; stream++) begin
        if (accepted[stream]) begin
          req_valid[stream] = 1'b0;
          taken++;
        end
      end
    end
  endtask

  // Lookups during the sweep, on both streams. Random ones pick any slice
  // and set, and hit a filled line three times in four. Aimed ones ask for
  // state A in the set after the one the sweeper visits, or in another set
  // of that bank, so that the sweeper finds its next set still in the
  // pipeline and its bank claimed by write-backs. A miss takes a tag of its
  // own, and state I is asked only on a miss, so no request for state I
  // crosses another request for its line. Order lookups are misses asking
  // for state A in any set. Stream 0 turns through every slice and stream 1
  // through all but the aimed one, so that the aimed slice's results wait at
  // result port 0 behind the other slices' results while its BISnps wait
  // for them.
  bit sweep_over = 1'b0;
  int lookups_sent = 0;
  int lookups_taken = 0;
  int aim_turn = 0;
  int order_turn = 0;
  int order_slice;

  // own generator, so that both simulators draw the same lookups
  function automatic int pick(int count);
    return int'({$random(lookup_seed)} % count);
  endfunction

  function automatic logic [REQ_W-1:0] next_lookup(int stream);
    int slice;
    int set;
    logic [TAG_W-1:0] tag;
    logic [LD_W-1:0] ld;
    logic [1:0] meta;
    logic [REQ_W-1:0] word;
    if (traffic == "aimed") begin
      slice = aim_slice >= 0 ? aim_slice : aim_turn % SLICE_COUNT;
      aim_turn++;
      set = (int'(visiting_set[slice]) + 1 + 2 * pick(aim_spread)) % SETS;
    end else if (traffic == "order") begin
      slice = stream == 0 ? order_turn % SLICE_COUNT : (order_slice + 1 + order_turn % (SLICE_COUNT - 1)) % SLICE_COUNT;
      if (stream == 1) order_turn++;
      set = pick(SETS);
    end else begin
      slice = pick(SLICE_COUNT);
      set = pick(SETS);
    end
    if (ways_filled > 0 && traffic == "random" && pick(4) != 0) begin
      tag = TAG_W'(pick(ways_filled) * 977 + 1);
      ld = LD_W'(set % LD_COUNT);
      meta = pick(2) != 0 ? META_A : META_S;
    end else begin
      tag = TAG_W'(1000000 + lookups_sent);
      ld = LD_W'(pick(LD_COUNT));
      case (traffic == "random" ? pick(3) : 1)
        0: meta = META_I;
        1: meta = META_A;
        default: meta = META_S;
      endcase
    end
    word = lookup(ld, 16'(lookups_sent), line_at(slice, set, tag));
    word[REQ_META_LSB +: 2] = meta;
    return word;
  endfunction

  task automatic send_lookups();
    bit [1:0] accepted;
    if (traffic == "none") return;
    wait (dut.sweep_running === 1'b1 || sweep_over);
    @(negedge clk_core);
    while (!sweep_over || req_valid != 2'b00) begin
      for (int stream = 0; stream < 2; stream++) begin
        if (!req_valid[stream] && !sweep_over) begin
          req_valid[stream] = 1'b1;
          req_data[stream] = next_lookup(stream);
          lookups_sent++;
        end
        accepted[stream] = req_valid[stream] && req_ready[stream] === 1'b1;
      end
      @(negedge clk_core);
      for (int stream = 0; stream < 2; stream++) begin
        if (accepted[stream]) begin
          req_valid[stream] = 1'b0;
          lookups_taken++;
        end
      end
    end
  endtask

  // bounds in clk_core cycles; a clk_pm cycle counts as its whole length in clk_core cycles
  function automatic longint pm_in_core(int pm_cycles);
    return longint'($ceil(pm_cycles * PM_PERIOD / CORE_PERIOD));
  endfunction

  // the earlier bound, which counts only the tracker rounds
  function automatic longint earlier_bound(int largest);
    return ((largest + TRACKER_DEPTH - 1) / TRACKER_DEPTH) * (host_delay + 10) + 2048 + pm_in_core(4);
  endfunction

  // Waits behind earlier results of the same slice. A result at the head of
  // its slice's holding register in the merge is taken within 10 cycles, the
  // result port's turn among its ten sources. A tracker entry waits for the
  // results pending in its slice (at most the 8 result credits) and the one in
  // the holding register. A BISnp new at the arbiter waits for its slice's
  // results in the top, the last of which entered a cycle earlier, until the
  // port has counted it as left.
  localparam int SLICE_WAIT = (RESULT_SLOTS + 1) * 10;
  localparam int ARBITER_WAIT = 11;

  // The BISnp term is the port's N BISnps, plus for every BISnp of the fullest
  // slice its arbiter wait and a cycle for the round-robin grant, the first
  // entry's wait in the slice and the last round trip. The tracker term takes
  // every round of the fullest slice's entries through both waits and the
  // host; its first round waits at the port behind every slice's first round
  // and behind its own entries' arbiter waits. The sweeper's own set cycles are
  // added in full, because they overlap those waits only in part, and the
  // constant covers the sequencer's steps and the drain of the requests in
  // flight when the ports are held.
  function automatic longint corrected_bound(int largest, int total, int occupied_sets);
    longint entry_life;
    longint tracker_term;
    longint port_term;
    longint sweep_term;
    entry_life = host_delay + 10 + SLICE_WAIT + ARBITER_WAIT + 1;
    tracker_term = ((largest + TRACKER_DEPTH - 1) / TRACKER_DEPTH) * entry_life
                 + SLICE_COUNT * TRACKER_DEPTH + (ARBITER_WAIT + 1) * TRACKER_DEPTH;
    port_term = total + (ARBITER_WAIT + 1) * largest + SLICE_WAIT + host_delay + 10;
    // An empty set visit is 3 cycles, 4 on the set interlock and 4 lost to
    // lookups' write-back claims before the read. An occupied set adds its
    // write-back, and each valid way takes one tracker cycle.
    sweep_term = 11 * SETS + occupied_sets + largest;
    if (bound_given > 0) return bound_given;
    return (tracker_term > port_term ? tracker_term : port_term) + sweep_term + 232 + pm_in_core(4);
  endfunction

  // run
  longint request_cycle;
  longint ack_cycle;
  longint measured;
  realtime request_time;
  int lines;
  int largest;
  int occupied_sets;
  int occupancy_total;
  int snoops_before;
  int results_before;
  int lookup_results;
  int slowest;
  int sweep_allowed;
  int worst_interlock;
  int worst_lost_read;
  int worst_lost_write;
  int worst_empty;
  int worst_occupied;
  int worst_order;
  int worst_entry;
  int empty_allowed;
  int occupied_allowed;
  string verdict;
  string bound_name;

  initial begin
    #(CORE_PERIOD / 8.0);
    repeat (4) @(posedge clk_pm);
    @(negedge clk_core);
    rst_pm_n = 1'b1;
    rst_core_n = 1'b1;

    // power-on ends no earlier than 1,024 cycles after reset
    fork
      begin
        wait (pm_slice_on_ack === 1'b1);
      end
      begin
        repeat (4000) @(posedge clk_core);
        $fatal(1, "power-on did not finish");
      end
    join_any
    disable fork;
    repeat (20) @(posedge clk_core);

    send_config(CFG_WRITE, REG_LD_ENABLE, 32'h0000_ffff);

    lines = ways_filled * SETS * slices_filled;
    largest = ways_filled * SETS;
    occupied_sets = ways_filled == 0 ? 0 : SETS;
    $display("power_bound: filling %0d lines, %0d a slice, host delay %0d", lines, largest, host_delay);
    fill(lines);
    repeat (200) @(posedge clk_core);

    if (grants != lines || other_codes != 0)
      $error("fill: %0d grants and %0d other results for %0d lines", grants, other_codes, lines);
    if (snoops != 0) $error("fill: %0d BISnps, so some line was evicted", snoops);

    occupancy_total = 0;
    for (int ld = 0; ld < LD_COUNT; ld++) begin
      send_config(CFG_READ, REG_OCCUPANCY + 8'(ld), 32'd0);
      if (!read_done) $error("occupancy read of LD %0d got no answer", ld);
      occupancy_total += read_data;
    end
    if (occupancy_total != lines) $error("occupancy %0d, expected %0d", occupancy_total, lines);
    $display("power_bound: fill done at cycle %0d, occupancy %0d", cycle, occupancy_total);

    // request edge on a clk_pm edge, as the power manager drives it
    snoops_before = snoops;
    results_before = grants + denied + untracked + refused;
    @(posedge clk_pm);
    pm_slice_on_req <= 1'b0;
    #0.001;
    request_cycle = cycle;
    request_time = $realtime;
    fork
      begin
        fork
          begin
            wait (pm_slice_on_ack === 1'b0);
            ack_cycle = cycle;
          end
          begin
            repeat (400000) @(posedge clk_core);
            $fatal(1, "power-off acknowledgement did not come");
          end
        join_any
        disable fork;
        sweep_over = 1'b1;
      end
      send_lookups();
    join
    repeat (100) @(posedge clk_core);

    measured = ack_cycle - request_cycle;
    $display("power_bound: V %0d, total %0d, occupied sets %0d a slice, H %0d", largest, lines, occupied_sets, host_delay);
    $display("power_bound: BISnps in the sweep %0d, BIRsps %0d", snoops - snoops_before, birsps);
    $display("power_bound: measured %0d clk_core cycles (%0.1f ns)", measured, $realtime - request_time);
    // string variables, because a literal in a conditional is padded to the longer one in Verilator
    verdict = measured > earlier_bound(largest) ? "exceeded" : "met";
    $display("power_bound: earlier bound %0d cycles, %s", earlier_bound(largest), verdict);
    bound_name = bound_given > 0 ? "given" : "corrected";
    verdict = measured > corrected_bound(largest, lines, occupied_sets) ? "exceeded" : "met";
    $display("power_bound: %s bound %0d cycles, %s", bound_name, corrected_bound(largest, lines, occupied_sets), verdict);

    // lookups and the sweeper against the allowances
    lookup_results = grants + denied + untracked + refused - results_before;
    $display("power_bound: lookups %s, %0d taken, %0d results, %0d denied, %0d untracked", traffic,
             lookups_taken, lookup_results, denied, untracked);
    if (lookup_results != lookups_taken) $error("%0d lookups taken and %0d results", lookups_taken, lookup_results);
    if (refused != 0) $error("%0d lookups got an error result", refused);

    empty_allowed = 3 + interlock_allowance + lost_read_allowance;
    occupied_allowed = 4 + interlock_allowance + (lost_read_allowance > lost_write_allowance ? lost_read_allowance : lost_write_allowance);
    worst_interlock = 0;
    worst_lost_read = 0;
    worst_lost_write = 0;
    worst_empty = 0;
    worst_occupied = 0;
    worst_order = 0;
    worst_entry = 0;
    slowest = 0;
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      if (visits[slice] != SETS) $error("slice %0d: the monitor saw %0d set visits", slice, visits[slice]);
      if (most_interlock[slice] > worst_interlock) worst_interlock = most_interlock[slice];
      if (most_lost_read[slice] > worst_lost_read) worst_lost_read = most_lost_read[slice];
      if (most_lost_write[slice] > worst_lost_write) worst_lost_write = most_lost_write[slice];
      if (most_empty[slice] > worst_empty) worst_empty = most_empty[slice];
      if (most_occupied[slice] > worst_occupied) worst_occupied = most_occupied[slice];
      if (most_order_wait[slice] > worst_order) worst_order = most_order_wait[slice];
      if (most_entry_wait[slice] > worst_entry) worst_entry = most_entry_wait[slice];
      if (own_total[slice] > own_total[slowest]) slowest = slice;
      sweep_allowed = empty_allowed * (visits[slice] - occupied_visits[slice])
                    + occupied_allowed * occupied_visits[slice] + valid_total[slice];
      if (own_total[slice] > sweep_allowed)
        $error("slice %0d: sweeper took %0d own cycles, over its allowance of %0d", slice, own_total[slice], sweep_allowed);
    end
    sweep_allowed = empty_allowed * (visits[slowest] - occupied_visits[slowest])
                  + occupied_allowed * occupied_visits[slowest] + valid_total[slowest];
    $display("power_bound: sweeper slice %0d own cycles %0d, allowance %0d (%0d occupied sets, %0d valid ways), tracker waits %0d",
             slowest, own_total[slowest], sweep_allowed, occupied_visits[slowest], valid_total[slowest], tracker_wait_total[slowest]);
    $display("power_bound: sweeper slice %0d interlock cycles %0d, lost bank cycles %0d", slowest,
             interlock_total[slowest], lost_total[slowest]);
    $display("power_bound: set interlock wait at most %0d cycles, allowance %0d", worst_interlock, interlock_allowance);
    $display("power_bound: lost bank cycles in a row at most %0d at the read and %0d at the write-back, allowances %0d and %0d",
             worst_lost_read, worst_lost_write, lost_read_allowance, lost_write_allowance);
    $display("power_bound: empty set visit at most %0d cycles, allowance %0d", worst_empty, empty_allowed);
    $display("power_bound: occupied set visit at most %0d cycles beyond its valid ways, allowance %0d", worst_occupied,
             occupied_allowed);
    $display("power_bound: BISnp wait behind results at most %0d cycles in the slice (allowance %0d) and %0d at the arbiter (allowance %0d)",
             worst_entry, SLICE_WAIT, worst_order, ARBITER_WAIT);
    $display("power_bound: BISnps of slice %0d waited %0d cycles in all at the arbiter", slowest, order_wait_total[slowest]);
    if (worst_interlock > interlock_allowance)
      $error("sweeper waited %0d cycles on the set interlock, over the allowance of %0d", worst_interlock, interlock_allowance);
    if (worst_lost_read > lost_read_allowance)
      $error("sweeper lost its bank %0d cycles in a row before a read, over the allowance of %0d", worst_lost_read,
             lost_read_allowance);
    if (worst_lost_write > lost_write_allowance)
      $error("sweeper lost its bank %0d cycles in a row before a write-back, over the allowance of %0d", worst_lost_write,
             lost_write_allowance);
    if (worst_empty > empty_allowed)
      $error("empty set visit took %0d cycles, over the allowance of %0d", worst_empty, empty_allowed);
    if (worst_occupied > occupied_allowed)
      $error("occupied set visit took %0d cycles beyond its valid ways, over the allowance of %0d", worst_occupied,
             occupied_allowed);
    if (worst_entry > SLICE_WAIT)
      $error("a tracker entry waited %0d cycles for earlier results in its slice, over %0d", worst_entry, SLICE_WAIT);
    if (worst_order > ARBITER_WAIT)
      $error("a BISnp waited %0d cycles at the arbiter for earlier results, over %0d", worst_order, ARBITER_WAIT);

    if (snoops - snoops_before != lines) $error("%0d BISnps in the sweep for %0d lines", snoops - snoops_before, lines);
    if (measured > corrected_bound(largest, lines, occupied_sets))
      $error("power-off took %0d cycles, over the bound of %0d", measured, corrected_bound(largest, lines, occupied_sets));
    $finish;
  end

endmodule
