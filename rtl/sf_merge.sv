module sf_merge
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // slice results, clamped
  input  logic [SLICE_COUNT-1:0] slice_valid,
  input  logic [SLICE_COUNT-1:0][SRES_W-1:0] slice_data,
  output logic [SLICE_COUNT-1:0] slice_ready,
  input  logic [SLICE_COUNT-1:0] slice_started,

  // top answers, one queue a stream
  input  logic [1:0] answer_valid,
  input  logic [1:0][SRES_W-2:0] answer_data,
  output logic [1:0] answer_ready,
  input  logic [1:0] answer_push,

  // configuration response
  input  logic config_valid,
  input  logic [SRES_W-1:0] config_word,
  input  logic [31:0] config_data,
  output logic config_ready,
  input  logic config_push,

  // result ports
  output logic res0_valid,
  output logic [RES_W-1:0] res0_data,
  input  logic res0_ready,
  output logic res1_valid,
  output logic [RES_W-1:0] res1_data,
  input  logic res1_ready,

  // status
  output logic [1:0][SLICE_COUNT-1:0] slice_entered,
  output logic [1:0][SLICE_COUNT-1:0] slice_left,
  output logic top_pending,
  output logic [1:0] slice_accepted,
  output logic [1:0] slice_returned,
  output logic [1:0] error_result
);

  // a request that enters a slice in cycle c leaves its output register in
  // cycle c + 7 when nothing stalls it
  localparam int DUE_DELAY = 6;

  logic [SLICE_COUNT-1:0] due [DUE_DELAY];
  logic [SLICE_COUNT-1:0] hold_valid;
  logic [SLICE_COUNT-1:0][SRES_W-1:0] hold_data;
  logic [SLICE_COUNT-1:0] head_valid;
  logic [SLICE_COUNT-1:0][SRES_W-1:0] head_data;
  logic [SLICE_COUNT-1:0] head_offer;
  logic [1:0][9:0] source_valid;
  logic [1:0][9:0][SRES_W-2:0] source_data;
  logic [1:0][9:0] source_expected;
  logic [1:0][9:0] offer;
  logic [1:0] held_top;
  logic [1:0] port_valid;
  logic [1:0][RES_W-1:0] port_data;
  logic [1:0] port_ready;

  // slices due to present a result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < DUE_DELAY; stage++) begin
        due[stage] <= '0;
      end
    end else begin
      due[0] <= slice_started;
      for (int stage = 1; stage < DUE_DELAY; stage++) begin
        due[stage] <= due[stage - 1];
      end
    end
  end

  // A result that the ports do not take at once waits in its slice's holding
  // register. The slice's ready is only that register's empty flag, so no
  // merge decision reaches back into the slice within the cycle.
  for (genvar slice = 0; slice < SLICE_COUNT; slice++) begin : g_hold
    assign head_valid[slice] = hold_valid[slice] | slice_valid[slice];
    assign head_data[slice] = hold_valid[slice] ? hold_data[slice] : slice_data[slice];
    assign head_offer[slice] = head_data[slice][SRES_STREAM_BIT] ? offer[1][slice] : offer[0][slice];
    assign slice_ready[slice] = ~hold_valid[slice];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[slice] <= 1'b0;
      end else begin
        hold_valid[slice] <= head_valid[slice] & ~head_offer[slice];
      end
    end

    always_ff @(posedge clk) begin
      if (!hold_valid[slice]) begin
        hold_data[slice] <= slice_data[slice];
      end
    end
  end

  // sources by stream
  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    for (genvar slice = 0; slice < SLICE_COUNT; slice++) begin : g_slice
      assign source_valid[stream][slice] = head_valid[slice] & (head_data[slice][SRES_STREAM_BIT] == 1'(stream));
      assign source_data[stream][slice] = head_data[slice][SRES_W-2:0];
    end

    assign source_valid[stream][8] = answer_valid[stream];
    assign source_data[stream][8] = answer_data[stream];
    assign source_valid[stream][9] = config_valid & (config_word[SRES_STREAM_BIT] == 1'(stream));
    assign source_data[stream][9] = config_word[SRES_W-2:0];
    assign source_expected[stream] = {config_push, answer_push[stream], due[DUE_DELAY-1]};

    sf_result_port u_port (
      .clk(clk),
      .rst_n(rst_n),
      .source_valid(source_valid[stream]),
      .source_data(source_data[stream]),
      .config_data(config_data),
      .source_expected(source_expected[stream]),
      .offer(offer[stream]),
      .port_valid(port_valid[stream]),
      .port_data(port_data[stream]),
      .port_ready(port_ready[stream]),
      .accepted_slices(slice_left[stream]),
      .held_top(held_top[stream]),
      .slice_accepted(slice_accepted[stream]),
      .slice_returned(slice_returned[stream]),
      .error_result(error_result[stream])
    );

    assign answer_ready[stream] = offer[stream][8];
  end

  assign config_ready = config_word[SRES_STREAM_BIT] ? offer[1][9] : offer[0][9];

  assign res0_valid = port_valid[0];
  assign res0_data = port_data[0];
  assign port_ready[0] = res0_ready;
  assign res1_valid = port_valid[1];
  assign res1_data = port_data[1];
  assign port_ready[1] = res1_ready;

  // results of each slice entering the top, for the BISnp order
  for (genvar stream = 0; stream < 2; stream++) begin : g_entered
    for (genvar slice = 0; slice < SLICE_COUNT; slice++) begin : g_slice
      assign slice_entered[stream][slice] = slice_valid[slice] & ~hold_valid[slice]
                                          & (slice_data[slice][SRES_STREAM_BIT] == 1'(stream));
    end
  end

  assign top_pending = held_top[0] | held_top[1];

endmodule
