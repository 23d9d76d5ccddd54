module sf_sram (
  input  logic clk,
  input  logic test_mode,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic sram_clk;

  // the macro draws clock power on every edge, enabled or not
  sf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(chip_enable),
    .test_enable(test_mode),
    .gated_clk(sram_clk)
  );

  fakeram_256x64 u_macro (
    .clk(sram_clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
