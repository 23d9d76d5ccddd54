  // no stall in the cycle after a sweep grant
  logic stall;
  logic after_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_grant <= 1'b0;
    end else begin
      after_grant <= sweep_grant;
    end
  end

  assign stall = stall_port & ~after_grant;

