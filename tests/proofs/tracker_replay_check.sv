module tracker_replay_check (
  input logic clk,
  input logic rst_n,
  input logic r4_valid,
  input logic replay_offer_valid,
  input logic replay_empty
);

  // the first cycle has no cycle before it, and power-up leaves any state
  logic primed = 1'b0;
  logic reset_seen = 1'b0;
  logic stays_empty;

  always_ff @(posedge clk) begin
    primed <= 1'b1;
    reset_seen <= reset_seen | ~rst_n;
    stays_empty <= ~rst_n | (replay_empty & ~r4_valid);
  end

  always_comb begin
    if (primed && stays_empty) begin
      empty_without_lookups: assert (replay_empty);
    end
    if (reset_seen) begin
      offer_from_queue: assert (!replay_offer_valid || !replay_empty);
    end
  end

endmodule

bind sf_tracker tracker_replay_check u_replay_check (.*);
