`timescale 1ns / 1ps

module sf_top_reset_tb;
  import sf_pkg::*;

  // clocks run from time zero, through both resets
  logic clk_core = 1'b0;
  logic clk_pm = 1'b0;

  always #0.5555 clk_core = ~clk_core;
  always #5 clk_pm = ~clk_pm;

  // design under test
  logic rst_core_n = 1'b0;
  logic rst_pm_n = 1'b0;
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
    .m2s_birsp_valid(1'b0),
    .m2s_birsp_data('0),
    .m2s_birsp_ready(m2s_birsp_ready),
    .pm_slice_on_req(1'b1),
    .pm_slice_on_ack(pm_slice_on_ack),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out)
  );

  // unknown control outputs
  logic [42:0] control;
  bit checking = 1'b0;
  int edges = 0;
  int unknown = 0;
  int results = 0;
  int sent = 0;

  assign control = {
    m2s_req0_ready,
    m2s_req1_ready,
    mc_res0_valid,
    mc_res1_valid,
    s2m_bisnp_valid,
    m2s_birsp_ready,
    pm_slice_on_ack,
    scan_out
  };

  always @(posedge clk_core) begin
    if (checking) begin
      edges++;
      if ($isunknown(control)) begin
        unknown++;
        $error("unknown control output at %0t: req_ready %b%b res_valid %b%b bisnp_valid %b birsp_ready %b ack %b scan_out %b",
               $realtime, m2s_req0_ready, m2s_req1_ready, mc_res0_valid, mc_res1_valid, s2m_bisnp_valid,
               m2s_birsp_ready, pm_slice_on_ack, scan_out);
      end
      results += int'(mc_res0_valid === 1'b1) + int'(mc_res1_valid === 1'b1);
    end
  end

  // stimulus
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic send(int stream, logic [REQ_W-1:0] word);
    @(negedge clk_core);
    req_valid[stream] = 1'b1;
    req_data[stream] = word;
    for (int wait_cycles = 0; ; wait_cycles++) begin
      @(posedge clk_core);
      if ((stream == 0 ? m2s_req0_ready : m2s_req1_ready) === 1'b1) break;
      if (wait_cycles == 2000) $fatal(1, "stream %0d not ready for 2000 cycles", stream);
    end
    @(negedge clk_core);
    req_valid[stream] = 1'b0;
    sent++;
  endtask

  function automatic logic [REQ_W-1:0] lookup(logic [1:0] meta, logic [15:0] tag, logic [36:0] line);
    logic [REQ_W-1:0] word = '0;
    word[REQ_OP_LSB +: 4] = 4'h0;
    word[REQ_META_LSB +: 2] = meta;
    word[REQ_TAG_LSB +: 16] = tag;
    word[REQ_LD_LSB +: 4] = 4'd0;
    word[REQ_ADDR_LSB +: REQ_ADDR_W] = {9'd0, line};
    return word;
  endfunction

  function automatic logic [REQ_W-1:0] config_write(logic [7:0] address, logic [31:0] data);
    logic [REQ_W-1:0] word = '0;
    word[REQ_OP_LSB +: 4] = OP_CONFIG;
    word[REQ_META_LSB +: 2] = CFG_WRITE;
    word[REQ_CFG_ADDR_LSB +: 8] = address;
    word[REQ_CFG_DATA_LSB +: 32] = data;
    return word;
  endfunction

  initial begin
    // both resets asserted with the clocks running; the check starts once
    // clk_pm has had two edges in reset, because the acknowledgement is
    // reset synchronously in that domain
    repeat (2) @(posedge clk_pm);
    @(negedge clk_core);
    checking = 1'b1;
    cycles(20);
    @(negedge clk_pm);
    rst_pm_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;

    // idle through the power-on and clear
    cycles(300);

    // a few requests while the top still answers them
    for (int index = 0; index < 4; index++) begin
      send(index % 2, lookup(META_S, 16'(index), 37'(index * 9)));
    end
    cycles(20);

    for (int wait_cycles = 0; pm_slice_on_ack !== 1'b1; wait_cycles++) begin
      if (wait_cycles == 3000) $fatal(1, "pm_slice_on_ack not raised 3000 cycles after reset");
      @(posedge clk_core);
    end

    // lookups in the slices: misses that allocate, hits, invalidations
    send(0, config_write(REG_LD_ENABLE, 32'h1));
    for (int index = 0; index < 8; index++) begin
      send(index % 2, lookup(META_S, 16'(16 + index), 37'(1000 + index)));
    end
    for (int index = 0; index < 8; index++) begin
      send(index % 2, lookup(index < 4 ? META_A : META_I, 16'(32 + index), 37'(1000 + index)));
    end

    cycles(300);
    checking = 1'b0;
    if (results != sent) $error("%0d requests sent, %0d results", sent, results);
    $display("fourstate: %0d edges checked, %0d results, %0d unknown", edges, results, unknown);
    $finish;
  end

endmodule
