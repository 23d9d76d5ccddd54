module slice_input_check (
  input logic clk,
  input logic rst_n,
  input logic alloc_enable,
  input logic sweep_start
);

  // what the sequencer proof gives every slice of the top
  logic started;
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    started <= rst_n & (started | sweep_start);
  end

  always_comb begin
    if (first) begin
      reset_at_start: assume (!rst_n);
    end
    no_allocation_after_start: assume (!(started && alloc_enable && rst_n));
  end

endmodule

module tag_stall_check (
  input logic clk,
  input logic sweep_grant,
  input logic stall
);

  logic after_grant = 1'b0;

  always_ff @(posedge clk) begin
    after_grant <= sweep_grant;
  end

  always_comb begin
    no_stall_after_grant: assert (!(after_grant && stall));
  end

endmodule

bind sf_slice slice_input_check u_input_check (.*);
bind sf_tag tag_stall_check u_stall_check (.*);
