// The macro model with one cell stuck, for the BIST test. Only the instance
// whose path ends in +stuck_path is faulty, so one SRAM of the 64 fails.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] memory [0:255];
  string faulty_path;
  int stuck_row = 37;
  int stuck_bit = 21;
  bit stuck_value = 1'b1;
  bit faulty;

  function automatic bit ends_with(string text, string tail);
    if (tail.len() == 0 || tail.len() > text.len()) return 1'b0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  initial begin
    void'($value$plusargs("stuck_path=%s", faulty_path));
    void'($value$plusargs("stuck_row=%d", stuck_row));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    faulty = ends_with($sformatf("%m"), {faulty_path, ".u_macro"});
    if (faulty) $display("stuck cell in %m: row %0d bit %0d at %0d", stuck_row, stuck_bit, stuck_value);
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
        if (faulty && addr_in == 8'(stuck_row)) rd_out[stuck_bit] <= stuck_value;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
