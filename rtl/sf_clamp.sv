module sf_clamp
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic enable_next,
  input  logic test_mode,

  // slice side, VDD_SF
  input  logic [3:0] slice_scan_out,
  input  logic slice_req_ready,
  input  logic slice_res_valid,
  input  logic [SRES_W-1:0] slice_res_data,
  input  logic slice_bisnp_valid,
  input  logic [SBISNP_W-1:0] slice_bisnp_data,
  input  logic slice_birsp_drop,
  input  logic slice_sweep_done,
  input  logic slice_clear_done,
  input  logic slice_bist_done,
  input  logic [SRAM_COUNT-1:0] slice_bist_fail,
  input  logic slice_idle,
  input  logic [QUOTA_W-1:0] slice_occupancy_count,
  input  logic slice_occupancy_nonzero,

  // top side, VDD
  output logic [3:0] scan_out,
  output logic req_ready,
  output logic res_valid,
  output logic [SRES_W-1:0] res_data,
  output logic bisnp_valid,
  output logic [SBISNP_W-1:0] bisnp_data,
  output logic birsp_drop,
  output logic sweep_done,
  output logic clear_done,
  output logic bist_done,
  output logic [SRAM_COUNT-1:0] bist_fail,
  output logic idle,
  output logic [QUOTA_W-1:0] occupancy_count,
  output logic occupancy_nonzero
);

  localparam int WIDTH = 1 + 1 + SRES_W + 1 + SBISNP_W + 1 + 1 + 1 + 1 + SRAM_COUNT + 1 + QUOTA_W + 1;

  logic enable;
  logic open;
  logic [WIDTH-1:0] slice_side;
  logic [WIDTH-1:0] top_side;

  // Each clamp holds its own copy of the sequencer's enable, so that one
  // register beside the slice drives its gates instead of one spanning the die.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= enable_next;
    end
  end

  // test mode opens the clamp so that scan reaches the slice
  OR2x2_ASAP7_75t_R u_open (
    .A(enable),
    .B(test_mode),
    .Y(open)
  );

  assign slice_side = {
    slice_req_ready,
    slice_res_valid,
    slice_res_data,
    slice_bisnp_valid,
    slice_bisnp_data,
    slice_birsp_drop,
    slice_sweep_done,
    slice_clear_done,
    slice_bist_done,
    slice_bist_fail,
    slice_idle,
    slice_occupancy_count,
    slice_occupancy_nonzero
  };

  // Scan outputs are held low outside test mode, because the chains end on registers without a
  // reset, which would otherwise show as unknown at the block's ports.
  for (genvar chain = 0; chain < 4; chain++) begin : g_scan_gate
    AND2x2_ASAP7_75t_R u_and (
      .A(slice_scan_out[chain]),
      .B(test_mode),
      .Y(scan_out[chain])
    );
  end

  // every other output is held low while the slice rail may be off
  for (genvar index = 0; index < WIDTH; index++) begin : g_gate
    AND2x2_ASAP7_75t_R u_and (
      .A(slice_side[index]),
      .B(open),
      .Y(top_side[index])
    );
  end

  assign {
    req_ready,
    res_valid,
    res_data,
    bisnp_valid,
    bisnp_data,
    birsp_drop,
    sweep_done,
    clear_done,
    bist_done,
    bist_fail,
    idle,
    occupancy_count,
    occupancy_nonzero
  } = top_side;

endmodule
