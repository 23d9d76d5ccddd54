module sf_result_port
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // sources: slices 0 to 7, top answers 8, configuration 9
  input  logic [9:0] source_valid,
  input  logic [9:0][SRES_W-2:0] source_data,
  input  logic [31:0] config_data,
  input  logic [9:0] source_expected,
  output logic [9:0] offer,

  // result port
  output logic port_valid,
  output logic [RES_W-1:0] port_data,
  input  logic port_ready,

  // status
  output logic [SLICE_COUNT-1:0] accepted_slices,
  output logic held_top,
  output logic slice_accepted,
  output logic slice_returned,
  output logic error_result
);

  localparam int LOW_W = SRES_W - 1;

  logic [9:0] grant;
  logic [9:0] take;
  logic [9:0] candidates;
  logic [9:0] choose;
  logic [9:0] next_grant;
  logic space;
  logic capture;
  logic pop;

  logic [LOW_W-1:0] merged_low;
  logic [31:0] merged_data;
  logic [CODE_W-1:0] merged_code;

  logic out_valid;
  logic [LOW_W-1:0] out_low;
  logic [31:0] out_data;
  logic [SLICE_COUNT-1:0] out_source;
  logic skid_valid;
  logic [LOW_W-1:0] skid_low;
  logic [31:0] skid_data;
  logic [SLICE_COUNT-1:0] skid_source;

  // the grant is a flop, so this stage is only the mux and the port register
  assign space = ~skid_valid;
  assign offer = grant & {10{space}};
  assign take = offer & source_valid;
  assign capture = |take;

  a_one_source: assert property (@(posedge clk) disable iff (!rst_n) (grant & (grant - 10'd1)) == '0);

  always_comb begin
    merged_low = '0;
    for (int source = 0; source < 10; source++) begin
      merged_low = merged_low | (source_data[source] & {LOW_W{grant[source]}});
    end
  end

  assign merged_data = config_data & {32{grant[9]}};
  assign merged_code = merged_low[SRES_CODE_LSB +: CODE_W];

  // round robin among sources known to wait; when none wait, aim at one
  // whose result is due next cycle
  assign candidates = source_valid & ~take;
  assign choose = (|candidates) ? candidates : source_expected;

  sf_rr_arbiter #(
    .WIDTH(10)
  ) u_arbiter (
    .request(choose),
    .last(grant),
    .grant(next_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
    end else if (|choose) begin
      grant <= next_grant;
    end
  end

  // port register and skid entry; port_ready only enables flops
  assign pop = out_valid & port_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_low <= '0;
      out_data <= '0;
      out_source <= '0;
      skid_valid <= 1'b0;
    end else if (!out_valid || pop) begin
      if (skid_valid) begin
        out_valid <= 1'b1;
        out_low <= skid_low;
        out_data <= skid_data;
        out_source <= skid_source;
        skid_valid <= 1'b0;
      end else begin
        out_valid <= capture;
        if (capture) begin
          out_low <= merged_low;
          out_data <= merged_data;
          out_source <= grant[SLICE_COUNT-1:0];
        end
      end
    end else if (capture) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid && !pop && capture) begin
      skid_low <= merged_low;
      skid_data <= merged_data;
      skid_source <= grant[SLICE_COUNT-1:0];
    end
  end

  assign port_valid = out_valid;
  always_comb begin
    port_data = '0;
    port_data[RES_TAG_LSB +: CXL_TAG_W] = out_low[SRES_TAG_LSB +: CXL_TAG_W];
    port_data[RES_LD_LSB +: LD_W] = out_low[SRES_LD_LSB +: LD_W];
    port_data[RES_CODE_LSB +: CODE_W] = out_low[SRES_CODE_LSB +: CODE_W];
    port_data[RES_STATE_LSB +: 2] = out_low[SRES_STATE_LSB +: 2];
    port_data[RES_DATA_LSB +: 32] = out_data;
  end

  // status
  assign held_top = (out_valid & ~|out_source) | (skid_valid & ~|skid_source);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_accepted <= 1'b0;
      accepted_slices <= '0;
      slice_returned <= 1'b0;
      error_result <= 1'b0;
    end else begin
      slice_accepted <= pop & |out_source;
      accepted_slices <= out_source & {SLICE_COUNT{pop}};
      slice_returned <= |take[SLICE_COUNT-1:0];
      error_result <= capture & ((merged_code == RES_ERR_ADDR) | (merged_code == RES_ERR_OWNER));
    end
  end

endmodule
