module victim_write_check (
  input logic r7_valid,
  input logic write_valid
);

  always_comb begin
    write_from_compare: assert (!write_valid || r7_valid);
  end

endmodule

bind sf_victim victim_write_check u_write_check (.*);
