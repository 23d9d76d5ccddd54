module victim_stall_check (
  input logic clk,
  input logic rst_n,
  input logic alloc_enable,
  input logic stall
);

  // the first cycle has no cycle before it
  logic primed = 1'b0;
  logic enabled_before = 1'b0;

  always_ff @(posedge clk) begin
    primed <= 1'b1;
    enabled_before <= alloc_enable & rst_n;
  end

  always_comb begin
    if (primed) begin
      stall_enabled: assert (!stall || enabled_before);
    end
  end

endmodule

bind sf_victim victim_stall_check u_stall_check (.*);
