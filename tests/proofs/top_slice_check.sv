module slice_port_check (
  input logic clk,
  input logic rst_n,
  input logic alloc_enable,
  input logic sweep_start
);

  // the sweeper's flag of a sweep start since its last reset, on the slice clock
  logic started;
  logic clocked = 1'b0;

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
    started <= rst_n & (started | sweep_start);
  end

  always_comb begin
    if (!clocked) begin
      first_edge_resets: assert (!rst_n);
    end
    no_allocation_after_start: assert (!(started && alloc_enable && rst_n));
  end

endmodule

module top_reset_check (
  input logic clk_core,
  input logic core_rst_n
);

  // the core reset is asserted at power-up
  logic clocked = 1'b0;

  always_ff @(posedge clk_core) begin
    clocked <= 1'b1;
  end

  always_comb begin
    if (!clocked) begin
      reset_at_start: assume (!core_rst_n);
    end
  end

endmodule

bind sf_slice slice_port_check u_port_check (.*);
bind sf_top top_reset_check u_reset_check (.*);
