// The macro model with its planted stuck cells ignored, so BIST passes every
// SRAM and the stuck-cell check must fail.
package fakeram_256x64_faults;
  logic [63:0] stuck_srams = '0;
  int stuck_row = 37;
  int stuck_bit = 21;
  bit stuck_value = 1'b1;
endpackage

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] memory [0:255];

  initial begin
    for (int row = 0; row < 256; row++) begin
      memory[row] = 'x;
    end
    rd_out = 'x;
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
