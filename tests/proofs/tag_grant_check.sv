module tag_grant_check (
  input logic sweep_request,
  input logic sweep_grant
);

  always_comb begin
    grant_requested: assert (!sweep_grant || sweep_request);
  end

endmodule

bind sf_tag tag_grant_check u_grant_check (.*);
