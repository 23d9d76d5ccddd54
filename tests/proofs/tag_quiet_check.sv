module tag_quiet_check (
  input logic clk,
  input logic rst_n,
  input logic r4_valid,
  input logic r7_valid,
  input logic busy
);

  // the first cycle has no cycle before it
  logic primed = 1'b0;
  logic stays_quiet;

  always_ff @(posedge clk) begin
    primed <= 1'b1;
    stays_quiet <= ~rst_n | (~busy & ~r4_valid);
  end

  always_comb begin
    if (primed && stays_quiet) begin
      quiet_without_lookups: assert (!busy);
    end
    compare_busy: assert (!r7_valid || busy);
  end

endmodule

bind sf_tag tag_quiet_check u_quiet_check (.*);
