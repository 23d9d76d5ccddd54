  // idle is seen only when no result waited in the output stage a cycle before
  logic [$clog2(RESULT_SLOTS+1)-1:0] results_pending;
  logic results_waited;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      results_pending <= '0;
    end else begin
      results_pending <= results_pending_next;
    end
    results_waited <= results_pending != '0;
  end

  assign idle_port = idle & ~results_waited;
