module sf_top
  import sf_pkg::*;
(
  input  logic clk_core,
  input  logic clk_pm,
  input  logic rst_core_n,
  input  logic rst_pm_n,

  // M2S Req streams
  input  logic m2s_req0_valid,
  input  logic [REQ_W-1:0] m2s_req0_data,
  output logic m2s_req0_ready,
  input  logic m2s_req1_valid,
  input  logic [REQ_W-1:0] m2s_req1_data,
  output logic m2s_req1_ready,

  // results to the memory controller
  output logic mc_res0_valid,
  output logic [RES_W-1:0] mc_res0_data,
  input  logic mc_res0_ready,
  output logic mc_res1_valid,
  output logic [RES_W-1:0] mc_res1_data,
  input  logic mc_res1_ready,

  // S2M BISnp
  output logic s2m_bisnp_valid,
  output logic [BISNP_W-1:0] s2m_bisnp_data,
  input  logic s2m_bisnp_ready,

  // M2S BIRsp
  input  logic m2s_birsp_valid,
  input  logic [BIRSP_W-1:0] m2s_birsp_data,
  output logic m2s_birsp_ready,

  // power manager
  input  logic pm_slice_on_req,
  output logic pm_slice_on_ack,

  // test
  input  logic test_mode,
  input  logic scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

endmodule
