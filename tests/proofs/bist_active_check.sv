module bist_active_check (
  input logic clk,
  input logic rst_n,
  input logic bist_start,
  input logic bist_active,
  input logic bist_done
);

  // the first cycle has no cycle before it, and power-up leaves any state
  logic primed = 1'b0;
  logic reset_seen = 1'b0;
  logic may_start;

  always_ff @(posedge clk) begin
    primed <= 1'b1;
    reset_seen <= reset_seen | ~rst_n;
    may_start <= rst_n & (bist_active | bist_start);
  end

  always_comb begin
    if (primed && bist_active) begin
      active_after_start: assert (may_start);
    end
    if (reset_seen) begin
      done_when_stopped: assert (!(bist_done && bist_active));
    end
  end

endmodule

bind sf_bist bist_active_check u_active_check (.*);
