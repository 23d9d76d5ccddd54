`timescale 1ns / 1ps

module sf_top_tb;
  import sf_pkg::*;
  import sf_ref_model::*;

  // clocks
  real core_period;
  logic clk_core = 1'b0;
  logic clk_pm = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.111;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial forever #5 clk_pm = ~clk_pm;

  // design under test
  logic rst_core_n = 1'b1;
  logic rst_pm_n = 1'b1;
  logic m2s_req0_valid = 1'b0;
  logic [REQ_W-1:0] m2s_req0_data = '0;
  logic m2s_req0_ready;
  logic m2s_req1_valid = 1'b0;
  logic [REQ_W-1:0] m2s_req1_data = '0;
  logic m2s_req1_ready;
  logic mc_res0_valid;
  logic [RES_W-1:0] mc_res0_data;
  logic mc_res0_ready = 1'b1;
  logic mc_res1_valid;
  logic [RES_W-1:0] mc_res1_data;
  logic mc_res1_ready = 1'b1;
  logic s2m_bisnp_valid;
  logic [BISNP_W-1:0] s2m_bisnp_data;
  logic s2m_bisnp_ready = 1'b1;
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
    .m2s_req0_valid(m2s_req0_valid),
    .m2s_req0_data(m2s_req0_data),
    .m2s_req0_ready(m2s_req0_ready),
    .m2s_req1_valid(m2s_req1_valid),
    .m2s_req1_data(m2s_req1_data),
    .m2s_req1_ready(m2s_req1_ready),
    .mc_res0_valid(mc_res0_valid),
    .mc_res0_data(mc_res0_data),
    .mc_res0_ready(mc_res0_ready),
    .mc_res1_valid(mc_res1_valid),
    .mc_res1_data(mc_res1_data),
    .mc_res1_ready(mc_res1_ready),
    .s2m_bisnp_valid(s2m_bisnp_valid),
    .s2m_bisnp_data(s2m_bisnp_data),
    .s2m_bisnp_ready(s2m_bisnp_ready),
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

  filter_model model = new();
  string test_name;
  longint cycle = 0;
  longint max_cycles = 200000;
  bit in_reset = 1'b1;
  longint reset_release = 0;
  bit checks_on = 1'b0;

  // stream drivers, where a serial item waits for the results of everything pushed before it
  typedef struct {
    logic [REQ_W-1:0] word;
    int ticket;
    bit serial;
    int expected_code;
    int expected_kind;
    logic [31:0] expected_data;
    logic [31:0] data_mask;
  } item_t;

  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_DATA = 1;
  localparam int EXPECT_MODEL = 2;

  item_t stream_queue[2][$];
  item_t stream_item[2];
  int stream_idle_percent[2] = '{0, 0};
  logic [15:0] next_tag[2] = '{16'h0, 16'h0};
  int ticket_count = 0;
  item_t item_of_id[int];
  bit presented_now = 1'b0;
  bit ticket_done[int];
  logic [RES_W-1:0] ticket_word[int];

  // result and BISnp backpressure
  int res_ready_percent[2] = '{100, 100};
  bit res_ready_hold[2] = '{1'b0, 1'b0};
  int bisnp_ready_percent = 100;

  // host model
  typedef struct {
    longint due;
    logic [BIRSP_W-1:0] word;
  } answer_t;

  answer_t answers[$];
  int host_delay = 400;
  bit host_hold = 1'b0;
  logic [BISNP_W-1:0] held_snoops[$];

  // measurements
  bit measure_latency = 1'b0;
  int latency_max = 0;
  int latency_min = 1000;
  longint storm_from = -1;
  longint storm_to = -1;
  int storm_count[SLICE_COUNT] = '{default: 0};
  int snoops_total = 0;

  // power manager side
  bit pm_request = 1'b1;
  logic ack_seen = 1'bx;
  int ack_settle = 0;
  realtime request_edge_time = 0.0;
  realtime ack_edge_time = 0.0;
  longint request_edge_bound = 0;
  bit ack_bound_check = 1'b0;
  bit ack_stable_check = 1'b0;
  bit ack_expected = 1'b0;
  int ack_falls = 0;
  int ack_rises = 0;

  function automatic logic [REQ_W-1:0] memory_word(logic [3:0] ld, logic [1:0] meta, logic [LINE_W-1:0] line);
    logic [REQ_W-1:0] word;
    word = '0;
    word[REQ_OP_LSB +: 4] = 4'($urandom_range(0, 14));
    word[REQ_META_LSB +: 2] = meta;
    word[REQ_LD_LSB +: 4] = ld;
    word[REQ_ADDR_LSB +: LINE_W] = line;
    word[95:72] = 24'($urandom);
    return word;
  endfunction

  function automatic logic [REQ_W-1:0] config_word(logic [1:0] op, logic [7:0] address, logic [31:0] data);
    logic [REQ_W-1:0] word;
    word = '0;
    word[REQ_OP_LSB +: 4] = OP_CONFIG;
    word[5:4] = op;
    word[REQ_CFG_ADDR_LSB +: 8] = address;
    word[REQ_CFG_DATA_LSB +: 32] = data;
    return word;
  endfunction

  function automatic int push_item(int stream, logic [REQ_W-1:0] word, bit serial, int expected_code,
                                   int expected_kind = EXPECT_NONE, logic [31:0] expected_data = 0,
                                   logic [31:0] data_mask = 32'hffff_ffff);
    item_t item;
    item.word = word;
    item.ticket = ticket_count++;
    item.serial = serial;
    item.expected_code = expected_code;
    item.expected_kind = expected_kind;
    item.expected_data = expected_data;
    item.data_mask = data_mask;
    stream_queue[stream].push_back(item);
    return item.ticket;
  endfunction

  function automatic int push(int stream, logic [REQ_W-1:0] word);
    return push_item(stream, word, 1'b0, -1);
  endfunction

  // order of presentation across both streams
  function automatic bit eligible(int stream, logic accepted[2]);
    item_t item;
    int other;
    bit other_busy;
    if (stream_queue[stream].size() == 0) return 0;
    item = stream_queue[stream][0];
    other = 1 - stream;
    other_busy = (other == 0 ? m2s_req0_valid && !accepted[0] : m2s_req1_valid && !accepted[1]);
    if (stream_queue[other].size() != 0 && stream_queue[other][0].serial
        && stream_queue[other][0].ticket < item.ticket) return 0;
    if (!item.serial) return 1;
    if (stream_queue[other].size() != 0 && stream_queue[other][0].ticket < item.ticket) return 0;
    return !other_busy && !presented_now && !model.in_flight() && !accepted[0] && !accepted[1];
  endfunction

  function automatic logic [31:0] model_register(logic [7:0] address);
    if (address >= REG_OCCUPANCY && address < REG_OCCUPANCY + 16) return model.occupancy(address[3:0]);
    if (address == REG_STRAY_COUNT) return model.stray_count;
    if (address == REG_ERROR_COUNT) return model.error_count > 16'hffff ? 16'hffff : model.error_count;
    if (address == REG_LD_ENABLE) return model.ld_enable;
    if (address < 8'h10) return model.quota[address[3:0]];
    return 0;
  endfunction

  function automatic logic [15:0] fresh_tag(int stream);
    while (model.by_tag[stream].exists(int'(next_tag[stream]))) next_tag[stream]++;
    return next_tag[stream]++;
  endfunction

  function automatic void fatal_stop(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // one clock edge of the bench: monitors first, then drivers
  always @(posedge clk_core) begin
    logic accepted[2];
    cycle++;
    model.cycle = cycle;
    if (model.errors >= model.max_errors) fatal_stop("too many errors");
    if (cycle > max_cycles) fatal_stop("watchdog expired");

    // nothing moves in reset
    if (!rst_core_n && cycle > 2) begin
      if (m2s_req0_ready || m2s_req1_ready || m2s_birsp_ready)
        model.fail("a ready output is high in clk_core reset");
      if (mc_res0_valid || mc_res1_valid || s2m_bisnp_valid)
        model.fail("a valid output is high in clk_core reset");
    end else if (checks_on) begin
      if ($isunknown({m2s_req0_ready, m2s_req1_ready, m2s_birsp_ready, mc_res0_valid, mc_res1_valid, s2m_bisnp_valid}))
        model.fail("unknown handshake output after reset");
      if (mc_res0_valid && $isunknown(mc_res0_data)) model.fail("unknown mc_res0_data");
      if (mc_res1_valid && $isunknown(mc_res1_data)) model.fail("unknown mc_res1_data");
      if (s2m_bisnp_valid && $isunknown(s2m_bisnp_data)) model.fail("unknown s2m_bisnp_data");
      if (m2s_birsp_ready !== 1'b1 && cycle > reset_release + 3) model.fail("m2s_birsp_ready low out of reset");
    end

    // requests taken
    accepted[0] = rst_core_n && m2s_req0_valid && m2s_req0_ready;
    accepted[1] = rst_core_n && m2s_req1_valid && m2s_req1_ready;
    for (int stream = 0; stream < 2; stream++) begin
      if (accepted[stream]) begin
        int id;
        id = model.accept(stream, stream == 0 ? m2s_req0_data : m2s_req1_data);
        if (model.debug) $display("cycle %0d: stream %0d takes %h", cycle, stream, stream == 0 ? m2s_req0_data : m2s_req1_data);
        item_of_id[id] = stream_item[stream];
        if (stream_item[stream].expected_kind == EXPECT_MODEL)
          item_of_id[id].expected_data = model_register(stream_item[stream].word[REQ_CFG_ADDR_LSB +: 8]);
      end
    end

    // BIRsp taken
    if (rst_core_n && m2s_birsp_valid && m2s_birsp_ready) begin
      void'(model.birsp(m2s_birsp_data));
    end

    // results
    if (rst_core_n && mc_res0_valid && mc_res0_ready) take_result(0, mc_res0_data);
    if (rst_core_n && mc_res1_valid && mc_res1_ready) take_result(1, mc_res1_data);

    // BISnps, answered by the host
    if (rst_core_n && s2m_bisnp_valid && s2m_bisnp_ready) begin
      logic [2:0] slice;
      slice = s2m_bisnp_data[8:6];
      model.bisnp(s2m_bisnp_data);
      snoops_total++;
      if (cycle >= storm_from && cycle < storm_to) storm_count[slice]++;
      if (host_hold) held_snoops.push_back(s2m_bisnp_data);
      else schedule_answer(s2m_bisnp_data, cycle + host_delay);
    end

    // request drivers
    presented_now = 1'b0;
    for (int stream = 0; stream < 2; stream++) begin
      bit busy;
      busy = stream == 0 ? m2s_req0_valid && !accepted[0] : m2s_req1_valid && !accepted[1];
      if (!busy) begin
        bit send;
        send = eligible(stream, accepted) && $urandom_range(0, 99) >= stream_idle_percent[stream];
        if (send) begin
          item_t item;
          logic [REQ_W-1:0] word;
          item = stream_queue[stream].pop_front();
          word = item.word;
          word[REQ_TAG_LSB +: 16] = fresh_tag(stream);
          stream_item[stream] = item;
          presented_now = 1'b1;
          if (stream == 0) begin
            m2s_req0_valid <= 1'b1;
            m2s_req0_data <= word;
          end else begin
            m2s_req1_valid <= 1'b1;
            m2s_req1_data <= word;
          end
        end else if (stream == 0) begin
          m2s_req0_valid <= 1'b0;
        end else begin
          m2s_req1_valid <= 1'b0;
        end
      end
    end

    // BIRsp driver
    if (!m2s_birsp_valid || (rst_core_n && m2s_birsp_ready)) begin
      if (answers.size() != 0 && answers[0].due <= cycle + 1) begin
        answer_t answer;
        answer = answers.pop_front();
        m2s_birsp_valid <= 1'b1;
        m2s_birsp_data <= answer.word;
      end else begin
        m2s_birsp_valid <= 1'b0;
      end
    end

    // backpressure
    mc_res0_ready <= !res_ready_hold[0] && $urandom_range(0, 99) < res_ready_percent[0];
    mc_res1_ready <= !res_ready_hold[1] && $urandom_range(0, 99) < res_ready_percent[1];
    s2m_bisnp_ready <= $urandom_range(0, 99) < bisnp_ready_percent;
  end

  function automatic void take_result(int stream, logic [RES_W-1:0] word);
    request r;
    if (model.debug) $display("cycle %0d: stream %0d result %h", cycle, stream, word);
    r = model.result(stream, word);
    if (r == null) return;
    if (item_of_id.exists(r.id)) begin
      item_t item;
      logic [3:0] code;
      logic [31:0] data;
      item = item_of_id[r.id];
      item_of_id.delete(r.id);
      ticket_done[item.ticket] = 1'b1;
      ticket_word[item.ticket] = word;
      code = word[RES_CODE_LSB +: 4];
      data = word[RES_DATA_LSB +: 32];
      if (item.expected_code >= 0 && code != item.expected_code)
        model.fail($sformatf("request %h: code %0d, the test expects %0d", item.word, code, item.expected_code));
      if (item.expected_kind != EXPECT_NONE && (data & item.data_mask) !== (item.expected_data & item.data_mask))
        model.fail($sformatf("register %h reads %h, expected %h", item.word[REQ_CFG_ADDR_LSB +: 8],
                             data, item.expected_data));
    end
    if (measure_latency && r.tracked_path && word[RES_CODE_LSB +: 4] != RES_UNTRACKED) begin
      int latency;
      latency = int'(cycle - r.cycle);
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
    end
  endfunction

  function automatic void schedule_answer(logic [BISNP_W-1:0] snoop, longint due);
    answer_t answer;
    int position;
    answer.due = due;
    answer.word = '0;
    answer.word[BI_TAG_LSB +: 12] = snoop[BI_TAG_LSB +: 12];
    answer.word[BI_LD_LSB +: 4] = snoop[BI_LD_LSB +: 4];
    answer.word[BIRSP_OP_LSB +: 2] = 2'($urandom);
    answer.word[47:18] = 30'($urandom);
    position = answers.size();
    while (position > 0 && answers[position - 1].due > due) position--;
    answers.insert(position, answer);
  endfunction

  function automatic void send_stray(logic [11:0] bitag, logic [3:0] ld);
    answer_t answer;
    answer.due = cycle + 1;
    answer.word = '0;
    answer.word[BI_TAG_LSB +: 12] = bitag;
    answer.word[BI_LD_LSB +: 4] = ld;
    answers.push_front(answer);
  endfunction

  // power-manager side
  always @(posedge clk_pm) begin
    if (pm_request != pm_slice_on_req) begin
      request_edge_time = $realtime;
      if (!pm_request && model.phase == PHASE_ON) begin
        request_edge_bound = power_off_bound();
        model.request_fell();
      end
      if (pm_request && model.phase == PHASE_OFF) begin
        request_edge_bound = 2304;
        model.request_rose();
      end
    end
    pm_slice_on_req <= pm_request;
    if (checks_on && rst_pm_n && $isunknown(pm_slice_on_ack)) model.fail("pm_slice_on_ack unknown");
    if (ack_stable_check && pm_slice_on_ack !== ack_expected)
      model.fail($sformatf("pm_slice_on_ack changed to %b", pm_slice_on_ack));

    // after a clk_core reset the acknowledgement falls within three clk_pm cycles
    if (ack_settle > 0) begin
      ack_settle--;
      if (ack_settle == 0 && pm_slice_on_ack !== 1'b0)
        model.fail("pm_slice_on_ack still high three clk_pm cycles after a clk_core reset");
      ack_seen = pm_slice_on_ack;
    end
    if (pm_slice_on_ack === 1'b1 && ack_seen === 1'b0) ack_rises++;
    if (pm_slice_on_ack === 1'b0 && ack_seen === 1'b1) ack_falls++;
    if (pm_slice_on_ack === 1'b1 && ack_seen !== 1'b1) begin
      if (model.phase == PHASE_GOING_ON) begin
        model.ack_rose();
        check_ack_bound("power-on");
        if (cycle < reset_release + 1024)
          model.fail($sformatf("power-on finished %0d cycles after the clk_core reset", cycle - reset_release));
      end else if (checks_on && !ack_stable_check) begin
        model.fail("pm_slice_on_ack rose without a power-on");
      end
    end
    if (pm_slice_on_ack === 1'b0 && ack_seen === 1'b1) begin
      if (model.phase == PHASE_GOING_OFF) begin
        model.ack_fell();
        check_ack_bound("power-off");
      end else if (checks_on && !ack_stable_check && model.phase == PHASE_ON) begin
        model.fail("pm_slice_on_ack fell without a power-off");
      end
    end
    if (pm_slice_on_ack !== ack_seen) ack_edge_time = $realtime;
    ack_seen = pm_slice_on_ack;
    if (model.phase == PHASE_ON && !pm_slice_on_req && !pm_request) begin
      request_edge_time = $realtime;
      request_edge_bound = power_off_bound();
      model.request_fell();
    end
    if (model.phase == PHASE_OFF && pm_slice_on_req && pm_request && rst_core_n && !in_reset) begin
      request_edge_time = $realtime;
      request_edge_bound = 2304;
      model.request_rose();
    end
  end

  function automatic longint power_off_bound();
    longint largest = 0;
    longint total = 0;
    longint port_pace;
    longint tracker_pace;
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      longint valid = 0;
      for (int ld = 0; ld < LD_COUNT; ld++) valid += model.count[slice][ld];
      total += valid;
      if (valid > largest) largest = valid;
    end
    // each BISnp of the fullest slice may wait 12 cycles behind its slice's
    // results, and an entry up to 90 cycles more in the slice
    port_pace = total + 12 * largest + host_delay + 100;
    tracker_pace = ((largest + TRACKER_DEPTH - 1) / TRACKER_DEPTH) * (host_delay + 112) + 720;
    return (port_pace > tracker_pace ? port_pace : tracker_pace) + largest + 6376;
  endfunction

  // sweeper's walk of the slowest slice
  // Only a sweep that never waits on lookups, the BISnp port or a full tracker
  // keeps to this, so it is checked with the request ports idle and one slice filled.
  function automatic longint sweep_walk_bound();
    longint walk[SLICE_COUNT] = '{default: 3 * SETS};
    longint slowest = 0;
    foreach (model.sets[index])
      if (model.sets[index].tracked > 0) walk[index / SETS] += 1 + model.sets[index].tracked;
    foreach (walk[slice])
      if (walk[slice] > slowest) slowest = walk[slice];
    return slowest + host_delay + 10 + 128;
  endfunction

  function automatic void check_ack_bound(string step);
    realtime limit;
    limit = request_edge_bound * core_period + 40.0;
    if (ack_bound_check && $realtime - request_edge_time > limit)
      model.fail($sformatf("%s acknowledgement after %0.1f ns, bound %0.1f ns", step,
                           $realtime - request_edge_time, limit));
  endfunction

  // waiting
  task automatic tick(int count = 1);
    repeat (count) @(posedge clk_core);
    #0.1;
  endtask

  task automatic wait_ticket(int ticket);
    longint start = cycle;
    while (!ticket_done.exists(ticket)) begin
      tick();
      if (cycle - start > 60000) fatal_stop($sformatf("no result for ticket %0d", ticket));
    end
  endtask

  // results that must come without waiting on anything
  task automatic wait_tickets(int tickets[$], int limit, string what);
    longint start = cycle;
    foreach (tickets[index]) begin
      while (!ticket_done.exists(tickets[index])) begin
        tick();
        if (cycle - start > limit) fatal_stop($sformatf("no result within %0d cycles: %s", limit, what));
      end
    end
  endtask

  task automatic wait_snoops(int total, int limit, string what);
    longint start = cycle;
    while (snoops_total < total) begin
      tick();
      if (cycle - start > limit)
        fatal_stop($sformatf("%0d BISnps missing after %0d cycles: %s", total - snoops_total, limit, what));
    end
  endtask

  function automatic bit busy();
    if (stream_queue[0].size() != 0 || stream_queue[1].size() != 0) return 1;
    if (m2s_req0_valid || m2s_req1_valid || m2s_birsp_valid) return 1;
    if (answers.size() != 0 || held_snoops.size() != 0) return 1;
    return model.in_flight() || model.pending_snoops != 0;
  endfunction

  task automatic drain(int quiet = 40);
    int calm = 0;
    longint start = cycle;
    while (calm < quiet) begin
      tick();
      calm = busy() || s2m_bisnp_valid ? 0 : calm + 1;
      if (cycle - start > 100000) fatal_stop("filter never went idle");
    end
  endtask

  // every request pushed so far has its result, though BISnps may still be open
  task automatic settle();
    longint start = cycle;
    while (stream_queue[0].size() != 0 || stream_queue[1].size() != 0 || m2s_req0_valid || m2s_req1_valid
           || model.in_flight()) begin
      tick();
      if (cycle - start > 100000) fatal_stop("requests never settled");
    end
  endtask

  function automatic void release_snoops();
    while (held_snoops.size() != 0) schedule_answer(held_snoops.pop_front(), cycle + 1);
  endfunction

  // configuration access, checked when the result comes
  function automatic void config_write(int stream, logic [7:0] address, logic [31:0] data, logic [3:0] expected);
    void'(push_item(stream, config_word(CFG_WRITE, address, data), 1'b1, expected));
  endfunction

  function automatic void config_refused(int stream, logic [1:0] op, logic [7:0] address);
    void'(push_item(stream, config_word(op, address, 32'hffff_ffff), 1'b1, RES_CFG_ERR));
  endfunction

  function automatic void expect_register(logic [7:0] address, logic [31:0] expected,
                                          logic [31:0] mask = 32'hffff_ffff);
    void'(push_item($urandom_range(0, 1), config_word(CFG_READ, address, 0), 1'b1, RES_CFG_DATA,
                    EXPECT_DATA, expected, mask));
  endfunction

  function automatic void model_register_check(logic [7:0] address);
    void'(push_item($urandom_range(0, 1), config_word(CFG_READ, address, 0), 1'b1, RES_CFG_DATA, EXPECT_MODEL));
  endfunction

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    int ticket;
    ticket = push_item(0, config_word(CFG_READ, address, 0), 1'b1, RES_CFG_DATA);
    wait_ticket(ticket);
    value = ticket_word[ticket][RES_DATA_LSB +: 32];
  endtask

  task automatic check_registers();
    for (int ld = 0; ld < LD_COUNT; ld++) model_register_check(REG_OCCUPANCY + 8'(ld));
    model_register_check(REG_STRAY_COUNT);
    model_register_check(REG_ERROR_COUNT);
    model_register_check(REG_LD_ENABLE);
    settle();
  endtask

  // one request at a time with the code the test expects
  function automatic void expect_code(int stream, logic [3:0] ld, logic [1:0] meta, logic [LINE_W-1:0] line,
                                      int expected);
    void'(push_item(stream, memory_word(ld, meta, line), 1'b1, expected));
  endfunction

  // resets and power
  task automatic core_reset(int low_cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    in_reset = 1'b1;
    repeat (low_cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    reset_release = cycle;
    model.reset_all(cycle);
    if (pm_request) model.phase = PHASE_GOING_ON;
    request_edge_time = $realtime;
    request_edge_bound = 2304;
    in_reset = 1'b0;
    ack_settle = 3;
  endtask

  task automatic pm_reset(int low_cycles);
    @(negedge clk_pm);
    rst_pm_n = 1'b0;
    repeat (low_cycles) @(negedge clk_pm);
    rst_pm_n = 1'b1;
  endtask

  task automatic wait_phase(phase_t phase, int limit = 80000);
    longint start = cycle;
    while (model.phase != phase) begin
      tick();
      if (cycle - start > limit) fatal_stop($sformatf("phase %s never reached", phase.name()));
    end
  endtask

  task automatic wait_ack(bit rise, int count);
    longint start = cycle;
    while ((rise ? ack_rises : ack_falls) < count) begin
      tick();
      if (cycle - start > 80000) fatal_stop($sformatf("acknowledgement edge %0d never came", count));
    end
  endtask

  task automatic power_off();
    pm_request = 1'b0;
    wait_phase(PHASE_OFF);
  endtask

  task automatic power_on();
    pm_request = 1'b1;
    wait_phase(PHASE_ON);
  endtask

  task automatic start();
    // a falling edge before the first clock edge, so that the asynchronous
    // resets act at once whatever state the registers start in
    fakeram_256x64_faults::stuck_srams = '0;
    #(core_period / 8.0);
    rst_core_n = 1'b0;
    rst_pm_n = 1'b0;
    pm_request = 1'b1;
    repeat (4) @(posedge clk_pm);
    @(negedge clk_core);
    rst_pm_n = 1'b1;
    rst_core_n = 1'b1;
    reset_release = cycle;
    model.reset_all(cycle);
    model.phase = PHASE_GOING_ON;
    request_edge_time = $realtime;
    request_edge_bound = 2304;
    in_reset = 1'b0;
    tick(4);
    checks_on = 1'b1;
    ack_bound_check = 1'b1;
    wait_phase(PHASE_ON, 4000);
  endtask

  function automatic void enable(logic [15:0] mask);
    config_write(0, REG_LD_ENABLE, mask, RES_CFG_ACK);
  endfunction

  function automatic void set_quota(int ld, int value);
    config_write(0, REG_QUOTA + 8'(ld), value, RES_CFG_ACK);
  endfunction

  function automatic logic [LINE_W-1:0] line_at(int slice, int set, int tag);
    return make_line(25'(tag), slice, set);
  endfunction

  // random traffic over a pool of lines, each line kept on one stream unless shared
  logic [LINE_W-1:0] pool[2][$];

  function automatic void build_pool(int slices, int sets_per_slice, int lines_per_set, int tag_base);
    pool[0].delete();
    pool[1].delete();
    for (int slice = 0; slice < slices; slice++)
      for (int set = 0; set < sets_per_slice; set++)
        for (int way = 0; way < lines_per_set; way++)
          pool[way % 2].push_back(line_at(slice, 37 * set + 3 + slice, tag_base + way));
  endfunction

  function automatic void pool_traffic(int count, logic [15:0] ld_mask, bit shared);
    for (int index = 0; index < count; index++) begin
      int stream = $urandom_range(0, 1);
      int source = shared ? $urandom_range(0, 1) : stream;
      logic [LINE_W-1:0] line = pool[source][$urandom_range(0, pool[source].size() - 1)];
      logic [3:0] ld;
      logic [1:0] meta;
      do ld = 4'($urandom); while (!ld_mask[ld]);
      case ($urandom_range(0, 5))
        0, 1: meta = META_S;
        2, 3: meta = META_A;
        4: meta = META_I;
        default: meta = 2'b01;
      endcase
      void'(push(stream, memory_word(ld, meta, line)));
    end
  endfunction

  function automatic void fill_set(int slice, int set, logic [3:0] owners[8], int tag_base,
                                   output logic [LINE_W-1:0] lines[8]);
    for (int way = 0; way < 8; way++) begin
      lines[way] = line_at(slice, set, tag_base + way);
      expect_code(way % 2, owners[way], META_S, lines[way], RES_GRANT);
    end
  endfunction

  // tests
  task automatic test_latency();
    enable(16'h0001);
    drain();
    measure_latency = 1'b1;
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      for (int stream = 0; stream < 2; stream++) begin
        logic [LINE_W-1:0] line = line_at(slice, 5 + 60 * slice + stream, 100 + stream);
        expect_code(stream, 0, META_S, line, RES_GRANT);
        expect_code(stream, 0, META_A, line, RES_GRANT);
        expect_code(1 - stream, 1, META_S, line, RES_ERR_OWNER);
        expect_code(stream, 0, META_I, line, RES_GRANT);
        expect_code(stream, 0, META_I, line, RES_GRANT);
      end
    end
    settle();

    // one request a cycle on one stream, each to the next slice in some order, so no two results meet
    note("back-to-back requests to different slices");
    for (int round = 0; round < 8; round++) begin
      int stride = 2 * (round % 4) + 1;
      for (int index = 0; index < SLICE_COUNT; index++) begin
        int slice = (stride * index + round) % SLICE_COUNT;
        void'(push_item(round / 4, memory_word(0, META_S, line_at(slice, 300 + round, 200 + index)), 1'b0, RES_GRANT));
      end
      settle();
    end
    measure_latency = 1'b0;
    $display("FIGURE lookup_latency_cycles %0d", latency_max);
    if (latency_max != 10 || latency_min != 10)
      model.fail($sformatf("unloaded lookup latency %0d to %0d cycles, the specification gives 10",
                           latency_min, latency_max));
  endtask

  task automatic test_storm();
    int sets_per_slice = 16;
    int sent[2];
    int lowest;
    longint window_start;
    longint window_end;
    enable(16'h0001);
    drain();
    window_start = cycle + 3000;
    window_end = window_start + 6000;
    storm_from = window_start;
    storm_to = window_end;
    sent = '{0, 0};
    while (cycle < window_end) begin
      for (int stream = 0; stream < 2; stream++) begin
        while (stream_queue[stream].size() < 4) begin
          int number = sent[stream]++;
          int slice = (number + 4 * stream) % SLICE_COUNT;
          int set = 7 + 31 * ((number / SLICE_COUNT) % (sets_per_slice / 2) + stream * sets_per_slice / 2);
          int tag = 1000 + 2 * (number / (SLICE_COUNT * sets_per_slice)) + stream;
          void'(push_item(stream, memory_word(0, META_A, line_at(slice, set, tag)), 1'b0, RES_GRANT));
        end
      end
      tick();
    end
    lowest = storm_count[0];
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      $display("slice %0d: %0d evictions in %0d cycles", slice, storm_count[slice], window_end - window_start);
      if (storm_count[slice] < lowest) lowest = storm_count[slice];
    end
    $display("FIGURE slice_evictions_per_kcycle %0d", lowest * 1000 / (window_end - window_start));
    if (lowest * 1000 / (window_end - window_start) < 80)
      model.fail("eviction rate under 80 per 1,000 cycles");
    foreach (stream_queue[stream]) stream_queue[stream].delete();
  endtask

  function automatic void check_hash();
    int tags[5] = '{0, 1, 25'h1555555, 25'h0abcdef, 25'h1ffffff};
    foreach (tags[index]) begin
      bit seen[SLICE_COUNT * SETS];
      for (int low = 0; low < 4096; low++) begin
        logic [LINE_W-1:0] line = {25'(tags[index]), 12'(low)};
        int place = hash_slice(line) * SETS + hash_set(line);
        if (seen[place]) model.fail($sformatf("line %h shares slice and set with another line", line));
        seen[place] = 1'b1;
        if (hash_slice(line) != line_slice(line) || hash_set(line) != line_set(line))
          model.fail($sformatf("package hash differs for line %h", line));
        if (make_line(25'(tags[index]), hash_slice(line), hash_set(line)) != line)
          model.fail($sformatf("line %h not rebuilt from its slice and set", line));
      end
    end
  endfunction

  task automatic test_hash();
    logic [LINE_W-1:0] first;
    logic [LINE_W-1:0] second;
    logic [LINE_W-1:0] lines[$];
    check_hash();

    // every LD across its quota of 2 in every slice, each count change followed at once by a lookup that reads it
    enable(16'hffff);
    for (int ld = 0; ld < LD_COUNT; ld++) set_quota(ld, 2);
    for (int step = 0; step < 8; step++) begin
      for (int ld = 0; ld < LD_COUNT; ld++) begin
        for (int slice = 0; slice < SLICE_COUNT; slice++) begin
          logic [LINE_W-1:0] home[5];
          logic [LINE_W-1:0] spare[3];
          int stream = slice / 4;
          for (int index = 0; index < 5; index++) home[index] = line_at(slice, 402 + 4 * ld, 7500 + index);
          for (int index = 0; index < 3; index++) spare[index] = line_at(slice, 403 + 4 * ld + index, 7510 + index);
          case (step)
            0: void'(push_item(stream, memory_word(4'(ld), META_S, home[0]), 1'b0, RES_GRANT));
            1: begin
              void'(push_item(stream, memory_word(4'(ld), META_S, spare[0]), 1'b0, RES_GRANT));
              void'(push_item(stream, memory_word(4'(ld), META_S, home[1]), 1'b0, RES_GRANT));
            end
            2: begin
              void'(push_item(stream, memory_word(4'(ld), META_I, spare[0]), 1'b0, RES_GRANT));
              void'(push_item(stream, memory_word(4'(ld), META_S, home[2]), 1'b0, RES_GRANT));
            end
            3: void'(push_item(stream, memory_word(4'(ld), META_S, spare[1]), 1'b0, RES_GRANT));
            4: void'(push_item(stream, memory_word(4'(ld), META_S, spare[2]), 1'b0, RES_GRANT));
            5: begin
              void'(push_item(stream, memory_word(4'(ld), META_I, spare[2]), 1'b0, RES_GRANT));
              void'(push_item(stream, memory_word(4'(ld), META_S, home[3]), 1'b0, RES_GRANT));
            end
            6: begin
              void'(push_item(stream, memory_word(4'(ld), META_I, spare[1]), 1'b0, RES_GRANT));
              void'(push_item(stream, memory_word(4'(ld), META_S, home[4]), 1'b0, RES_GRANT));
            end
            default: begin
              void'(push_item(stream, memory_word(4'(ld), META_I, home[2]), 1'b0, RES_GRANT));
              void'(push_item(stream, memory_word(4'(ld), META_I, home[4]), 1'b0, RES_GRANT));
            end
          endcase
        end
      end
      settle();
      if (step == 4) check_registers();
    end
    drain();
    check_registers();
    for (int ld = 0; ld < LD_COUNT; ld++) set_quota(ld, QUOTA_RESET);

    // the review's pair of lines
    first = 37'h0;
    second = 37'(48'h8040 >> 6);
    enable(16'h0003);
    expect_code(0, 0, META_S, first, RES_GRANT);
    expect_code(1, 0, META_A, second, RES_GRANT);
    expect_code(0, 0, META_S, first, RES_GRANT);
    expect_code(1, 1, META_S, second, RES_ERR_OWNER);
    expect_code(0, 1, META_S, first, RES_ERR_OWNER);

    // a set filled past its ways, in its own victim order
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      int set = 64 * slice + 17 + slice % 2;
      lines.delete();
      for (int way = 0; way < 12; way++) lines.push_back(line_at(slice, set, 5000 + 3 * way + slice));
      for (int way = 0; way < 8; way++) expect_code(way % 2, 0, META_S, lines[way], RES_GRANT);
      expect_code(0, 0, META_A, lines[2], RES_GRANT);
      expect_code(1, 0, META_S, lines[8], RES_GRANT);
      expect_code(0, 0, META_S, lines[9], RES_GRANT);
      expect_code(1, 0, META_I, lines[5], RES_GRANT);
      expect_code(0, 0, META_S, lines[10], RES_GRANT);
      expect_code(1, 0, META_S, lines[11], RES_GRANT);
      settle();
      drain();
      expect_code(0, 0, META_S, lines[0], RES_GRANT);
      expect_code(1, 0, META_S, lines[8], RES_GRANT);
      expect_code(0, 1, META_S, lines[11], RES_ERR_OWNER);
    end
    drain();
    check_registers();

    // an LD at its quota evicts its own line, even from a set with room
    enable(16'h0007);
    set_quota(2, 2);
    expect_code(0, 2, META_S, line_at(3, 100, 7000), RES_GRANT);
    expect_code(0, 2, META_S, line_at(3, 101, 7001), RES_GRANT);
    expect_code(1, 2, META_S, line_at(3, 100, 7002), RES_GRANT);
    settle();
    drain();
    expect_register(REG_OCCUPANCY + 2, 2);
    expect_code(0, 2, META_S, line_at(3, 100, 7000), RES_GRANT);
    expect_code(0, 2, META_S, line_at(3, 102, 7003), RES_GRANT);
    settle();
    drain();
    expect_register(REG_OCCUPANCY + 2, 3);
    for (int way = 0; way < 7; way++) expect_code(way % 2, 1, META_S, line_at(4, 200, 7100 + way), RES_GRANT);
    expect_code(0, 2, META_S, line_at(4, 200, 7200), RES_GRANT);
    expect_code(1, 2, META_S, line_at(4, 200, 7201), RES_GRANT);
    settle();
    drain();
    expect_register(REG_OCCUPANCY + 2, 5);
    set_quota(2, 0);
    expect_code(0, 2, META_S, line_at(5, 300, 7300), RES_GRANT);
    settle();
    drain();
    expect_register(REG_OCCUPANCY + 2, 6);
    set_quota(2, 4096);
  endtask

  task automatic test_replay();
    logic [LINE_W-1:0] parking[8];
    logic [LINE_W-1:0] lines[8];
    logic [LINE_W-1:0] extra;
    logic [3:0] owners[8];
    enable(16'h003f);

    // full rate into the replay queue behind one held line, then the BIRsp
    note("replay queue filled at full rate");
    owners = '{0, 0, 0, 0, 0, 0, 0, 0};
    fill_set(1, 40, owners, 8000, lines);
    settle();
    host_hold = 1'b1;
    expect_code(0, 0, META_S, line_at(1, 40, 8100), RES_GRANT);
    settle();
    tick(30);
    for (int index = 0; index < 24; index++)
      void'(push(index % 2, memory_word(0, index % 3 == 0 ? META_A : META_S, lines[0])));
    for (int index = 0; index < 6; index++)
      void'(push(index % 2, memory_word(1, META_S, line_at(2, 41, 8200 + index))));
    tick(300);
    release_snoops();
    tick(200);
    release_snoops();
    host_hold = 1'b0;
    drain();

    // three held requests and a new one in the BIRsp's cycle
    note("three held requests and a new one with the BIRsp");
    fill_set(3, 77, owners, 8300, lines);
    settle();
    host_hold = 1'b1;
    expect_code(1, 0, META_S, line_at(3, 77, 8400), RES_GRANT);
    settle();
    tick(30);
    for (int index = 0; index < 3; index++) void'(push(0, memory_word(0, META_S, lines[0])));
    tick(60);
    release_snoops();
    void'(push(1, memory_word(0, META_A, lines[0])));
    tick(100);
    host_hold = 1'b0;
    release_snoops();
    drain();

    // the same on one stream, where the new request must stay behind the held ones
    fill_set(3, 78, owners, 8350, lines);
    settle();
    host_hold = 1'b1;
    expect_code(0, 0, META_S, line_at(3, 78, 8450), RES_GRANT);
    settle();
    tick(30);
    for (int index = 0; index < 3; index++) void'(push(0, memory_word(0, index == 1 ? META_I : META_S, lines[0])));
    tick(60);
    release_snoops();
    void'(push(0, memory_word(0, META_A, lines[0])));
    void'(push(0, memory_word(0, META_I, lines[0])));
    tick(100);
    host_hold = 1'b0;
    release_snoops();
    drain();

    // A request to P takes slot 0 and A1 slot 1. P is answered first, so A2
    // takes slot 0 below A1 and must still replay after it.
    note("a held request in a lower replay slot than an older one for its line");
    begin
      int parked_tickets[$];
      int first_ticket;
      int last_ticket;
      fill_set(5, 120, owners, 8900, parking);
      fill_set(5, 121, owners, 8920, lines);
      settle();
      host_hold = 1'b1;
      expect_code(0, 0, META_S, line_at(5, 120, 8950), RES_GRANT);
      expect_code(0, 0, META_S, line_at(5, 121, 8970), RES_GRANT);
      settle();
      wait_snoops(snoops_total + 2 - held_snoops.size(), 200, "BISnps of P and A");
      parked_tickets.push_back(push_item(0, memory_word(0, META_S, parking[0]), 1'b0, RES_GRANT));
      first_ticket = push_item(0, memory_word(0, META_S, lines[0]), 1'b0, RES_GRANT);
      tick(60);
      if (!answer_line(parking[0], 1)) fatal_stop("no BISnp for P");
      wait_tickets(parked_tickets, 200, "request to P after its BIRsp");
      last_ticket = push_item(0, memory_word(0, META_A, lines[0]), 1'b0, RES_GRANT);
      tick(60);
      if (ticket_done.exists(first_ticket) || ticket_done.exists(last_ticket))
        model.fail("a request to a line with a BISnp outstanding was not held");
      host_hold = 1'b0;
      release_snoops();
      drain();
    end

    // one line on both streams in one cycle, stream 0 first, its result held back
    note("one line on both streams in one cycle");
    extra = line_at(6, 90, 8500);
    res_ready_hold[0] = 1'b1;
    tick();
    void'(push(0, memory_word(1, META_S, extra)));
    void'(push(1, memory_word(2, META_S, extra)));
    tick(40);
    res_ready_hold[0] = 1'b0;
    drain();
    res_ready_hold[1] = 1'b1;
    tick();
    void'(push(0, memory_word(1, META_I, extra)));
    void'(push(1, memory_word(1, META_A, extra)));
    tick(40);
    res_ready_hold[1] = 1'b0;
    drain();

    // LD 0 at its quota owns only C, A and B are snooped, and A1, B1 and A2 wait
    note("replays of two lines with LD 0 at its quota");
    owners = '{1, 1, 0, 1, 1, 1, 1, 1};
    fill_set(2, 150, owners, 8600, lines);
    set_quota(0, 1);
    settle();
    host_hold = 1'b1;
    expect_code(0, 4, META_S, line_at(2, 150, 8700), RES_GRANT);
    expect_code(0, 4, META_S, line_at(2, 150, 8701), RES_GRANT);
    settle();
    tick(30);
    void'(push(0, memory_word(0, META_S, lines[0])));
    void'(push(0, memory_word(0, META_S, lines[1])));
    void'(push(0, memory_word(0, META_S, lines[0])));
    tick(60);
    for (int index = 0; index < held_snoops.size(); index++) begin
      logic [LINE_W-1:0] line = held_snoops[index][BISNP_ADDR_LSB +: LINE_W];
      if (line == lines[0]) schedule_answer(held_snoops[index], cycle + 1);
      if (line == lines[1]) schedule_answer(held_snoops[index], cycle + 2);
    end
    held_snoops.delete();
    tick(300);
    release_snoops();
    tick(100);
    release_snoops();
    host_hold = 1'b0;
    drain();
    set_quota(0, 4096);

    // a waiting grant of A and a later eviction of A on the other stream
    note("a waiting grant and an eviction of its line, in every slice and on both streams");
    set_quota(5, 1);
    host_delay = 40;
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      for (int stream = 0; stream < 2; stream++) begin
        int set = 210 + stream;
        for (int way = 0; way < 7; way++)
          expect_code(way % 2, 1, META_S, line_at(slice, set, 8800 + way), RES_GRANT);
        settle();
        res_ready_hold[stream] = 1'b1;
        tick();
        void'(push(stream, memory_word(5, META_S, line_at(slice, set, 8810))));
        tick(30);
        void'(push(1 - stream, memory_word(5, META_S, line_at(slice, set, 8811))));
        tick(60);
        res_ready_hold[stream] = 1'b0;
        drain();
        expect_code(stream, 5, META_I, line_at(slice, set, 8811), RES_GRANT);
      end
    end
    host_delay = 400;
    set_quota(5, 4096);

    // mixed traffic with backpressure
    note("mixed traffic with backpressure");
    build_pool(8, 2, 6, 9000);
    res_ready_percent = '{70, 60};
    bisnp_ready_percent = 50;
    stream_idle_percent = '{20, 20};
    pool_traffic(1500, 16'h000f, 1'b0);
    drain();

    // the same with more lines than ways, so holds and replays meet the traffic
    note("mixed traffic with evictions");
    build_pool(4, 2, 11, 9100);
    host_delay = 40;
    pool_traffic(2000, 16'h000f, 1'b0);
    drain();
    host_delay = 400;
    res_ready_percent = '{100, 100};
    bisnp_ready_percent = 100;
    stream_idle_percent = '{0, 0};

    // every tracker entry of every slice freed on its own, then its line asked for at once
    note("requests to lines whose tracker entries were just freed");
    begin
      int sets = (TRACKER_DEPTH + WAYS - 1) / WAYS;
      host_hold = 1'b1;
      for (int way = 0; way < WAYS; way++)
        for (int set = 0; set < sets; set++)
          for (int slice = 0; slice < SLICE_COUNT; slice++)
            void'(push_item(slice % 2, memory_word(0, META_S, line_at(slice, 400 + set, 20000 + way)), 1'b0,
                            RES_GRANT));
      for (int index = 0; index < TRACKER_DEPTH; index++)
        for (int slice = 0; slice < SLICE_COUNT; slice++)
          void'(push_item(slice % 2, memory_word(0, META_S, line_at(slice, 400 + index % sets, 20100 + index)), 1'b0,
                          RES_GRANT));
      settle();
      wait_snoops(snoops_total + SLICE_COUNT * TRACKER_DEPTH - held_snoops.size(), 2000, "tracker fill");
      for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
        logic [LINE_W-1:0] freed[SLICE_COUNT];
        int tickets[$];
        for (int slice = 0; slice < SLICE_COUNT; slice++) begin
          int found = -1;
          foreach (held_snoops[index])
            if (held_snoops[index][8:6] == 3'(slice) && held_snoops[index][5:0] == 6'(entry)) found = index;
          if (found < 0) fatal_stop($sformatf("no BISnp for slice %0d entry %0d", slice, entry));
          freed[slice] = held_snoops[found][BISNP_ADDR_LSB +: LINE_W];
          schedule_answer(held_snoops[found], cycle + 1);
          held_snoops.delete(found);
        end
        while (answers.size() != 0 || m2s_birsp_valid) tick();
        tick(2);
        for (int slice = 0; slice < SLICE_COUNT; slice++)
          tickets.push_back(push_item(slice % 2, memory_word(0, META_I, freed[slice]), 1'b0, RES_GRANT));
        wait_tickets(tickets, 100, $sformatf("request to a line of freed entry %0d", entry));
      end
      host_hold = 1'b0;
      drain();
    end

    // The trackers filled again, and a request to the line of every entry of
    // every slice, which must be held until that entry's BIRsp. The entries go
    // in groups of twelve, which the replay queue takes.
    note("a held request to the line of every tracker entry");
    begin
      int sets = (TRACKER_DEPTH + WAYS - 1) / WAYS;
      host_hold = 1'b1;
      for (int index = 0; index < TRACKER_DEPTH; index++)
        for (int slice = 0; slice < SLICE_COUNT; slice++)
          void'(push_item(slice % 2, memory_word(0, META_S, line_at(slice, 400 + index % sets, 20200 + index)), 1'b0,
                          RES_GRANT));
      settle();
      wait_snoops(snoops_total + SLICE_COUNT * TRACKER_DEPTH - held_snoops.size(), 2000, "tracker refill");
      for (int first = 0; first < TRACKER_DEPTH; first += 12) begin
        int found[$];
        int tickets[$];
        found.delete();
        tickets.delete();
        for (int entry = first; entry < first + 12 && entry < TRACKER_DEPTH; entry++) begin
          for (int slice = 0; slice < SLICE_COUNT; slice++) begin
            int match = -1;
            foreach (held_snoops[index])
              if (held_snoops[index][8:6] == 3'(slice) && held_snoops[index][5:0] == 6'(entry)) match = index;
            if (match < 0) fatal_stop($sformatf("no BISnp for slice %0d entry %0d", slice, entry));
            found.push_back(match);
            tickets.push_back(push_item(slice % 2, memory_word(0, META_I, held_snoops[match][BISNP_ADDR_LSB +: LINE_W]),
                                        1'b0, RES_GRANT));
          end
        end
        tick(80);
        foreach (tickets[index])
          if (ticket_done.exists(tickets[index]))
            model.fail($sformatf("a request to the line of entry %0d of slice %0d was not held", first + index / 8,
                                 index % 8));
        found.sort();
        for (int index = found.size() - 1; index >= 0; index--) begin
          schedule_answer(held_snoops[found[index]], cycle + 1);
          held_snoops.delete(found[index]);
        end
        wait_tickets(tickets, 600, "held requests after their BIRsps");
      end
      host_hold = 1'b0;
      drain();
    end
  endtask

  task automatic test_config();
    logic [7:0] unused[$] = '{8'h17, 8'h18, 8'h1f, 8'h30, 8'h3f, 8'h80, 8'hff};
    logic [7:0] read_only[$] = '{REG_BIST_FAIL_LO, REG_BIST_FAIL_HI, REG_STATUS, REG_STRAY_COUNT,
                                   REG_ERROR_COUNT, 8'h20, 8'h27, 8'h2f};

    // reset values
    for (int ld = 0; ld < LD_COUNT; ld++) expect_register(REG_QUOTA + 8'(ld), QUOTA_RESET);
    expect_register(REG_LD_ENABLE, 0);
    expect_register(REG_BIST, 0);
    expect_register(REG_BIST_FAIL_LO, 0);
    expect_register(REG_BIST_FAIL_HI, 0);
    expect_register(REG_STRAY_COUNT, 0);
    expect_register(REG_ERROR_COUNT, 0);
    for (int ld = 0; ld < LD_COUNT; ld++) expect_register(REG_OCCUPANCY + 8'(ld), 0);
    expect_register(REG_STATUS, 32'h1, 32'h3);

    // refused packets change nothing
    foreach (unused[index]) begin
      config_refused(index % 2, CFG_WRITE, unused[index]);
      config_refused(index % 2, CFG_READ, unused[index]);
    end
    foreach (read_only[index]) config_refused(index % 2, CFG_WRITE, read_only[index]);
    config_refused(0, 2'b10, REG_QUOTA);
    config_refused(1, 2'b11, REG_LD_ENABLE);
    expect_register(REG_QUOTA, QUOTA_RESET);
    expect_register(REG_LD_ENABLE, 0);
    expect_register(REG_BIST, 0);

    // every writable register
    for (int ld = 0; ld < LD_COUNT; ld++)
      config_write(ld % 2, REG_QUOTA + 8'(ld), 32'hfff0_0000 | (ld * 331 + 7), RES_CFG_ACK);
    for (int ld = 0; ld < LD_COUNT; ld++) expect_register(REG_QUOTA + 8'(ld), (ld * 331 + 7) % 8192);
    config_write(1, REG_LD_ENABLE, 32'hdead_a5c3, RES_CFG_ACK);
    expect_register(REG_LD_ENABLE, 32'h0000_a5c3);
    config_write(0, REG_BIST, 1, RES_CFG_ERR);
    for (int ld = 0; ld < LD_COUNT; ld++) config_write(ld % 2, REG_QUOTA + 8'(ld), QUOTA_RESET, RES_CFG_ACK);
    settle();

    // a write takes effect for the requests behind it on its stream
    void'(push_item(0, config_word(CFG_WRITE, REG_LD_ENABLE, 32'h0000), 1'b0, RES_CFG_ACK));
    void'(push_item(0, memory_word(0, META_S, line_at(0, 10, 300)), 1'b0, RES_DENIED));
    void'(push_item(0, config_word(CFG_WRITE, REG_LD_ENABLE, 32'h0001), 1'b0, RES_CFG_ACK));
    void'(push_item(0, memory_word(0, META_S, line_at(1, 10, 301)), 1'b0, RES_GRANT));
    void'(push_item(0, memory_word(1, META_S, line_at(2, 10, 302)), 1'b0, RES_DENIED));
    void'(push_item(0, memory_word(1, META_I, line_at(2, 10, 302)), 1'b0, RES_GRANT));
    void'(push_item(0, memory_word(0, 2'b01, line_at(1, 10, 301)), 1'b0, RES_GRANT));
    drain();

    // outcome table and counters
    enable(16'h000f);
    for (int index = 0; index < 40; index++)
      expect_code(index % 2, 4'(index % 4), META_S, line_at(index % 8, 20 + index, 400 + index), RES_GRANT);
    expect_code(0, 1, META_A, line_at(0, 20, 400), RES_ERR_OWNER);
    expect_code(1, 0, META_A, line_at(0, 20, 400), RES_GRANT);
    expect_code(0, 0, META_S, line_at(0, 20, 400), RES_GRANT);
    expect_code(1, 0, META_I, line_at(0, 20, 400), RES_GRANT);
    expect_code(0, 1, META_S, line_at(0, 20, 400), RES_GRANT);
    expect_code(1, 4, META_S, line_at(7, 500, 401), RES_DENIED);
    expect_code(0, 4, META_I, line_at(7, 500, 401), RES_GRANT);
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      logic [REQ_W-1:0] word = memory_word(2, META_S, line_at(3, 3, 402));
      word[REQ_ADDR_LSB + 37 + bit_index] = 1'b1;
      void'(push_item(bit_index % 2, word, 1'b0, RES_ERR_ADDR));
    end
    drain();
    check_registers();
    config_write(1, REG_BIST, 1, RES_CFG_ERR);
    enable(16'h0000);
    config_write(0, REG_BIST, 1, RES_CFG_ERR);
    expect_register(REG_BIST, 0);

    // reads beside traffic
    build_pool(8, 1, 4, 600);
    enable(16'h00ff);
    settle();
    pool_traffic(400, 16'h00ff, 1'b0);
    for (int index = 0; index < 30; index++) begin
      void'(push_item(index % 2, config_word(CFG_READ, REG_QUOTA + 8'(index % 16), 0), 1'b0, RES_CFG_DATA));
      void'(push_item(index % 2, config_word(CFG_READ, REG_STATUS, 0), 1'b0, RES_CFG_DATA, EXPECT_DATA, 1, 3));
    end
    drain();
    check_registers();

    // a quota write right behind lookups that the set interlock keeps in the slice
    enable(16'h0200);
    for (int stream = 0; stream < 2; stream++) begin
      logic [LINE_W-1:0] owned = line_at(3, 120 + stream, 700);
      expect_code(stream, 9, META_S, owned, RES_GRANT);
      for (int index = 0; index < 3; index++)
        void'(push_item(stream, memory_word(9, META_S, owned), 1'b0, RES_GRANT));
      void'(push_item(stream, memory_word(9, META_S, line_at(3, 120 + stream, 701)), 1'b0, RES_GRANT));
      void'(push_item(stream, config_word(CFG_WRITE, REG_QUOTA + 8'd9, 1), 1'b0, RES_CFG_ACK));
      void'(push_item(stream, memory_word(9, META_S, line_at(3, 120 + stream, 702)), 1'b0, RES_GRANT));
      settle();
      set_quota(9, QUOTA_RESET);
    end
    drain();
    check_registers();
  endtask

  task automatic test_stray();
    logic [LINE_W-1:0] lines[8];
    logic [3:0] owners[8] = '{3, 3, 3, 3, 3, 3, 3, 3};
    logic [BISNP_W-1:0] snoop;
    enable(16'h0008);

    // strays with nothing outstanding
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      send_stray({3'b000, 3'(slice), 6'(TRACKER_DEPTH + slice % (64 - TRACKER_DEPTH))}, 3);
      send_stray({3'b000, 3'(slice), 6'd63}, 3);
      send_stray({3'b000, 3'(slice), 6'(slice)}, 3);
      send_stray({3'(slice % 7 + 1), 3'(slice), 6'd0}, 3);
      tick(2);
    end
    drain();

    // wrong LD and nonzero upper BITag against a live entry, then the real answer
    fill_set(4, 222, owners, 9500, lines);
    settle();
    host_hold = 1'b1;
    expect_code(0, 3, META_S, line_at(4, 222, 9600), RES_GRANT);
    settle();
    tick(40);
    if (held_snoops.size() != 1) fatal_stop($sformatf("%0d BISnps, expected one", held_snoops.size()));
    snoop = held_snoops[0];
    void'(push(0, memory_word(3, META_S, snoop[BISNP_ADDR_LSB +: LINE_W])));
    void'(push(1, memory_word(3, META_A, snoop[BISNP_ADDR_LSB +: LINE_W])));
    tick(20);
    send_stray(snoop[11:0], snoop[15:12] ^ 4'h5);
    tick(3);
    send_stray(snoop[11:0] | 12'h200, snoop[15:12]);
    tick(3);
    send_stray(snoop[11:0] | 12'h800, snoop[15:12]);
    tick(60);
    if (!model.outstanding[snoop[8:6]][snoop[5:0]]) model.fail("a stray BIRsp released an entry");
    release_snoops();
    tick(20);
    send_stray(snoop[11:0], snoop[15:12]);
    host_hold = 1'b0;
    drain();
    check_registers();

    // BIRsps next to requests, every cycle
    build_pool(8, 1, 6, 9700);
    pool_traffic(300, 16'h0008, 1'b0);
    for (int index = 0; index < 100; index++) begin
      send_stray({3'b000, 3'(index % 8), 6'(TRACKER_DEPTH + index % (64 - TRACKER_DEPTH))}, 4'(index));
      tick();
    end
    drain();
    check_registers();

    // BISnps queued behind a stalled port, from each slice alone and then from two slices
    note("BISnps waiting at the port");
    for (int way = 0; way < WAYS; way++) begin
      for (int slice = 0; slice < SLICE_COUNT; slice++)
        void'(push(way % 2, memory_word(3, META_S, line_at(slice, 250, 9800 + way))));
      void'(push(way % 2, memory_word(3, META_S, line_at(7, 251, 9800 + way))));
    end
    drain();
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      bisnp_ready_percent = 0;
      for (int index = 0; index < 6; index++)
        void'(push(index % 2, memory_word(3, META_S, line_at(slice, 250, 9810 + index))));
      settle();
      tick(40);
      bisnp_ready_percent = 100;
      wait_snoops(snoops_total + 6, 200, $sformatf("BISnps of slice %0d alone", slice));
    end
    bisnp_ready_percent = 0;
    for (int index = 0; index < 6; index++) begin
      void'(push(0, memory_word(3, META_S, line_at(2, 250, 9820 + index))));
      void'(push(1, memory_word(3, META_S, line_at(7, 251, 9820 + index))));
    end
    settle();
    tick(40);
    bisnp_ready_percent = 100;
    wait_snoops(snoops_total + 12, 200, "BISnps of slices 2 and 7");
    drain();

    // evictions in every slice against a port that is mostly not ready
    build_pool(8, 1, 12, 9900);
    bisnp_ready_percent = 25;
    pool_traffic(600, 16'h0008, 1'b0);
    drain();
    bisnp_ready_percent = 100;
    check_registers();
  endtask

  task automatic test_power();
    logic [LINE_W-1:0] lines[8];
    logic [3:0] owners[8] = '{0, 1, 2, 3, 0, 1, 2, 3};

    // drain under two-a-cycle traffic, then traffic with the slices off
    note("power-off under traffic");
    enable(16'h000f);
    build_pool(8, 4, 7, 100);
    pool_traffic(1200, 16'h000f, 1'b0);
    drain();
    pool_traffic(3000, 16'h000f, 1'b0);
    tick(200);
    pm_request = 1'b0;
    tick(300);
    config_write(0, REG_LD_ENABLE, 16'h000f, RES_CFG_ERR);
    config_write(1, REG_BIST, 1, RES_CFG_ERR);
    wait_phase(PHASE_OFF);
    note("slices off");
    pool_traffic(400, 16'h000f, 1'b0);
    config_write(0, REG_LD_ENABLE, 16'h000f, RES_CFG_ERR);
    config_write(1, REG_BIST, 1, RES_CFG_ERR);
    expect_register(REG_STATUS, 0, 32'h1);
    send_stray(12'h041, 0);
    drain();
    check_registers();

    // power-up under traffic, then the cleared filter
    note("power-on under traffic");
    pool_traffic(600, 16'h000f, 1'b0);
    tick(100);
    pm_request = 1'b1;
    wait_phase(PHASE_ON);
    drain();
    expect_register(REG_LD_ENABLE, 16'h000f);
    pool_traffic(800, 16'h000f, 1'b0);
    drain();
    check_registers();

    // sweep and lookups to one set
    note("sweep and lookups to one set");
    fill_set(6, 333, owners, 1300, lines);
    settle();
    drain();
    pm_request = 1'b0;
    for (int round = 0; round < 6; round++) begin
      for (int way = 0; way < 8; way++) begin
        void'(push(way % 2, memory_word(owners[way], round % 3 == 2 ? META_I : META_S, lines[way])));
        void'(push(way % 2, memory_word(owners[way], META_S, line_at(6, 333, 1400 + 8 * round + way))));
      end
      tick(25);
    end
    wait_phase(PHASE_OFF);
    drain();

    // an untracked answer waits across power-on, then the same line again
    note("untracked answer waiting across power-on");
    ack_bound_check = 1'b0;
    res_ready_hold[0] = 1'b1;
    tick();
    void'(push(0, memory_word(0, META_S, lines[3])));
    tick(20);
    pm_request = 1'b1;
    tick(800);
    void'(push(0, memory_word(0, META_S, lines[3])));
    tick(200);
    res_ready_hold[0] = 1'b0;
    wait_phase(PHASE_ON);
    drain();

    // request toggled in the middle of the drain
    note("request toggled during the drain");
    pool_traffic(400, 16'h000f, 1'b0);
    drain();
    begin
      int falls = ack_falls;
      int rises = ack_rises;
      pm_request = 1'b0;
      tick(150);
      pm_request = 1'b1;
      config_write(0, REG_BIST, 1, RES_CFG_ERR);
      config_write(1, REG_LD_ENABLE, 16'h000f, RES_CFG_ERR);
      wait_ack(1'b0, falls + 1);
      wait_ack(1'b1, rises + 1);
      wait_phase(PHASE_ON);
    end
    drain();

    // request toggled in the middle of the clear
    note("request toggled during the clear");
    pm_request = 1'b0;
    wait_phase(PHASE_OFF);
    begin
      int falls = ack_falls;
      pm_request = 1'b1;
      tick(120);
      pm_request = 1'b0;
      config_write(0, REG_LD_ENABLE, 16'h000f, RES_CFG_ERR);
      wait_ack(1'b0, falls + 1);
      wait_phase(PHASE_OFF);
    end
    tick(200);
    expect_register(REG_STATUS, 0, 32'h1);
    pm_request = 1'b1;
    wait_phase(PHASE_ON);
    ack_bound_check = 1'b1;
    drain();
    check_registers();

    // occupancy read while the sweep waits on the host, with lines of every LD in every slice
    note("occupancy during the power-off sweep");
    enable(16'hffff);
    build_pool(8, 2, 8, 2000);
    for (int stream = 0; stream < 2; stream++)
      foreach (pool[stream][index])
        void'(push_item(stream, memory_word(4'(2 * (index % 8) + stream), META_S, pool[stream][index]), 1'b0,
                        RES_GRANT));
    drain();
    check_registers();

    // the held answers outlast the host delay that the power-off bound is given
    ack_bound_check = 1'b0;
    host_hold = 1'b1;
    pm_request = 1'b0;
    wait_snoops(snoops_total + pool[0].size() + pool[1].size(), 20000, "power-off sweep");
    expect_register(REG_STATUS, 32'h2, 32'h2);
    check_registers();
    release_snoops();
    host_hold = 1'b0;
    wait_phase(PHASE_OFF);
    drain();
    pm_request = 1'b1;
    wait_phase(PHASE_ON);
    ack_bound_check = 1'b1;
    drain();

    // power-off bound with a fast host and one line in every other set of a
    // slice, where the sweeper's walk over the sets sets the time
    note("power-off with one line in every other set of slice 3");
    enable(16'h0001);
    for (int set = 0; set < SETS; set += 2)
      void'(push_item(set % 4 / 2, memory_word(0, META_S, line_at(3, set, 3000)), 1'b0, RES_GRANT));
    drain();
    host_delay = 40;
    begin
      longint start = cycle;
      longint bound = power_off_bound();
      longint walk_bound = sweep_walk_bound();
      realtime limit = walk_bound * core_period + 40.0;
      pm_request = 1'b0;
      wait_phase(PHASE_OFF);
      note($sformatf("power-off took %0d cycles, bound %0d, walk bound %0d", cycle - start, bound, walk_bound));
      if (ack_edge_time - request_edge_time > limit)
        model.fail($sformatf("power-off acknowledgement after %0.1f ns, the sweeper's walk allows %0.1f ns",
                             ack_edge_time - request_edge_time, limit));
    end
    drain();
    host_delay = 400;
    pm_request = 1'b1;
    wait_phase(PHASE_ON);
    drain();
  endtask

  task automatic test_reset_core();
    int sets_per_slice = 8;
    int sent[2];
    int ticket;
    logic [31:0] value;
    enable(16'h0001);
    drain();
    sent = '{0, 0};
    repeat (1500) begin
      for (int stream = 0; stream < 2; stream++) begin
        while (stream_queue[stream].size() < 2) begin
          int number = sent[stream]++;
          int slice = (number + 4 * stream) % SLICE_COUNT;
          int set = 11 + 29 * ((number / SLICE_COUNT) % (sets_per_slice / 2) + stream * sets_per_slice / 2);
          int tag = 3000 + 2 * (number / (SLICE_COUNT * sets_per_slice)) + stream;
          void'(push(stream, memory_word(0, META_S, line_at(slice, set, tag))));
        end
      end
      tick();
    end

    // reset alone in mid-storm, the host keeps answering, a request waits at the port
    note("clk_core reset in mid-storm");
    core_reset(6);
    foreach (stream_queue[stream]) stream_queue[stream].delete();
    if (!m2s_req0_valid && !m2s_req1_valid) model.fail("bench lost its waiting request");
    tick(300);
    ticket = push_item(0, memory_word(0, META_S, line_at(0, 0, 1)), 1'b0, -1);
    wait_ticket(ticket);
    wait_phase(PHASE_ON);
    drain();
    check_registers();
    for (int ld = 0; ld < LD_COUNT; ld++) expect_register(REG_QUOTA + 8'(ld), QUOTA_RESET);
    read_register(REG_STRAY_COUNT, value);
    $display("stray BIRsps after the reset: %0d", value);
    if (value == 0) model.fail("no late BIRsp was counted as stray");

    // the filter works again, and a second reset with requests at the port
    note("second clk_core reset");
    enable(16'h000f);
    build_pool(8, 2, 6, 4000);
    pool_traffic(600, 16'h000f, 1'b0);
    tick(150);
    core_reset(3);
    foreach (stream_queue[stream]) stream_queue[stream].delete();
    drain();
    wait_phase(PHASE_ON);
    enable(16'h000f);
    pool_traffic(600, 16'h000f, 1'b0);
    drain();
    check_registers();

    // a clk_core reset in the power-off sweep: the filter is cleared, and power-on completes
    note("clk_core reset in the power-off sweep");
    pool_traffic(300, 16'h000f, 1'b0);
    pm_request = 1'b0;
    tick(200);
    core_reset(3);
    foreach (stream_queue[stream]) stream_queue[stream].delete();
    drain();
    power_on();
    enable(16'h000f);
    pool_traffic(300, 16'h000f, 1'b0);
    drain();
    check_registers();
  endtask

  task automatic test_reset_pm();
    logic [LINE_W-1:0] lines[8];
    logic [3:0] owners[8] = '{0, 1, 2, 3, 0, 1, 2, 3};
    int snoops;

    // clk_pm reset alone with the slices on
    note("clk_pm reset with the slices on");
    enable(16'h000f);
    build_pool(8, 2, 6, 200);
    pool_traffic(600, 16'h000f, 1'b0);
    drain();
    snoops = snoops_total;
    pool_traffic(1500, 16'h000f, 1'b0);
    tick(100);
    ack_expected = 1'b1;
    ack_stable_check = 1'b1;
    pm_reset(3);
    tick(1);
    void'(push(0, memory_word(0, META_S, pool[0][0])));
    tick(100);
    ack_stable_check = 1'b0;
    drain();
    if (snoops_total != snoops) model.fail("BISnps sent after a clk_pm reset with the slices on");
    expect_register(REG_STATUS, 1, 1);
    check_registers();

    // clk_pm reset alone with the slices off
    note("clk_pm reset with the slices off");
    pm_request = 1'b0;
    wait_phase(PHASE_OFF);
    drain();
    pool_traffic(400, 16'h000f, 1'b0);
    ack_expected = 1'b0;
    ack_stable_check = 1'b1;
    pm_reset(4);
    tick(1);
    void'(push(1, memory_word(1, META_S, pool[1][0])));
    tick(600);
    ack_stable_check = 1'b0;
    drain();
    expect_register(REG_STATUS, 0, 1);
    pm_request = 1'b1;
    wait_phase(PHASE_ON);
    drain();

    // clk_pm reset during a drain
    note("clk_pm reset during a drain");
    fill_set(7, 444, owners, 1500, lines);
    pool_traffic(600, 16'h000f, 1'b0);
    drain();
    pm_request = 1'b0;
    tick(200);
    pm_reset(3);
    pool_traffic(300, 16'h000f, 1'b0);
    wait_phase(PHASE_OFF);
    drain();
    pm_request = 1'b1;
    wait_phase(PHASE_ON);
    drain();
    check_registers();
  endtask

  realtime march_from_ns;
  bit march_window_printed = 1'b0;

  task automatic run_bist(logic [63:0] failing);
    logic [31:0] value;
    longint start;
    int ticket;
    fakeram_256x64_faults::stuck_srams = failing;
    ticket = push_item(0, config_word(CFG_WRITE, REG_BIST, 1), 1'b1, RES_CFG_ACK);
    wait_ticket(ticket);
    model.bist_window = 1'b1;
    march_from_ns = $realtime;
    build_pool(8, 1, 4, 1700);
    pool_traffic(200, 16'h0003, 1'b0);
    start = cycle;
    do begin
      tick(50);
      read_register(REG_BIST, value);
      if (cycle - start > 60000) fatal_stop("BIST never finished");
    end while (value[1] !== 1'b1);
    fakeram_256x64_faults::stuck_srams = '0;

    // the window of the first march and its clear, for the power of every SRAM busy
    if (!march_window_printed) begin
      $display("FIGURE march_from_ns %0d", longint'(march_from_ns));
      $display("FIGURE march_to_ns %0d", longint'($realtime));
      march_window_printed = 1'b1;
    end
    drain();
    model.bist_window = 1'b0;
    $display("BIST register %h", value);
    if (value[3]) model.fail("BIST refused");
    if (value[2] !== (failing == 0)) model.fail($sformatf("BIST passed bit %b", value[2]));
    expect_register(REG_BIST_FAIL_LO, failing[31:0]);
    expect_register(REG_BIST_FAIL_HI, failing[63:32]);
    model.loosen_all();
    model.clear_filter();
  endtask

  task automatic test_bist();
    logic [63:0] failing;
    int stuck;
    logic [31:0] value;
    logic [LINE_W-1:0] line;
    int ticket;
    logic [3:0] code;
    longint start;
    failing = '0;
    if ($value$plusargs("stuck_sram=%d", stuck)) failing[stuck] = 1'b1;

    // march on a clean or faulty filter
    note("BIST");
    run_bist(failing);
    enable(16'h0003);
    build_pool(8, 2, 6, 1800);
    pool_traffic(400, 16'h0003, 1'b0);
    drain();
    check_registers();

    // refused while an LD is enabled or a line is held
    note("BIST refused");
    config_write(0, REG_BIST, 1, RES_CFG_ERR);
    enable(16'h0000);
    config_write(1, REG_BIST, 1, RES_CFG_ERR);
    settle();
    for (int ld = 0; ld < 2; ld++) begin
      enable(16'h0001 << ld);
      for (int index = 0; index < pool[0].size(); index++)
        void'(push(0, memory_word(4'(ld), META_I, pool[0][index])));
      for (int index = 0; index < pool[1].size(); index++)
        void'(push(1, memory_word(4'(ld), META_I, pool[1][index])));
      drain();
    end
    enable(16'h0000);
    check_registers();
    settle();

    // a BIST packet right behind a cached read and an LD-disable write
    note("BIST behind a cached read and an LD-disable write");
    line = line_at(2, 260, 1900);
    enable(16'h0001);
    settle();
    void'(push(0, memory_word(0, META_S, line)));
    void'(push(0, config_word(CFG_WRITE, REG_LD_ENABLE, 0)));
    ticket = push(0, config_word(CFG_WRITE, REG_BIST, 1));
    wait_ticket(ticket);
    code = ticket_word[ticket][RES_CODE_LSB +: 4];
    if (code == RES_CFG_ACK) model.bist_window = 1'b1;
    drain();
    start = cycle;
    do begin
      tick(50);
      read_register(REG_BIST, value);
      if (cycle - start > 60000) fatal_stop("BIST never finished");
    end while (code == RES_CFG_ACK && value[1] !== 1'b1);
    drain();
    model.bist_window = 1'b0;
    $display("BIST write code %0d, register %h, occupancy %0d", code, value, model.occupancy(0));
    if (code == RES_CFG_ACK && !value[3] && model.occupancy(0) != 0)
      model.fail($sformatf("BIST ran while LD 0 held a line (register %h)", value));
    if (code == RES_CFG_ACK && !value[3]) begin
      model.loosen_all();
      model.clear_filter();
    end
    model_register_check(REG_OCCUPANCY);
    if (model.occupancy(0) != 0) expect_code(1, 0, META_S, line, RES_GRANT);
    expect_code(0, 0, META_I, line, RES_GRANT);
    drain();
    check_registers();
    settle();

    // Two more marches with stuck cells, first in one SRAM of every slice
    // (a different SRAM in each), then in the other 56, so that every SRAM's
    // fail bit is seen both set and clear. Traffic follows on clean SRAMs.
    note("BIST with a stuck cell in one SRAM of every slice");
    failing = '0;
    for (int slice = 0; slice < SLICE_COUNT; slice++) failing[8 * slice + (3 * slice + 1) % 8] = 1'b1;
    run_bist(failing);
    note("BIST with stuck cells in the other SRAMs");
    run_bist(~failing);
    enable(16'h0003);
    pool_traffic(300, 16'h0003, 1'b0);
    drain();
    check_registers();
  endtask

  // the host's next held BISnp for a line, answered after the given delay
  function automatic bit answer_line(logic [LINE_W-1:0] line, int delay);
    foreach (held_snoops[index]) begin
      if (held_snoops[index][BISNP_ADDR_LSB +: LINE_W] == line) begin
        schedule_answer(held_snoops[index], cycle + delay);
        held_snoops.delete(index);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Replays that find their line evicted again. The slots fill from 0 in
  // arrival order, so each case first parks requests to line P behind its own
  // held BISnp, then A1 and B1, more requests to P, and A2. LD 0 at a quota of
  // 1 owns only C, so A1 replaces C, B1 replaces A and A2 is held again on A's
  // new BISnp. B's BIRsp comes one to four cycles after A's, while A1 is still
  // on its way to the hold decision, so B1 is ready first and replays ahead of A2.
  task automatic test_held_again();
    int first_slots[3] = '{6, 7, 7};
    int last_slots[3] = '{8, 9, 10};
    int b_delays[3] = '{1, 1, 4};
    logic [3:0] owners[8];
    logic [LINE_W-1:0] parking[8];
    logic [LINE_W-1:0] lines[8];
    enable(16'h003f);
    set_quota(0, 1);
    settle();
    for (int index = 0; index < 3; index++) begin
      int slot;
      int slice;
      int parked_tickets[$];
      int first_tickets[$];
      int last_ticket;
      slot = last_slots[index];
      slice = slot - 4;
      parked_tickets.delete();
      first_tickets.delete();
      note($sformatf("replay held again in slot %0d of slice %0d, A1 in slot %0d, B answered after A by %0d",
                     slot, slice, first_slots[index], b_delays[index]));

      // P and A and B evicted, their BISnps held by the host
      owners = '{1, 1, 1, 1, 1, 1, 1, 1};
      fill_set(slice, 60, owners, 30000 + 100 * slot, parking);
      owners = '{1, 1, 0, 1, 1, 1, 1, 1};
      fill_set(slice, 150, owners, 30020 + 100 * slot, lines);
      settle();
      host_hold = 1'b1;
      expect_code(0, 2, META_S, line_at(slice, 60, 30050 + 100 * slot), RES_GRANT);
      expect_code(0, 4, META_S, line_at(slice, 150, 30060 + 100 * slot), RES_GRANT);
      expect_code(0, 4, META_S, line_at(slice, 150, 30061 + 100 * slot), RES_GRANT);
      settle();
      wait_snoops(snoops_total + 3 - held_snoops.size(), 200, "BISnps of P, A and B");

      // P requests in slots 0 and up, A1, B1, P again up to A2's slot, then A2
      for (int parked = 0; parked < first_slots[index]; parked++)
        parked_tickets.push_back(push_item(0, memory_word(1, META_S, parking[0]), 1'b0, RES_GRANT));
      first_tickets.push_back(push_item(0, memory_word(0, META_S, lines[0]), 1'b0, RES_GRANT));
      first_tickets.push_back(push_item(0, memory_word(0, META_S, lines[1]), 1'b0, RES_GRANT));
      for (int parked = first_slots[index] + 2; parked < slot; parked++)
        parked_tickets.push_back(push_item(0, memory_word(1, META_S, parking[0]), 1'b0, RES_GRANT));
      last_ticket = push_item(0, memory_word(0, META_A, lines[0]), 1'b0, RES_GRANT);
      tick(60);
      if (ticket_done.exists(last_ticket) || ticket_done.exists(parked_tickets[0]))
        model.fail("a request to a line with a BISnp outstanding was not held");

      // A and B answered: A1 and B1 complete, A2 finds A evicted again, while
      // requests to other sets of the slice keep its pipeline full
      for (int other = 0; other < 160; other++)
        void'(push_item(1, memory_word(3, META_I, line_at(slice, 301 + 2 * (other % 40), 31000 + other)), 1'b0,
                        RES_GRANT));
      if (!answer_line(lines[0], 1) || !answer_line(lines[1], 1 + b_delays[index])) fatal_stop("no BISnp for A or B");
      wait_tickets(first_tickets, 300, "replays of A1 and B1");
      tick(60);
      if (ticket_done.exists(last_ticket)) model.fail("A2 completed while A had a new BISnp outstanding");
      if (!answer_line(parking[0], 1)) fatal_stop("no BISnp for P");

      // P answered while A's new BISnp is still held, so the requests to P
      // must not wait on it
      wait_tickets(parked_tickets, 400, "requests to P while another line's BISnp is held");
      if (ticket_done.exists(last_ticket)) model.fail("A2 completed while A had a new BISnp outstanding");

      // A answered again, so A2 takes its place and completes
      host_hold = 1'b0;
      release_snoops();
      first_tickets.delete();
      first_tickets.push_back(last_ticket);
      wait_tickets(first_tickets, 1000, "A2 after the second BIRsp for A");
      drain();
    end
    set_quota(0, 4096);
    check_registers();
  endtask

  // Victim choice: an LD just below its quota takes an invalid way, and in one
  // set a hit sets its way's recently-used bit, a victim is the first way
  // without it, and when every way would have it the others lose it.
  task automatic test_victim();
    logic [3:0] owners[8] = '{2, 2, 2, 2, 2, 2, 2, 2};
    logic [LINE_W-1:0] lines[8];

    // An LD at its quota of 2 gives up one line and at once asks for a new
    // line in a set with an invalid way. Being below its quota again, it must
    // take the invalid way, so no BISnp is sent. Zero to three other lookups
    // come between the two, in every slice at once and for every LD.
    note("allocation right after a drop below the quota");
    enable(16'hffff);
    for (int ld = 0; ld < LD_COUNT; ld++) set_quota(ld, 2);
    settle();
    for (int round = 0; round < 4 * LD_COUNT; round++) begin
      int between;
      int tag;
      int snoops;
      logic [3:0] owner[SLICE_COUNT];
      logic [LINE_W-1:0] dropped[SLICE_COUNT];
      logic [LINE_W-1:0] kept[SLICE_COUNT];
      logic [LINE_W-1:0] added[SLICE_COUNT];
      between = round % 4;
      tag = 42000 + 10 * round;
      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
        owner[slice] = 4'(round / 4 + slice);
        dropped[slice] = line_at(slice, 230, tag);
        kept[slice] = line_at(slice, 231, tag);
        added[slice] = line_at(slice, 231, tag + 1);
        void'(push_item(0, memory_word(owner[slice], META_S, dropped[slice]), 1'b0, RES_GRANT));
        void'(push_item(1, memory_word(owner[slice], META_S, kept[slice]), 1'b0, RES_GRANT));
      end
      settle();
      snoops = snoops_total;
      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
        void'(push_item(0, memory_word(owner[slice], META_I, dropped[slice]), 1'b0, RES_GRANT));
        for (int other = 0; other < between; other++)
          void'(push_item(0, memory_word(~owner[slice], META_I, line_at(slice, 232 + other, tag)), 1'b0, RES_GRANT));
        void'(push_item(0, memory_word(owner[slice], META_S, added[slice]), 1'b0, RES_GRANT));
      end
      settle();
      tick(20);
      if (snoops_total != snoops)
        model.fail($sformatf("%0d BISnps from allocations below the quota, %0d lookups between",
                             snoops_total - snoops, between));
      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
        void'(push_item(slice % 2, memory_word(owner[slice], META_I, kept[slice]), 1'b0, RES_GRANT));
        void'(push_item(slice % 2, memory_word(owner[slice], META_I, added[slice]), 1'b0, RES_GRANT));
      end
      settle();
    end
    for (int ld = 0; ld < LD_COUNT; ld++) set_quota(ld, 4096);
    check_registers();

    // recently-used rule
    enable(16'h0004);
    settle();
    for (int slice = 0; slice < SLICE_COUNT; slice += 7) begin
      logic [LINE_W-1:0] victims[$];
      logic [LINE_W-1:0] ways[8];
      int tag;
      tag = 40000 + 100 * slice;
      victims.delete();
      note($sformatf("recently-used rule in slice %0d", slice));
      fill_set(slice, 201 + slice, owners, tag, lines);
      ways = lines;
      settle();
      host_hold = 1'b1;

      // after the fill only way 7 is recent, and a hit on way 6 keeps it so
      expect_code(0, 2, META_S, lines[6], RES_GRANT);
      expect_code(1, 2, META_S, lines[1], RES_GRANT);
      expect_code(0, 2, META_A, lines[0], RES_GRANT);
      for (int miss = 0; miss < 6; miss++) begin
        logic [LINE_W-1:0] line;
        int expected;
        line = line_at(slice, 201 + slice, tag + 50 + miss);
        if (miss == 2) expect_code(1, 2, META_S, ways[4], RES_GRANT);
        if (miss == 4) expect_code(0, 2, META_S, ways[7], RES_GRANT);
        expect_code(miss % 2, 2, META_S, line, RES_GRANT);
        settle();
        wait_snoops(snoops_total + victims.size() + 1 - held_snoops.size(), 200, "BISnp of a victim");
        victims.push_back(held_snoops[$][BISNP_ADDR_LSB +: LINE_W]);

        // victims by way: 2, 3, then 5 after the hit on 4, which makes every
        // way recent and leaves only 5, then 0, and 1 and 2 after the hit on 7
        case (miss)
          0: expected = 2;
          1: expected = 3;
          2: expected = 5;
          3: expected = 0;
          4: expected = 1;
          default: expected = 2;
        endcase
        if (victims[$] != ways[expected])
          model.fail($sformatf("victim %h in set %0d of slice %0d, expected way %0d (%h)", victims[$],
                               201 + slice, slice, expected, ways[expected]));
        for (int way = 0; way < WAYS; way++) if (ways[way] == victims[$]) ways[way] = line;
      end
      host_hold = 1'b0;
      release_snoops();
      drain();
    end
    check_registers();
  endtask

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    drain();
    model.check_idle();
    $display("FIGURE cycles %0d", cycle);
    if (model.errors != 0) begin
      $display("%0d errors", model.errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // one process for each test keeps the generated code of each small
  event started;
  string tests[12] = '{"latency", "storm", "hash", "replay", "config", "stray", "power", "reset_core",
                       "reset_pm", "bist", "held_again", "victim"};

  initial begin
    if ($test$plusargs("debug")) model.debug = 1'b1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if (!(test_name inside {tests})) fatal_stop($sformatf("unknown test %s", test_name));
    start();
    ->started;
  end

  initial begin @(started); if (test_name == "latency") begin test_latency(); finish_run(); end end
  initial begin @(started); if (test_name == "storm") begin test_storm(); finish_run(); end end
  initial begin @(started); if (test_name == "hash") begin test_hash(); finish_run(); end end
  initial begin @(started); if (test_name == "replay") begin test_replay(); finish_run(); end end
  initial begin @(started); if (test_name == "config") begin test_config(); finish_run(); end end
  initial begin @(started); if (test_name == "stray") begin test_stray(); finish_run(); end end
  initial begin @(started); if (test_name == "power") begin test_power(); finish_run(); end end
  initial begin @(started); if (test_name == "reset_core") begin test_reset_core(); finish_run(); end end
  initial begin @(started); if (test_name == "reset_pm") begin test_reset_pm(); finish_run(); end end
  initial begin @(started); if (test_name == "bist") begin test_bist(); finish_run(); end end
  initial begin @(started); if (test_name == "held_again") begin test_held_again(); finish_run(); end end
  initial begin @(started); if (test_name == "victim") begin test_victim(); finish_run(); end end

endmodule
