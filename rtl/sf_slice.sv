module sf_slice
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  // requests from the spine queue
  input  logic req_valid,
  input  logic [SREQ_W-1:0] req_data,
  output logic req_ready,

  // results to the merge
  output logic res_valid,
  output logic [SRES_W-1:0] res_data,
  input  logic res_ready,

  // back-invalidate snoops
  output logic bisnp_valid,
  output logic [SBISNP_W-1:0] bisnp_data,
  input  logic bisnp_ready,

  // back-invalidate responses, never refused
  input  logic birsp_valid,
  input  logic [SBIRSP_W-1:0] birsp_data,
  output logic birsp_drop,

  // configuration and sequencing
  input  logic alloc_enable,
  input  logic [LD_COUNT-1:0] ld_enable,
  input  logic [LD_COUNT*QUOTA_W-1:0] quota,
  input  logic sweep_start,
  input  logic clear_start,
  input  logic bist_start,
  output logic sweep_done,
  output logic clear_done,
  output logic bist_done,
  output logic [SRAM_COUNT-1:0] bist_fail,
  output logic idle,
  input  logic [LD_W-1:0] occupancy_select,
  output logic [QUOTA_W-1:0] occupancy_count,
  output logic occupancy_nonzero
);

endmodule
