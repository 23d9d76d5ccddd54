  // a sweep start since the last reset
  logic started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (sweep_start) begin
      started <= 1'b1;
    end
  end

