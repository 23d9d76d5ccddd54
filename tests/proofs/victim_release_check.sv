module victim_release_check (
  input logic rst_n,
  input logic alloc_enable,
  input logic sweep_release
);

  always_comb begin
    release_while_stopped: assert (!(sweep_release && alloc_enable && rst_n));
  end

endmodule

bind sf_victim victim_release_check u_release_check (.*);
