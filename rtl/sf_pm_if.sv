module sf_pm_if (
  input  logic clk_pm,
  input  logic rst_n,
  input  logic core_rst_n,

  // power-manager pins
  input  logic pm_slice_on_req,
  output logic pm_slice_on_ack,

  // levels to and from the clk_core sequencer
  output logic request,
  output logic sampled,
  input  logic ack_level
);

  logic ack_sync;

  always_ff @(posedge clk_pm) begin
    if (!rst_n) begin
      request <= 1'b0;
      sampled <= 1'b0;
    end else begin
      request <= pm_slice_on_req;
      sampled <= 1'b1;
    end
  end

  // rst_pm_n leaves the acknowledgement alone, so it keeps showing the
  // sequencer state through a clk_pm reset
  sf_sync u_ack_sync (
    .clk(clk_pm),
    .rst_n(core_rst_n),
    .data_in(ack_level),
    .data_out(ack_sync)
  );

  always_ff @(posedge clk_pm) begin
    if (!core_rst_n) begin
      pm_slice_on_ack <= 1'b0;
    end else begin
      pm_slice_on_ack <= ack_sync;
    end
  end

endmodule
