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

  initial begin
    if (!$value$plusargs("host_delay=%d", host_delay)) host_delay = 400;
    if (!$value$plusargs("ways=%d", ways_filled)) ways_filled = WAYS;
    if (!$value$plusargs("slices=%d", slices_filled)) slices_filled = SLICE_COUNT;
    if (!$value$plusargs("bound=%d", bound_given)) bound_given = 0;
  end

  // counters
  longint cycle = 0;
  int grants = 0;
  int other_codes = 0;
  int snoops = 0;
  int birsps = 0;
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
        else if (code == RES_CFG_DATA) begin
          read_data = res_data[stream][RES_DATA_LSB +: 32];
          read_done = 1'b1;
        end else if (code != RES_CFG_ACK) other_codes++;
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

  // bounds in clk_core cycles; a clk_pm cycle counts as its whole length in clk_core cycles
  function automatic longint pm_in_core(int pm_cycles);
    return longint'($ceil(pm_cycles * PM_PERIOD / CORE_PERIOD));
  endfunction

  // the earlier bound, which counts only the tracker rounds
  function automatic longint earlier_bound(int largest);
    return ((largest + TRACKER_DEPTH - 1) / TRACKER_DEPTH) * (host_delay + 10) + 2048 + pm_in_core(4);
  endfunction

  // The slower of the shared BISnp port and the fullest slice's tracker sets
  // the rate. The sweeper's own set cycles are added in full, because they
  // overlap those waits only in part. The tracker term carries one round of
  // every slice's entries queued at the port, the port term the last round
  // trip, and the constant covers the sequencer's steps and the in-flight drain.
  function automatic longint corrected_bound(int largest, int total, int occupied_sets);
    longint tracker_term;
    longint port_term;
    longint sweep_term;
    tracker_term = ((largest + TRACKER_DEPTH - 1) / TRACKER_DEPTH) * (host_delay + 10) + SLICE_COUNT * TRACKER_DEPTH;
    port_term = total + host_delay + 10;
    // A set visit is 3 cycles, one lost to a lookup and 5 on the set
    // interlock. An occupied set adds its write-back and one more lost cycle,
    // and each valid way takes one tracker cycle.
    sweep_term = 9 * SETS + 2 * occupied_sets + largest;
    if (bound_given > 0) return bound_given;
    return (tracker_term > port_term ? tracker_term : port_term) + sweep_term + 128 + pm_in_core(4);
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
    @(posedge clk_pm);
    pm_slice_on_req <= 1'b0;
    #0.001;
    request_cycle = cycle;
    request_time = $realtime;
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

    measured = ack_cycle - request_cycle;
    $display("power_bound: V %0d, total %0d, occupied sets %0d a slice, H %0d", largest, lines, occupied_sets, host_delay);
    $display("power_bound: BISnps in the sweep %0d, BIRsps %0d", snoops - snoops_before, birsps);
    $display("power_bound: measured %0d clk_core cycles (%0.1f ns)", measured, $realtime - request_time);
    $display("power_bound: earlier bound %0d cycles, %s", earlier_bound(largest),
             measured > earlier_bound(largest) ? "exceeded" : "met");
    $display("power_bound: %s bound %0d cycles, %s", bound_given > 0 ? "given" : "corrected",
             corrected_bound(largest, lines, occupied_sets),
             measured > corrected_bound(largest, lines, occupied_sets) ? "exceeded" : "met");

    if (snoops - snoops_before != lines) $error("%0d BISnps in the sweep for %0d lines", snoops - snoops_before, lines);
    if (measured > corrected_bound(largest, lines, occupied_sets))
      $error("power-off took %0d cycles, over the bound of %0d", measured, corrected_bound(largest, lines, occupied_sets));
    $finish;
  end

endmodule
