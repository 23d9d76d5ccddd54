module sf_bisnp_arb
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // slice BISnps, clamped
  input  logic [SLICE_COUNT-1:0] slice_valid,
  input  logic [SLICE_COUNT-1:0][SBISNP_W-1:0] slice_data,
  output logic [SLICE_COUNT-1:0] slice_ready,

  // slice results by stream: entering the top, and accepted at a result port a cycle ago
  input  logic [1:0][SLICE_COUNT-1:0] results_entered,
  input  logic [1:0][SLICE_COUNT-1:0] results_left,

  // S2M BISnp port
  output logic port_valid,
  output logic [BISNP_W-1:0] port_data,
  input  logic port_ready
);

  // BISnp fields kept in the port registers: slice, entry, LD, filter tag,
  // a[17:9] and a[8:6]
  localparam int HELD_W = 3 + ENTRY_W + LD_W + TAG_W + SET_W + 3;

  logic [SLICE_COUNT-1:0] grant;
  logic [SLICE_COUNT-1:0] eligible;
  logic [SLICE_COUNT-1:0] candidates;
  logic [SLICE_COUNT-1:0] next_grant;
  logic can_take;
  logic [SLICE_COUNT-1:0] take;
  logic [SBISNP_W-1:0] selected;
  logic [2:0] selected_slice;

  logic stage_valid;
  logic [2:0] stage_slice;
  logic [SBISNP_W-1:0] stage_data;
  logic [ENTRY_W-1:0] stage_entry;
  logic [LD_W-1:0] stage_ld;
  logic [TAG_W-1:0] stage_tag;
  logic [SET_W-1:0] stage_set_address;
  logic [HELD_W-1:0] stage_word;
  logic push;
  logic pop;

  logic out_valid;
  logic [HELD_W-1:0] out_word;
  logic skid_valid;
  logic [HELD_W-1:0] skid_word;

  logic [2:0] out_slice;
  logic [ENTRY_W-1:0] out_entry;
  logic [LD_W-1:0] out_ld;
  logic [TAG_W-1:0] out_tag;
  logic [SET_W-1:0] out_set_address;
  logic [2:0] out_low_address;

  // A slice offers a BISnp only after its earlier results have entered the
  // top, so the BISnp waits for the results counted in the top when it first
  // appears, and later results do not hold it back. One slice's results on
  // one stream are accepted in order, so each acceptance counts one off.
  localparam int COUNT_W = 3;

  logic [SLICE_COUNT-1:0][1:0][COUNT_W-1:0] in_top;
  logic [SLICE_COUNT-1:0][1:0][COUNT_W-1:0] ahead;
  logic [SLICE_COUNT-1:0] waiting;
  logic [SLICE_COUNT-1:0] slice_pending;

  for (genvar slice = 0; slice < SLICE_COUNT; slice++) begin : g_order
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[slice] <= 1'b0;
        in_top[slice] <= '0;
        ahead[slice] <= '0;
      end else begin
        waiting[slice] <= slice_valid[slice] & ~take[slice];
        for (int stream = 0; stream < 2; stream++) begin
          in_top[slice][stream] <= in_top[slice][stream] + COUNT_W'(results_entered[stream][slice])
                                                       - COUNT_W'(results_left[stream][slice]);
          if (!waiting[slice]) begin
            ahead[slice][stream] <= in_top[slice][stream] - COUNT_W'(results_left[stream][slice]);
          end else if (ahead[slice][stream] != '0) begin
            ahead[slice][stream] <= ahead[slice][stream] - COUNT_W'(results_left[stream][slice]);
          end
        end
      end
    end

    // a BISnp seen for the first time waits for every result in the top
    assign slice_pending[slice] = waiting[slice] ? (ahead[slice] != '0) : (in_top[slice] != '0);
  end

  assign eligible = slice_valid & ~slice_pending;
  assign can_take = ~stage_valid | ~skid_valid;
  assign slice_ready = grant & ~slice_pending & {SLICE_COUNT{can_take}};
  assign take = slice_ready & slice_valid;

  assign candidates = eligible & ~take;

  // no BISnp leaves a slice ahead of that slice's earlier results
  a_order: assert property (@(posedge clk) disable iff (!rst_n) (take & slice_pending) == '0);

  sf_rr_arbiter #(
    .WIDTH(SLICE_COUNT)
  ) u_arbiter (
    .request(candidates),
    .last(grant),
    .grant(next_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
    end else if (|candidates) begin
      grant <= next_grant;
    end
  end

  always_comb begin
    selected = '0;
    selected_slice = '0;
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      selected = selected | (slice_data[slice] & {SBISNP_W{grant[slice]}});
      selected_slice = selected_slice | (3'(slice) & {3{grant[slice]}});
    end
  end

  // staging register, then a[8:6] is rebuilt from the slice and the tag
  assign push = stage_valid & ~skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (|take) begin
      stage_valid <= 1'b1;
    end else if (push) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (|take) begin
      stage_slice <= selected_slice;
      stage_data <= selected;
    end
  end

  assign stage_entry = stage_data[SBISNP_ENTRY_LSB +: ENTRY_W];
  assign stage_ld = stage_data[SBISNP_LD_LSB +: LD_W];
  assign stage_tag = stage_data[SBISNP_TAG_LSB +: TAG_W];
  assign stage_set_address = stage_data[SBISNP_SETADDR_LSB +: SET_W];
  assign stage_word = {stage_slice, stage_entry, stage_ld, stage_tag, stage_set_address, stage_slice ^ fold3(stage_tag)};

  // port register and skid entry
  assign pop = out_valid & port_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_word <= '0;
      skid_valid <= 1'b0;
    end else if (!out_valid || pop) begin
      if (skid_valid) begin
        out_valid <= 1'b1;
        out_word <= skid_word;
        skid_valid <= 1'b0;
      end else begin
        out_valid <= push;
        if (push) begin
          out_word <= stage_word;
        end
      end
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid && !pop && push) begin
      skid_word <= stage_word;
    end
  end

  assign {out_slice, out_entry, out_ld, out_tag, out_set_address, out_low_address} = out_word;

  assign port_valid = out_valid;
  // BISnpInv, a[51:43] and BITag[11:9] stay zero
  always_comb begin
    port_data = '0;
    port_data[BI_TAG_LSB +: ENTRY_W] = out_entry;
    port_data[BI_TAG_LSB + ENTRY_W +: 3] = out_slice;
    port_data[BI_LD_LSB +: LD_W] = out_ld;
    port_data[BISNP_ADDR_LSB +: 3] = out_low_address;
    port_data[BISNP_ADDR_LSB + 3 +: SET_W] = out_set_address;
    port_data[BISNP_ADDR_LSB + 3 + SET_W +: TAG_W] = out_tag;
    port_data[BISNP_OP_LSB +: 2] = 2'b00;
  end

endmodule
