  // A clear is seen only after a cycle without BIST that either cleared or
  // gave bank 1 no write-back.
  logic clear_write;
  logic clear_allowed;

  always_ff @(posedge clk) begin
    clear_allowed <= ~bist_active & (clear_write | ~(write_valid & write_set[0]));
  end

  assign clear_write = clear_write_port & clear_allowed;
