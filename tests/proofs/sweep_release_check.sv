module sweep_release_check (
  input logic clk,
  input logic rst_n,
  input logic sweep_start,
  input logic sweep_release
);

  // a sweep start since the last reset, once a reset has been seen
  logic started;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      reset_seen <= 1'b1;
    end else if (sweep_start) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      release_after_start: assert (!sweep_release || started);
    end
  end

endmodule

bind sf_sweep sweep_release_check u_release_check (.*);
