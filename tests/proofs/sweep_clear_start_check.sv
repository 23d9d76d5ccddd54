module sweep_clear_start_check (
  input logic clk,
  input logic rst_n,
  input logic clear_start,
  input logic clear_write,
  input logic clear_done
);

  // the first cycle has no cycle before it, and power-up leaves any state
  logic primed = 1'b0;
  logic reset_seen = 1'b0;
  logic may_clear;

  always_ff @(posedge clk) begin
    primed <= 1'b1;
    reset_seen <= reset_seen | ~rst_n;
    may_clear <= rst_n & (clear_write | clear_start);
  end

  always_comb begin
    if (primed && clear_write) begin
      clear_after_start: assert (may_clear);
    end
    if (reset_seen) begin
      done_when_stopped: assert (!(clear_done && clear_write));
    end
  end

endmodule

bind sf_sweep sweep_clear_start_check u_clear_start_check (.*);
