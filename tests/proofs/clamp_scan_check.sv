module clamp_scan_check (
  input logic [3:0] slice_scan_out
);

  always_comb begin
    scan_outputs_low: assert (slice_scan_out == '0);
  end

endmodule

bind sf_clamp clamp_scan_check u_scan_check (.*);
