module hash_quiet_check (
  input logic clk,
  input logic rst_n,
  input logic req_valid,
  input logic req_ready,
  input logic replay_offer_valid,
  input logic r4_valid,
  input logic busy
);

  // the first cycle has no cycle before it
  logic primed = 1'b0;
  logic stays_quiet;

  always_ff @(posedge clk) begin
    primed <= 1'b1;
    stays_quiet <= ~rst_n | (~busy & ~(req_valid & req_ready) & ~replay_offer_valid);
  end

  always_comb begin
    if (primed && stays_quiet) begin
      quiet_without_arrivals: assert (!busy);
    end
    stage4_busy: assert (!r4_valid || busy);
  end

endmodule

bind sf_hash hash_quiet_check u_quiet_check (.*);
