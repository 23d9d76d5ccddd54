module sf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // the kit's integrated clock gate: a latch open while the clock is low
  logic enabled;

  always_latch begin
    if (!clk) begin
      enabled = enable | test_enable;
    end
  end

  assign gated_clk = clk & enabled;

endmodule
