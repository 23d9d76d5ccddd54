module seq_slice_check (
  input logic clk,
  input logic rst_n,
  input logic slice_clock_enable,
  input logic slice_reset_n,
  input logic alloc_enable,
  input logic sweep_start
);

  // a slice as the top connects it: the clock gate also opens in test
  // mode, and the slice reset follows the core reset
  logic test_mode;
  logic slice_edge;
  logic slice_rst_n;

  assign slice_edge = slice_clock_enable | test_mode;
  assign slice_rst_n = slice_reset_n & rst_n;

  // The sweeper's flag of a sweep start since its last reset, as the slice
  // clocks it. It has no initial value, as the slice's own registers.
  logic started;
  logic clocked = 1'b0;
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (slice_edge) begin
      clocked <= 1'b1;
      started <= slice_rst_n & (started | sweep_start);
    end
  end

  always_comb begin
    if (first) begin
      reset_at_start: assume (!rst_n);
    end
    if (slice_edge && !clocked) begin
      first_edge_resets: assert (!slice_rst_n);
    end
    no_allocation_after_start: assert (!(started && alloc_enable && slice_rst_n));
  end

endmodule

bind sf_seq seq_slice_check u_slice_check (.*);
