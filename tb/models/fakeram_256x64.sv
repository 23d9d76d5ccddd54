// Simulation model of the kit's 256x64 SRAM macro. Writes replace the word
// (the kit's model ORs them in), contents start unknown, and the output is
// unknown after any clock edge without a read.

// stuck cells, planted by a testbench, one bit for each SRAM (8 x slice + SRAM)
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
  int sram_number;

  // The number comes from the instance path, which reads u_sliceN and u_sramM
  // in the RTL and in both netlists. Other benches name neither, so their SRAMs
  // stay clean.
  function automatic int digit_after(string path, string name);
    for (int position = 0; position + name.len() < path.len(); position++) begin
      if (path.substr(position, position + name.len() - 1) == name
          && path[position + name.len()] >= "0" && path[position + name.len()] <= "9")
        return path[position + name.len()] - "0";
    end
    return -1;
  endfunction

  initial begin
    int slice;
    int sram;
    slice = digit_after($sformatf("%m"), "u_slice");
    sram = digit_after($sformatf("%m"), "u_sram");
    sram_number = (slice >= 0 && slice < 8 && sram >= 0 && sram < 8) ? 8 * slice + sram : -1;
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
        if (sram_number >= 0 && fakeram_256x64_faults::stuck_srams[sram_number]
            && addr_in == 8'(fakeram_256x64_faults::stuck_row))
          rd_out[fakeram_256x64_faults::stuck_bit] <= fakeram_256x64_faults::stuck_value;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
