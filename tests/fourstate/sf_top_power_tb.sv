`timescale 1ns / 1ps

// Every slice carries a rail model, bound in from a separate file: its task
// lose() makes the slice's registers and SRAM contents unknown.
bind sf_slice sf_slice_rail u_rail ();

// slice outputs unknown while the rail is off
`define RAIL_OFF(slice) \
  force slice.scan_out = 'x; \
  force slice.req_ready = 'x; \
  force slice.res_valid = 'x; \
  force slice.res_data = 'x; \
  force slice.bisnp_valid = 'x; \
  force slice.bisnp_data = 'x; \
  force slice.birsp_drop = 'x; \
  force slice.sweep_done = 'x; \
  force slice.clear_done = 'x; \
  force slice.bist_done = 'x; \
  force slice.bist_fail = 'x; \
  force slice.idle = 'x; \
  force slice.occupancy_count = 'x; \
  force slice.occupancy_nonzero = 'x; \
  slice.u_rail.lose();

// slice state seen unknown once the rail is back
`define RAIL_LOST(slice) \
  lost += int'($isunknown(slice.res_valid) && $isunknown(slice.bisnp_valid) && $isunknown(slice.sweep_done) \
               && $isunknown(slice.clear_done) && $isunknown(slice.idle));

// the rail comes up with the state unknown
`define RAIL_ON(slice) \
  release slice.scan_out; \
  release slice.req_ready; \
  release slice.res_valid; \
  release slice.res_data; \
  release slice.bisnp_valid; \
  release slice.bisnp_data; \
  release slice.birsp_drop; \
  release slice.sweep_done; \
  release slice.clear_done; \
  release slice.bist_done; \
  release slice.bist_fail; \
  release slice.idle; \
  release slice.occupancy_count; \
  release slice.occupancy_nonzero; \
  slice.u_rail.lose();

module sf_top_power_tb;
  import sf_pkg::*;

  string level;
  initial if (!$value$plusargs("level=%s", level)) level = "rtl";

  // clocks
  logic clk_core = 1'b0;
  logic clk_pm = 1'b0;

  always #0.5555 clk_core = ~clk_core;
  always #5 clk_pm = ~clk_pm;

  // design under test
  logic rst_core_n = 1'b0;
  logic rst_pm_n = 1'b0;
  logic pm_slice_on_req = 1'b1;
  logic [1:0] req_valid = 2'b00;
  logic [1:0][REQ_W-1:0] req_data = '0;
  logic m2s_req0_ready;
  logic m2s_req1_ready;
  logic mc_res0_valid;
  logic [RES_W-1:0] mc_res0_data;
  logic mc_res1_valid;
  logic [RES_W-1:0] mc_res1_data;
  logic s2m_bisnp_valid;
  logic [BISNP_W-1:0] s2m_bisnp_data;
  logic birsp_valid = 1'b0;
  logic [BIRSP_W-1:0] birsp_data = '0;
  logic m2s_birsp_ready;
  logic pm_slice_on_ack;
  logic [35:0] scan_out;

  sf_top dut (
    .clk_core(clk_core),
    .clk_pm(clk_pm),
    .rst_core_n(rst_core_n),
    .rst_pm_n(rst_pm_n),
    .m2s_req0_valid(req_valid[0]),
    .m2s_req0_data(req_data[0]),
    .m2s_req0_ready(m2s_req0_ready),
    .m2s_req1_valid(req_valid[1]),
    .m2s_req1_data(req_data[1]),
    .m2s_req1_ready(m2s_req1_ready),
    .mc_res0_valid(mc_res0_valid),
    .mc_res0_data(mc_res0_data),
    .mc_res0_ready(1'b1),
    .mc_res1_valid(mc_res1_valid),
    .mc_res1_data(mc_res1_data),
    .mc_res1_ready(1'b1),
    .s2m_bisnp_valid(s2m_bisnp_valid),
    .s2m_bisnp_data(s2m_bisnp_data),
    .s2m_bisnp_ready(1'b1),
    .m2s_birsp_valid(birsp_valid),
    .m2s_birsp_data(birsp_data),
    .m2s_birsp_ready(m2s_birsp_ready),
    .pm_slice_on_req(pm_slice_on_req),
    .pm_slice_on_ack(pm_slice_on_ack),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out)
  );

  // requests and the results they allow
  typedef struct {
    logic [REQ_W-1:0] word;
    logic [7:0] codes;
    bit check_data;
    logic [31:0] data;
  } request_t;

  request_t waiting[2][$];
  request_t presented[2];
  request_t open_requests[2][int];
  logic [15:0] next_tag[2] = '{16'd0, 16'd0};
  int sent = 0;
  int results = 0;
  int wrong = 0;

  // host answers to BISnps
  typedef struct {
    longint due;
    logic [BIRSP_W-1:0] word;
  } answer_t;

  answer_t answers[$];
  int host_delay = 30;
  int snoops = 0;

  // unknown outputs
  longint cycle = 0;
  bit checking = 1'b0;
  int unknown = 0;
  int unknown_idle_data = 0;
  int lost = 0;
  int unknown_cycles[string];
  longint unknown_first[string];
  longint unknown_last[string];
  string unknown_value[string];

  function automatic void report_unknown(string output_name, string message);
    unknown++;
    if (!unknown_cycles.exists(output_name)) begin
      unknown_cycles[output_name] = 0;
      unknown_first[output_name] = cycle;
    end
    unknown_cycles[output_name]++;
    unknown_last[output_name] = cycle;
    unknown_value[output_name] = message;
    if (unknown <= 20) $error("cycle %0d: unknown %s: %s", cycle, output_name, message);
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (checking) begin
      if ($isunknown({m2s_req0_ready, m2s_req1_ready})) report_unknown("m2s_req_ready", $sformatf("%b%b", m2s_req1_ready, m2s_req0_ready));
      if ($isunknown({mc_res0_valid, mc_res1_valid})) report_unknown("mc_res_valid", $sformatf("%b%b", mc_res1_valid, mc_res0_valid));
      if ($isunknown(s2m_bisnp_valid)) report_unknown("s2m_bisnp_valid", "x");
      if ($isunknown(m2s_birsp_ready)) report_unknown("m2s_birsp_ready", "x");
      if ($isunknown(pm_slice_on_ack)) report_unknown("pm_slice_on_ack", "x");
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
      if (mc_res0_valid === 1'b1 && $isunknown(mc_res0_data)) report_unknown("mc_res0_data", $sformatf("%h", mc_res0_data));
      if (mc_res1_valid === 1'b1 && $isunknown(mc_res1_data)) report_unknown("mc_res1_data", $sformatf("%h", mc_res1_data));
      if (s2m_bisnp_valid === 1'b1 && $isunknown(s2m_bisnp_data)) report_unknown("s2m_bisnp_data", $sformatf("%h", s2m_bisnp_data));
      if ($isunknown({mc_res0_data, mc_res1_data, s2m_bisnp_data})) unknown_idle_data++;
    end
  end

  // request words
  function automatic logic [REQ_W-1:0] memory_word(logic [3:0] ld, logic [1:0] meta, logic [45:0] address);
    logic [REQ_W-1:0] word = '0;
    word[REQ_OP_LSB +: 4] = 4'h0;
    word[REQ_META_LSB +: 2] = meta;
    word[REQ_LD_LSB +: 4] = ld;
    word[REQ_ADDR_LSB +: REQ_ADDR_W] = address;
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

  function automatic logic [7:0] code_set(int first, int second = -1);
    logic [7:0] codes = '0;
    codes[first] = 1'b1;
    if (second >= 0) codes[second] = 1'b1;
    return codes;
  endfunction

  function automatic void push(int stream, logic [REQ_W-1:0] word, logic [7:0] codes,
                               bit check_data = 1'b0, logic [31:0] data = '0);
    request_t request;
    request.word = word;
    request.codes = codes;
    request.check_data = check_data;
    request.data = data;
    waiting[stream].push_back(request);
  endfunction

  function automatic void lookup(int stream, logic [3:0] ld, logic [1:0] meta, logic [LINE_W-1:0] line,
                                 logic [7:0] codes);
    push(stream, memory_word(ld, meta, {9'd0, line}), codes);
  endfunction

  function automatic void read_register(int stream, logic [7:0] address, logic [31:0] data);
    push(stream, config_word(CFG_READ, address, '0), code_set(RES_CFG_DATA), 1'b1, data);
  endfunction

  function automatic void write_register(int stream, logic [7:0] address, logic [31:0] data, int code);
    push(stream, config_word(CFG_WRITE, address, data), code_set(code));
  endfunction

  // a result is checked against the request with its stream and tag
  function automatic void take_result(int stream, logic [RES_W-1:0] word);
    request_t request;
    int tag = int'(word[RES_TAG_LSB +: 16]);
    logic [3:0] code = word[RES_CODE_LSB +: 4];
    logic [1:0] state = word[RES_STATE_LSB +: 2];
    logic [1:0] asked;
    results++;
    if ($isunknown(word)) return;
    if (!open_requests[stream].exists(tag)) begin
      wrong++;
      $error("cycle %0d: stream %0d result %h for no open request", cycle, stream, word);
      return;
    end
    request = open_requests[stream][tag];
    open_requests[stream].delete(tag);
    asked = request.word[REQ_META_LSB +: 2] == META_S || request.word[REQ_META_LSB +: 2] == META_A
            ? request.word[REQ_META_LSB +: 2] : META_I;
    if (!request.codes[code]
        || state !== (code == RES_GRANT ? asked : 2'b00)
        || (request.word[REQ_OP_LSB +: 4] != OP_CONFIG && word[RES_LD_LSB +: 4] !== request.word[REQ_LD_LSB +: 4])
        || (request.check_data && word[RES_DATA_LSB +: 32] !== request.data)) begin
      wrong++;
      $error("cycle %0d: stream %0d request %h got %h, codes allowed %b, data %h",
             cycle, stream, request.word, word, request.codes, request.data);
    end
  endfunction

  // stream drivers, results, BISnps and the host's BIRsps
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      for (int stream = 0; stream < 2; stream++) begin
        bit taken;
        taken = req_valid[stream] && (stream == 0 ? m2s_req0_ready : m2s_req1_ready) === 1'b1;
        if (taken) begin
          open_requests[stream][int'(presented[stream].word[REQ_TAG_LSB +: 16])] = presented[stream];
          sent++;
        end
        if (!req_valid[stream] || taken) begin
          if (waiting[stream].size() != 0) begin
            presented[stream] = waiting[stream].pop_front();
            presented[stream].word[REQ_TAG_LSB +: 16] = next_tag[stream]++;
            req_valid[stream] <= 1'b1;
            req_data[stream] <= presented[stream].word;
          end else begin
            req_valid[stream] <= 1'b0;
          end
        end
      end

      if (mc_res0_valid === 1'b1) take_result(0, mc_res0_data);
      if (mc_res1_valid === 1'b1) take_result(1, mc_res1_data);

      if (s2m_bisnp_valid === 1'b1) begin
        answer_t answer;
        answer.due = cycle + host_delay;
        answer.word = '0;
        answer.word[BI_TAG_LSB +: 12] = s2m_bisnp_data[BI_TAG_LSB +: 12];
        answer.word[BI_LD_LSB +: 4] = s2m_bisnp_data[BI_LD_LSB +: 4];
        answers.push_back(answer);
        snoops++;
      end

      if (!birsp_valid || m2s_birsp_ready === 1'b1) begin
        if (answers.size() != 0 && answers[0].due <= cycle) begin
          birsp_valid <= 1'b1;
          birsp_data <= answers.pop_front().word;
        end else begin
          birsp_valid <= 1'b0;
        end
      end
    end
  end

  // waiting
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic bit busy();
    return waiting[0].size() != 0 || waiting[1].size() != 0 || req_valid != 2'b00
           || open_requests[0].size() != 0 || open_requests[1].size() != 0;
  endfunction

  task automatic settle(string phase, int limit);
    longint start = cycle;
    while (busy() || answers.size() != 0 || birsp_valid) begin
      cycles(1);
      if (cycle - start > limit) begin
        $error("%s: requests still open after %0d cycles", phase, limit);
        finish_run();
      end
    end
  endtask

  task automatic wait_ack(logic value, string phase, int limit);
    longint start = cycle;
    while (pm_slice_on_ack !== value) begin
      cycles(1);
      if (cycle - start > limit) begin
        $error("%s: pm_slice_on_ack not %b after %0d cycles", phase, value, limit);
        finish_run();
      end
    end
  endtask

  function automatic void note(string phase);
    $display("cycle %0d: %s", cycle, phase);
  endfunction

  task automatic set_request(logic value);
    @(negedge clk_pm);
    pm_slice_on_req = value;
  endtask

  task automatic finish_run();
    checking = 1'b0;
    if (unknown != 0 || wrong != 0) $error("%0d unknown outputs, %0d wrong results", unknown, wrong);
    foreach (unknown_cycles[output_name]) begin
      $display("%s unknown in %0d cycles, from cycle %0d to %0d, last %s", output_name, unknown_cycles[output_name],
               unknown_first[output_name], unknown_last[output_name], unknown_value[output_name]);
    end
    $display("data outputs unknown while their valid was low in %0d cycles", unknown_idle_data);
    $display("fourstate: %s, %0d cycles, %0d results, %0d snoops, %0d wrong, %0d unknown",
             level, cycle, results, snoops, wrong, unknown);
    $finish;
  endtask

  // consecutive lines fall in consecutive slices
  function automatic logic [LINE_W-1:0] line(int index);
    return {25'h0a5, 9'd0, 3'd0} + LINE_W'(index);
  endfunction

  localparam int FILL = 32;

  initial begin
    // reset with both clocks running
    repeat (3) @(posedge clk_pm);
    @(negedge clk_pm);
    rst_pm_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    cycles(4);
    checking = 1'b1;
    note("reset released");
    wait_ack(1'b1, "power-on after reset", 3000);

    // light fill: two LDs, every slice, results accepted
    note("light fill");
    write_register(0, REG_LD_ENABLE, 32'h3, RES_CFG_ACK);
    settle("enable", 200);
    for (int index = 0; index < FILL; index++) begin
      lookup(index % 2, 4'(index % 2), index % 4 < 2 ? META_S : META_A, line(index), code_set(RES_GRANT));
    end
    settle("fill", 400);
    read_register(0, REG_OCCUPANCY + 8'd0, FILL / 2);
    read_register(1, REG_OCCUPANCY + 8'd1, FILL / 2);
    settle("occupancy", 200);

    // drain and power-off, with invalidations and a miss during the sweep
    note("drain and power-off");
    set_request(1'b0);
    cycles(60);
    for (int index = 0; index < 4; index++) begin
      lookup(index % 2, 4'(index % 2), META_I, line(index), code_set(RES_GRANT, RES_UNTRACKED));
    end
    lookup(0, 4'd0, META_S, line(FILL + 1), code_set(RES_DENIED, RES_UNTRACKED));
    wait_ack(1'b0, "power-off", 5000);
    settle("power-off", 400);
    // the invalidations above may reach their lines ahead of the sweep
    if (snoops < FILL - 4) $error("%0d BISnps in the drain, %0d lines were filled", snoops, FILL);

    // rail off
    note("slices off");
    `RAIL_OFF(dut.u_slice0)
    `RAIL_OFF(dut.u_slice1)
    `RAIL_OFF(dut.u_slice2)
    `RAIL_OFF(dut.u_slice3)
    `RAIL_OFF(dut.u_slice4)
    `RAIL_OFF(dut.u_slice5)
    `RAIL_OFF(dut.u_slice6)
    `RAIL_OFF(dut.u_slice7)

    // traffic with the slices off
    for (int index = 0; index < 8; index++) begin
      lookup(index % 2, 4'(index % 2), index % 3 == 0 ? META_I : META_S, line(index * 3), code_set(RES_UNTRACKED));
    end
    push(0, memory_word(4'd0, META_S, 46'h1 << 40), code_set(RES_ERR_ADDR));
    push(1, memory_word(4'd1, META_A, 46'h3 << 38), code_set(RES_ERR_ADDR));
    write_register(0, REG_LD_ENABLE, 32'h7, RES_CFG_ERR);
    write_register(1, REG_BIST, 32'h1, RES_CFG_ERR);
    write_register(1, REG_QUOTA + 8'd2, 32'd100, RES_CFG_ACK);
    read_register(0, REG_STATUS, 32'h0);
    read_register(1, REG_OCCUPANCY + 8'd0, 32'd0);
    read_register(0, REG_LD_ENABLE, 32'h3);
    // stray BIRsp for entry 5 of slice 2, LD 1
    answers.push_back('{cycle, 48'h0000_0000_1085});
    settle("slices off", 400);
    read_register(1, REG_STRAY_COUNT, 32'd1);
    settle("slices off", 200);
    cycles(100);

    // rail on, then power-up and the clear, with requests answered by the top
    note("power-up and clear");
    `RAIL_ON(dut.u_slice0)
    `RAIL_ON(dut.u_slice1)
    `RAIL_ON(dut.u_slice2)
    `RAIL_ON(dut.u_slice3)
    `RAIL_ON(dut.u_slice4)
    `RAIL_ON(dut.u_slice5)
    `RAIL_ON(dut.u_slice6)
    `RAIL_ON(dut.u_slice7)
    cycles(1);
    `RAIL_LOST(dut.u_slice0)
    `RAIL_LOST(dut.u_slice1)
    `RAIL_LOST(dut.u_slice2)
    `RAIL_LOST(dut.u_slice3)
    `RAIL_LOST(dut.u_slice4)
    `RAIL_LOST(dut.u_slice5)
    `RAIL_LOST(dut.u_slice6)
    `RAIL_LOST(dut.u_slice7)
    note($sformatf("%0d slices come up with unknown state", lost));
    if (level == "netlist" && lost != SLICE_COUNT) $error("the rail model left %0d slices known", SLICE_COUNT - lost);
    cycles(19);
    set_request(1'b1);
    cycles(40);
    for (int index = 0; index < 4; index++) begin
      lookup(index % 2, 4'd0, META_S, line(index), code_set(RES_UNTRACKED));
    end
    wait_ack(1'b1, "power-on", 2400);
    settle("power-on", 200);

    // the cleared filter: misses, hits, upgrades, an owner error and an invalidation
    note("after the clear");
    for (int index = 0; index < 8; index++) begin
      lookup(index % 2, 4'd1, META_S, line(index), code_set(RES_GRANT));
    end
    settle("after the clear", 200);
    for (int index = 0; index < 8; index++) begin
      lookup(index % 2, 4'd1, index < 4 ? META_A : META_S, line(index), code_set(RES_GRANT));
    end
    lookup(0, 4'd0, META_S, line(3), code_set(RES_ERR_OWNER));
    lookup(1, 4'd1, META_I, line(7), code_set(RES_GRANT));
    settle("after the clear", 200);
    read_register(0, REG_OCCUPANCY + 8'd0, 32'd0);
    read_register(1, REG_OCCUPANCY + 8'd1, 32'd7);
    read_register(0, REG_STATUS, 32'h51);
    read_register(1, REG_ERROR_COUNT, 32'd3);
    read_register(0, REG_STRAY_COUNT, 32'd1);
    settle("after the clear", 200);
    cycles(20);
    finish_run();
  end

endmodule
