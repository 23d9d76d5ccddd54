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

  // resets
  logic core_rst_n;
  logic ready_rst_n;
  logic valid_rst_n;
  logic bi_rst_n;
  logic pm_rst_n;
  logic pm_rst_core_n;
  logic core_rst_pm_n;

  // ingress
  logic [1:0] ingress_drained;
  logic [1:0] ingress_stalled;
  logic [1:0] ingress_advanced;
  logic same_line;
  logic [1:0] pair_wait;
  logic [1:0] write_valid;
  logic [1:0][2:0] write_slice;
  logic [1:0][SREQ_W-1:0] write_data;
  logic [1:0] write_ready;
  logic [1:0] config_valid;
  logic [1:0][CFG_PACKET_W-1:0] config_packet;
  logic [1:0] config_ready;
  logic [1:0] answer_valid;
  logic [1:0][SRES_W-2:0] answer_data;
  logic [1:0] answer_ready;
  logic [1:0] answer_push;

  // configuration
  logic response_valid;
  logic [SRES_W-1:0] response_word;
  logic [31:0] response_data;
  logic response_ready;
  logic response_push;
  logic [LD_COUNT-1:0] ld_enable;
  logic [LD_COUNT*QUOTA_W-1:0] quota;
  logic [LD_W-1:0] occupancy_select;
  logic bist_request;
  logic config_idle;
  logic [3:0] stray_increment;
  logic [1:0] error_increment;

  // sequencer
  logic pm_request;
  logic pm_sampled;
  logic ack_level;
  logic slice_clock_enable;
  logic slice_reset_n;
  logic slice_rst_n;
  logic clamp_enable;
  logic clamp_enable_next;
  logic alloc_enable;
  logic sweep_start;
  logic clear_start;
  logic bist_start;
  logic to_slices;
  logic port_hold;
  logic top_idle;
  logic [1:0] slice_accepted;
  logic [1:0] slice_returned;
  logic steady_on;
  logic sweep_running;
  logic [3:0] sequencer_state;
  logic [3:0] bist_status;
  logic [SLICE_COUNT-1:0][SRAM_COUNT-1:0] bist_fail_all;

  // merge and BI
  logic res0_valid;
  logic res1_valid;
  logic bisnp_port_valid;
  logic [SLICE_COUNT-1:0] slice_started;
  logic [1:0][SLICE_COUNT-1:0] results_entered;
  logic [1:0][SLICE_COUNT-1:0] results_left;
  logic top_pending;

  // slices, before the clamps
  logic [SLICE_COUNT-1:0] slice_clk;
  logic [SLICE_COUNT-1:0][3:0] raw_scan_out;
  logic [SLICE_COUNT-1:0] raw_req_ready;
  logic [SLICE_COUNT-1:0] raw_res_valid;
  logic [SLICE_COUNT-1:0][SRES_W-1:0] raw_res_data;
  logic [SLICE_COUNT-1:0] raw_bisnp_valid;
  logic [SLICE_COUNT-1:0][SBISNP_W-1:0] raw_bisnp_data;
  logic [SLICE_COUNT-1:0] raw_birsp_drop;
  logic [SLICE_COUNT-1:0] raw_sweep_done;
  logic [SLICE_COUNT-1:0] raw_clear_done;
  logic [SLICE_COUNT-1:0] raw_bist_done;
  logic [SLICE_COUNT-1:0][SRAM_COUNT-1:0] raw_bist_fail;
  logic [SLICE_COUNT-1:0] raw_idle;
  logic [SLICE_COUNT-1:0][QUOTA_W-1:0] raw_occupancy_count;
  logic [SLICE_COUNT-1:0] raw_occupancy_nonzero;

  // slices, after the clamps
  logic [SLICE_COUNT-1:0][3:0] slice_scan_out;
  logic [SLICE_COUNT-1:0] req_valid;
  logic [SLICE_COUNT-1:0][SREQ_W-1:0] req_data;
  logic [SLICE_COUNT-1:0] req_ready;
  logic [SLICE_COUNT-1:0] res_valid;
  logic [SLICE_COUNT-1:0][SRES_W-1:0] res_data;
  logic [SLICE_COUNT-1:0] res_ready;
  logic [SLICE_COUNT-1:0] bisnp_valid;
  logic [SLICE_COUNT-1:0][SBISNP_W-1:0] bisnp_data;
  logic [SLICE_COUNT-1:0] bisnp_ready;
  logic [SLICE_COUNT-1:0] birsp_valid;
  logic [SBIRSP_W-1:0] birsp_data;
  logic [SLICE_COUNT-1:0] birsp_drop;
  logic [SLICE_COUNT-1:0] sweep_done;
  logic [SLICE_COUNT-1:0] clear_done;
  logic [SLICE_COUNT-1:0] bist_done;
  logic [SLICE_COUNT-1:0][SRAM_COUNT-1:0] bist_fail;
  logic [SLICE_COUNT-1:0] idle;
  logic [SLICE_COUNT-1:0][QUOTA_W-1:0] occupancy_count;
  logic [SLICE_COUNT-1:0] occupancy_nonzero;

  logic [3:0] unused_scan_in;
  logic [1:0] unused_stream1_order;

  // reset synchronizers
  sf_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // Port handshakes drop as soon as rst_core_n is asserted. Lightly loaded
  // copies of the synchronizer, one for each group of ports at its end of
  // the spine, keep this off the reset tree. Each handshake is then one
  // flop and one gate. These copies only gate ports and reset nothing, so
  // they have no test-mode bypass, which would add a mux to those paths.
  sf_reset_sync u_ready_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(1'b0),
    .rst_out_n(ready_rst_n)
  );

  sf_reset_sync u_valid_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(1'b0),
    .rst_out_n(valid_rst_n)
  );

  sf_reset_sync u_bi_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(1'b0),
    .rst_out_n(bi_rst_n)
  );

  sf_reset_sync u_pm_reset_sync (
    .clk(clk_pm),
    .rst_in_n(rst_pm_n),
    .test_mode(test_mode),
    .rst_out_n(pm_rst_n)
  );

  sf_reset_sync u_pm_reset_core_sync (
    .clk(clk_core),
    .rst_in_n(rst_pm_n),
    .test_mode(test_mode),
    .rst_out_n(pm_rst_core_n)
  );

  sf_reset_sync u_core_reset_pm_sync (
    .clk(clk_pm),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_pm_n)
  );

  // request streams; one line on both ports in one cycle is looked up for
  // stream 0 first
  assign same_line = m2s_req0_valid & m2s_req0_ready & m2s_req1_valid & m2s_req1_ready
                     & (m2s_req0_data[REQ_OP_LSB +: 4] != OP_CONFIG)
                     & (m2s_req1_data[REQ_OP_LSB +: 4] != OP_CONFIG)
                     & (m2s_req0_data[REQ_ADDR_LSB +: REQ_ADDR_W] == m2s_req1_data[REQ_ADDR_LSB +: REQ_ADDR_W]);
  assign pair_wait = same_line ? (ingress_stalled[0] ? 2'd2 : 2'd1) : 2'd0;

  sf_ingress #(
    .STREAM(1'b0)
  ) u_ingress0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .port_rst_n(ready_rst_n),
    .port_valid(m2s_req0_valid),
    .port_data(m2s_req0_data),
    .port_ready(m2s_req0_ready),
    .accept_wait(2'd0),
    .partner_advance(1'b0),
    .stalled(ingress_stalled[0]),
    .advanced(ingress_advanced[0]),
    .hold(port_hold),
    .to_slices(to_slices),
    .drained(ingress_drained[0]),
    .slice_valid(write_valid[0]),
    .slice_index(write_slice[0]),
    .slice_data(write_data[0]),
    .slice_ready(write_ready[0]),
    .config_valid(config_valid[0]),
    .config_data(config_packet[0]),
    .config_ready(config_ready[0]),
    .answer_valid(answer_valid[0]),
    .answer_data(answer_data[0]),
    .answer_ready(answer_ready[0]),
    .answer_push(answer_push[0])
  );

  sf_ingress #(
    .STREAM(1'b1)
  ) u_ingress1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .port_rst_n(ready_rst_n),
    .port_valid(m2s_req1_valid),
    .port_data(m2s_req1_data),
    .port_ready(m2s_req1_ready),
    .accept_wait(pair_wait),
    .partner_advance(ingress_advanced[0]),
    .stalled(ingress_stalled[1]),
    .advanced(ingress_advanced[1]),
    .hold(port_hold),
    .to_slices(to_slices),
    .drained(ingress_drained[1]),
    .slice_valid(write_valid[1]),
    .slice_index(write_slice[1]),
    .slice_data(write_data[1]),
    .slice_ready(write_ready[1]),
    .config_valid(config_valid[1]),
    .config_data(config_packet[1]),
    .config_ready(config_ready[1]),
    .answer_valid(answer_valid[1]),
    .answer_data(answer_data[1]),
    .answer_ready(answer_ready[1]),
    .answer_push(answer_push[1])
  );

  sf_dist u_dist (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .write_valid(write_valid),
    .write_slice(write_slice),
    .write_data(write_data),
    .write_ready(write_ready),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready)
  );

  assign slice_started = req_valid & req_ready;

  // configuration
  sf_cfg u_cfg (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .packet_valid(config_valid),
    .packet_data(config_packet),
    .packet_ready(config_ready),
    .response_valid(response_valid),
    .response_word(response_word),
    .response_data(response_data),
    .response_ready(response_ready),
    .response_push(response_push),
    .ld_enable(ld_enable),
    .quota(quota),
    .occupancy_select(occupancy_select),
    .occupancy_count(occupancy_count),
    .occupancy_nonzero(occupancy_nonzero),
    .steady_on(steady_on),
    .sweep_running(sweep_running),
    .sequencer_state(sequencer_state),
    .bist_status(bist_status),
    .bist_fail(bist_fail_all),
    .bist_request(bist_request),
    .idle(config_idle),
    .sent(write_valid & write_ready),
    .returned(slice_returned),
    .stray_increment(stray_increment),
    .error_increment(error_increment)
  );

  // results
  sf_merge u_merge (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .slice_valid(res_valid),
    .slice_data(res_data),
    .slice_ready(res_ready),
    .slice_started(slice_started),
    .answer_valid(answer_valid),
    .answer_data(answer_data),
    .answer_ready(answer_ready),
    .answer_push(answer_push),
    .config_valid(response_valid),
    .config_word(response_word),
    .config_data(response_data),
    .config_ready(response_ready),
    .config_push(response_push),
    .res0_valid(res0_valid),
    .res0_data(mc_res0_data),
    .res0_ready(mc_res0_ready),
    .res1_valid(res1_valid),
    .res1_data(mc_res1_data),
    .res1_ready(mc_res1_ready),
    .slice_entered(results_entered),
    .slice_left(results_left),
    .top_pending(top_pending),
    .slice_accepted(slice_accepted),
    .slice_returned(slice_returned),
    .error_result(error_increment)
  );

  assign mc_res0_valid = res0_valid & valid_rst_n;
  assign mc_res1_valid = res1_valid & valid_rst_n;

  // back-invalidate
  sf_bisnp_arb u_bisnp_arb (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .slice_valid(bisnp_valid),
    .slice_data(bisnp_data),
    .slice_ready(bisnp_ready),
    .results_entered(results_entered),
    .results_left(results_left),
    .port_valid(bisnp_port_valid),
    .port_data(s2m_bisnp_data),
    .port_ready(s2m_bisnp_ready)
  );

  assign s2m_bisnp_valid = bisnp_port_valid & bi_rst_n;

  sf_birsp_route u_birsp_route (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .port_rst_n(bi_rst_n),
    .port_valid(m2s_birsp_valid),
    .port_data(m2s_birsp_data),
    .port_ready(m2s_birsp_ready),
    .slices_on(clamp_enable),
    .slice_valid(birsp_valid),
    .slice_data(birsp_data),
    .slice_drop(birsp_drop),
    .stray_increment(stray_increment)
  );

  // power
  sf_pm_if u_pm_if (
    .clk_pm(clk_pm),
    .rst_n(pm_rst_n),
    .core_rst_n(core_rst_pm_n),
    .pm_slice_on_req(pm_slice_on_req),
    .pm_slice_on_ack(pm_slice_on_ack),
    .request(pm_request),
    .sampled(pm_sampled),
    .ack_level(ack_level)
  );

  assign top_idle = ~|answer_valid & config_idle & ~top_pending;

  sf_seq u_seq (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .pm_rst_n(pm_rst_core_n),
    .pm_request(pm_request),
    .pm_sampled(pm_sampled),
    .ack_level(ack_level),
    .slice_clock_enable(slice_clock_enable),
    .slice_reset_n(slice_reset_n),
    .clamp_enable(clamp_enable),
    .clamp_enable_next(clamp_enable_next),
    .alloc_enable(alloc_enable),
    .sweep_start(sweep_start),
    .clear_start(clear_start),
    .bist_start(bist_start),
    .sweep_done(sweep_done),
    .clear_done(clear_done),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .idle(idle),
    .occupancy_nonzero(occupancy_nonzero),
    .to_slices(to_slices),
    .port_hold(port_hold),
    .ingress_drained(&ingress_drained),
    .top_idle(top_idle),
    .config_idle(config_idle),
    .sent(write_valid & write_ready),
    .accepted(slice_accepted),
    .bist_request(bist_request),
    .steady_on(steady_on),
    .sweep_running(sweep_running),
    .state_code(sequencer_state),
    .bist_status(bist_status),
    .bist_fail_all(bist_fail_all)
  );

  // the slices are also held in reset, from the first clock edge on, while the core is
  assign slice_rst_n = slice_reset_n & core_rst_n;

  // scan: the top's own chains are stitched after placement
  assign scan_out = {4'b0000, slice_scan_out};
  assign unused_scan_in = scan_in[35:32];
  assign unused_stream1_order = {ingress_stalled[1], ingress_advanced[1]};

  // slice 0
  sf_clock_gate u_clock_gate0 (
    .clk(clk_core),
    .enable(slice_clock_enable),
    .test_enable(test_mode),
    .gated_clk(slice_clk[0])
  );

  sf_slice u_slice0 (
    .clk(slice_clk[0]),
    .rst_n(slice_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(raw_scan_out[0]),
    .req_valid(req_valid[0]),
    .req_data(req_data[0]),
    .req_ready(raw_req_ready[0]),
    .res_valid(raw_res_valid[0]),
    .res_data(raw_res_data[0]),
    .res_ready(res_ready[0]),
    .bisnp_valid(raw_bisnp_valid[0]),
    .bisnp_data(raw_bisnp_data[0]),
    .bisnp_ready(bisnp_ready[0]),
    .birsp_valid(birsp_valid[0]),
    .birsp_data(birsp_data),
    .birsp_drop(raw_birsp_drop[0]),
    .alloc_enable(alloc_enable),
    .ld_enable(ld_enable),
    .quota(quota),
    .sweep_start(sweep_start),
    .clear_start(clear_start),
    .bist_start(bist_start),
    .sweep_done(raw_sweep_done[0]),
    .clear_done(raw_clear_done[0]),
    .bist_done(raw_bist_done[0]),
    .bist_fail(raw_bist_fail[0]),
    .idle(raw_idle[0]),
    .occupancy_select(occupancy_select),
    .occupancy_count(raw_occupancy_count[0]),
    .occupancy_nonzero(raw_occupancy_nonzero[0])
  );

  sf_clamp u_clamp0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .enable_next(clamp_enable_next),
    .test_mode(test_mode),
    .slice_scan_out(raw_scan_out[0]),
    .slice_req_ready(raw_req_ready[0]),
    .slice_res_valid(raw_res_valid[0]),
    .slice_res_data(raw_res_data[0]),
    .slice_bisnp_valid(raw_bisnp_valid[0]),
    .slice_bisnp_data(raw_bisnp_data[0]),
    .slice_birsp_drop(raw_birsp_drop[0]),
    .slice_sweep_done(raw_sweep_done[0]),
    .slice_clear_done(raw_clear_done[0]),
    .slice_bist_done(raw_bist_done[0]),
    .slice_bist_fail(raw_bist_fail[0]),
    .slice_idle(raw_idle[0]),
    .slice_occupancy_count(raw_occupancy_count[0]),
    .slice_occupancy_nonzero(raw_occupancy_nonzero[0]),
    .scan_out(slice_scan_out[0]),
    .req_ready(req_ready[0]),
    .res_valid(res_valid[0]),
    .res_data(res_data[0]),
    .bisnp_valid(bisnp_valid[0]),
    .bisnp_data(bisnp_data[0]),
    .birsp_drop(birsp_drop[0]),
    .sweep_done(sweep_done[0]),
    .clear_done(clear_done[0]),
    .bist_done(bist_done[0]),
    .bist_fail(bist_fail[0]),
    .idle(idle[0]),
    .occupancy_count(occupancy_count[0]),
    .occupancy_nonzero(occupancy_nonzero[0])
  );

  // slice 1
  sf_clock_gate u_clock_gate1 (
    .clk(clk_core),
    .enable(slice_clock_enable),
    .test_enable(test_mode),
    .gated_clk(slice_clk[1])
  );

  sf_slice u_slice1 (
    .clk(slice_clk[1]),
    .rst_n(slice_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(raw_scan_out[1]),
    .req_valid(req_valid[1]),
    .req_data(req_data[1]),
    .req_ready(raw_req_ready[1]),
    .res_valid(raw_res_valid[1]),
    .res_data(raw_res_data[1]),
    .res_ready(res_ready[1]),
    .bisnp_valid(raw_bisnp_valid[1]),
    .bisnp_data(raw_bisnp_data[1]),
    .bisnp_ready(bisnp_ready[1]),
    .birsp_valid(birsp_valid[1]),
    .birsp_data(birsp_data),
    .birsp_drop(raw_birsp_drop[1]),
    .alloc_enable(alloc_enable),
    .ld_enable(ld_enable),
    .quota(quota),
    .sweep_start(sweep_start),
    .clear_start(clear_start),
    .bist_start(bist_start),
    .sweep_done(raw_sweep_done[1]),
    .clear_done(raw_clear_done[1]),
    .bist_done(raw_bist_done[1]),
    .bist_fail(raw_bist_fail[1]),
    .idle(raw_idle[1]),
    .occupancy_select(occupancy_select),
    .occupancy_count(raw_occupancy_count[1]),
    .occupancy_nonzero(raw_occupancy_nonzero[1])
  );

  sf_clamp u_clamp1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .enable_next(clamp_enable_next),
    .test_mode(test_mode),
    .slice_scan_out(raw_scan_out[1]),
    .slice_req_ready(raw_req_ready[1]),
    .slice_res_valid(raw_res_valid[1]),
    .slice_res_data(raw_res_data[1]),
    .slice_bisnp_valid(raw_bisnp_valid[1]),
    .slice_bisnp_data(raw_bisnp_data[1]),
    .slice_birsp_drop(raw_birsp_drop[1]),
    .slice_sweep_done(raw_sweep_done[1]),
    .slice_clear_done(raw_clear_done[1]),
    .slice_bist_done(raw_bist_done[1]),
    .slice_bist_fail(raw_bist_fail[1]),
    .slice_idle(raw_idle[1]),
    .slice_occupancy_count(raw_occupancy_count[1]),
    .slice_occupancy_nonzero(raw_occupancy_nonzero[1]),
    .scan_out(slice_scan_out[1]),
    .req_ready(req_ready[1]),
    .res_valid(res_valid[1]),
    .res_data(res_data[1]),
    .bisnp_valid(bisnp_valid[1]),
    .bisnp_data(bisnp_data[1]),
    .birsp_drop(birsp_drop[1]),
    .sweep_done(sweep_done[1]),
    .clear_done(clear_done[1]),
    .bist_done(bist_done[1]),
    .bist_fail(bist_fail[1]),
    .idle(idle[1]),
    .occupancy_count(occupancy_count[1]),
    .occupancy_nonzero(occupancy_nonzero[1])
  );

  // slice 2
  sf_clock_gate u_clock_gate2 (
    .clk(clk_core),
    .enable(slice_clock_enable),
    .test_enable(test_mode),
    .gated_clk(slice_clk[2])
  );

  sf_slice u_slice2 (
    .clk(slice_clk[2]),
    .rst_n(slice_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(raw_scan_out[2]),
    .req_valid(req_valid[2]),
    .req_data(req_data[2]),
    .req_ready(raw_req_ready[2]),
    .res_valid(raw_res_valid[2]),
    .res_data(raw_res_data[2]),
    .res_ready(res_ready[2]),
    .bisnp_valid(raw_bisnp_valid[2]),
    .bisnp_data(raw_bisnp_data[2]),
    .bisnp_ready(bisnp_ready[2]),
    .birsp_valid(birsp_valid[2]),
    .birsp_data(birsp_data),
    .birsp_drop(raw_birsp_drop[2]),
    .alloc_enable(alloc_enable),
    .ld_enable(ld_enable),
    .quota(quota),
    .sweep_start(sweep_start),
    .clear_start(clear_start),
    .bist_start(bist_start),
    .sweep_done(raw_sweep_done[2]),
    .clear_done(raw_clear_done[2]),
    .bist_done(raw_bist_done[2]),
    .bist_fail(raw_bist_fail[2]),
    .idle(raw_idle[2]),
    .occupancy_select(occupancy_select),
    .occupancy_count(raw_occupancy_count[2]),
    .occupancy_nonzero(raw_occupancy_nonzero[2])
  );

  sf_clamp u_clamp2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .enable_next(clamp_enable_next),
    .test_mode(test_mode),
    .slice_scan_out(raw_scan_out[2]),
    .slice_req_ready(raw_req_ready[2]),
    .slice_res_valid(raw_res_valid[2]),
    .slice_res_data(raw_res_data[2]),
    .slice_bisnp_valid(raw_bisnp_valid[2]),
    .slice_bisnp_data(raw_bisnp_data[2]),
    .slice_birsp_drop(raw_birsp_drop[2]),
    .slice_sweep_done(raw_sweep_done[2]),
    .slice_clear_done(raw_clear_done[2]),
    .slice_bist_done(raw_bist_done[2]),
    .slice_bist_fail(raw_bist_fail[2]),
    .slice_idle(raw_idle[2]),
    .slice_occupancy_count(raw_occupancy_count[2]),
    .slice_occupancy_nonzero(raw_occupancy_nonzero[2]),
    .scan_out(slice_scan_out[2]),
    .req_ready(req_ready[2]),
    .res_valid(res_valid[2]),
    .res_data(res_data[2]),
    .bisnp_valid(bisnp_valid[2]),
    .bisnp_data(bisnp_data[2]),
    .birsp_drop(birsp_drop[2]),
    .sweep_done(sweep_done[2]),
    .clear_done(clear_done[2]),
    .bist_done(bist_done[2]),
    .bist_fail(bist_fail[2]),
    .idle(idle[2]),
    .occupancy_count(occupancy_count[2]),
    .occupancy_nonzero(occupancy_nonzero[2])
  );

  // slice 3
  sf_clock_gate u_clock_gate3 (
    .clk(clk_core),
    .enable(slice_clock_enable),
    .test_enable(test_mode),
    .gated_clk(slice_clk[3])
  );

  sf_slice u_slice3 (
    .clk(slice_clk[3]),
    .rst_n(slice_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(raw_scan_out[3]),
    .req_valid(req_valid[3]),
    .req_data(req_data[3]),
    .req_ready(raw_req_ready[3]),
    .res_valid(raw_res_valid[3]),
    .res_data(raw_res_data[3]),
    .res_ready(res_ready[3]),
    .bisnp_valid(raw_bisnp_valid[3]),
    .bisnp_data(raw_bisnp_data[3]),
    .bisnp_ready(bisnp_ready[3]),
    .birsp_valid(birsp_valid[3]),
    .birsp_data(birsp_data),
    .birsp_drop(raw_birsp_drop[3]),
    .alloc_enable(alloc_enable),
    .ld_enable(ld_enable),
    .quota(quota),
    .sweep_start(sweep_start),
    .clear_start(clear_start),
    .bist_start(bist_start),
    .sweep_done(raw_sweep_done[3]),
    .clear_done(raw_clear_done[3]),
    .bist_done(raw_bist_done[3]),
    .bist_fail(raw_bist_fail[3]),
    .idle(raw_idle[3]),
    .occupancy_select(occupancy_select),
    .occupancy_count(raw_occupancy_count[3]),
    .occupancy_nonzero(raw_occupancy_nonzero[3])
  );

  sf_clamp u_clamp3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .enable_next(clamp_enable_next),
    .test_mode(test_mode),
    .slice_scan_out(raw_scan_out[3]),
    .slice_req_ready(raw_req_ready[3]),
    .slice_res_valid(raw_res_valid[3]),
    .slice_res_data(raw_res_data[3]),
    .slice_bisnp_valid(raw_bisnp_valid[3]),
    .slice_bisnp_data(raw_bisnp_data[3]),
    .slice_birsp_drop(raw_birsp_drop[3]),
    .slice_sweep_done(raw_sweep_done[3]),
    .slice_clear_done(raw_clear_done[3]),
    .slice_bist_done(raw_bist_done[3]),
    .slice_bist_fail(raw_bist_fail[3]),
    .slice_idle(raw_idle[3]),
    .slice_occupancy_count(raw_occupancy_count[3]),
    .slice_occupancy_nonzero(raw_occupancy_nonzero[3]),
    .scan_out(slice_scan_out[3]),
    .req_ready(req_ready[3]),
    .res_valid(res_valid[3]),
    .res_data(res_data[3]),
    .bisnp_valid(bisnp_valid[3]),
    .bisnp_data(bisnp_data[3]),
    .birsp_drop(birsp_drop[3]),
    .sweep_done(sweep_done[3]),
    .clear_done(clear_done[3]),
    .bist_done(bist_done[3]),
    .bist_fail(bist_fail[3]),
    .idle(idle[3]),
    .occupancy_count(occupancy_count[3]),
    .occupancy_nonzero(occupancy_nonzero[3])
  );

  // slice 4
  sf_clock_gate u_clock_gate4 (
    .clk(clk_core),
    .enable(slice_clock_enable),
    .test_enable(test_mode),
    .gated_clk(slice_clk[4])
  );

  sf_slice u_slice4 (
    .clk(slice_clk[4]),
    .rst_n(slice_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(raw_scan_out[4]),
    .req_valid(req_valid[4]),
    .req_data(req_data[4]),
    .req_ready(raw_req_ready[4]),
    .res_valid(raw_res_valid[4]),
    .res_data(raw_res_data[4]),
    .res_ready(res_ready[4]),
    .bisnp_valid(raw_bisnp_valid[4]),
    .bisnp_data(raw_bisnp_data[4]),
    .bisnp_ready(bisnp_ready[4]),
    .birsp_valid(birsp_valid[4]),
    .birsp_data(birsp_data),
    .birsp_drop(raw_birsp_drop[4]),
    .alloc_enable(alloc_enable),
    .ld_enable(ld_enable),
    .quota(quota),
    .sweep_start(sweep_start),
    .clear_start(clear_start),
    .bist_start(bist_start),
    .sweep_done(raw_sweep_done[4]),
    .clear_done(raw_clear_done[4]),
    .bist_done(raw_bist_done[4]),
    .bist_fail(raw_bist_fail[4]),
    .idle(raw_idle[4]),
    .occupancy_select(occupancy_select),
    .occupancy_count(raw_occupancy_count[4]),
    .occupancy_nonzero(raw_occupancy_nonzero[4])
  );

  sf_clamp u_clamp4 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .enable_next(clamp_enable_next),
    .test_mode(test_mode),
    .slice_scan_out(raw_scan_out[4]),
    .slice_req_ready(raw_req_ready[4]),
    .slice_res_valid(raw_res_valid[4]),
    .slice_res_data(raw_res_data[4]),
    .slice_bisnp_valid(raw_bisnp_valid[4]),
    .slice_bisnp_data(raw_bisnp_data[4]),
    .slice_birsp_drop(raw_birsp_drop[4]),
    .slice_sweep_done(raw_sweep_done[4]),
    .slice_clear_done(raw_clear_done[4]),
    .slice_bist_done(raw_bist_done[4]),
    .slice_bist_fail(raw_bist_fail[4]),
    .slice_idle(raw_idle[4]),
    .slice_occupancy_count(raw_occupancy_count[4]),
    .slice_occupancy_nonzero(raw_occupancy_nonzero[4]),
    .scan_out(slice_scan_out[4]),
    .req_ready(req_ready[4]),
    .res_valid(res_valid[4]),
    .res_data(res_data[4]),
    .bisnp_valid(bisnp_valid[4]),
    .bisnp_data(bisnp_data[4]),
    .birsp_drop(birsp_drop[4]),
    .sweep_done(sweep_done[4]),
    .clear_done(clear_done[4]),
    .bist_done(bist_done[4]),
    .bist_fail(bist_fail[4]),
    .idle(idle[4]),
    .occupancy_count(occupancy_count[4]),
    .occupancy_nonzero(occupancy_nonzero[4])
  );

  // slice 5
  sf_clock_gate u_clock_gate5 (
    .clk(clk_core),
    .enable(slice_clock_enable),
    .test_enable(test_mode),
    .gated_clk(slice_clk[5])
  );

  sf_slice u_slice5 (
    .clk(slice_clk[5]),
    .rst_n(slice_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(raw_scan_out[5]),
    .req_valid(req_valid[5]),
    .req_data(req_data[5]),
    .req_ready(raw_req_ready[5]),
    .res_valid(raw_res_valid[5]),
    .res_data(raw_res_data[5]),
    .res_ready(res_ready[5]),
    .bisnp_valid(raw_bisnp_valid[5]),
    .bisnp_data(raw_bisnp_data[5]),
    .bisnp_ready(bisnp_ready[5]),
    .birsp_valid(birsp_valid[5]),
    .birsp_data(birsp_data),
    .birsp_drop(raw_birsp_drop[5]),
    .alloc_enable(alloc_enable),
    .ld_enable(ld_enable),
    .quota(quota),
    .sweep_start(sweep_start),
    .clear_start(clear_start),
    .bist_start(bist_start),
    .sweep_done(raw_sweep_done[5]),
    .clear_done(raw_clear_done[5]),
    .bist_done(raw_bist_done[5]),
    .bist_fail(raw_bist_fail[5]),
    .idle(raw_idle[5]),
    .occupancy_select(occupancy_select),
    .occupancy_count(raw_occupancy_count[5]),
    .occupancy_nonzero(raw_occupancy_nonzero[5])
  );

  sf_clamp u_clamp5 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .enable_next(clamp_enable_next),
    .test_mode(test_mode),
    .slice_scan_out(raw_scan_out[5]),
    .slice_req_ready(raw_req_ready[5]),
    .slice_res_valid(raw_res_valid[5]),
    .slice_res_data(raw_res_data[5]),
    .slice_bisnp_valid(raw_bisnp_valid[5]),
    .slice_bisnp_data(raw_bisnp_data[5]),
    .slice_birsp_drop(raw_birsp_drop[5]),
    .slice_sweep_done(raw_sweep_done[5]),
    .slice_clear_done(raw_clear_done[5]),
    .slice_bist_done(raw_bist_done[5]),
    .slice_bist_fail(raw_bist_fail[5]),
    .slice_idle(raw_idle[5]),
    .slice_occupancy_count(raw_occupancy_count[5]),
    .slice_occupancy_nonzero(raw_occupancy_nonzero[5]),
    .scan_out(slice_scan_out[5]),
    .req_ready(req_ready[5]),
    .res_valid(res_valid[5]),
    .res_data(res_data[5]),
    .bisnp_valid(bisnp_valid[5]),
    .bisnp_data(bisnp_data[5]),
    .birsp_drop(birsp_drop[5]),
    .sweep_done(sweep_done[5]),
    .clear_done(clear_done[5]),
    .bist_done(bist_done[5]),
    .bist_fail(bist_fail[5]),
    .idle(idle[5]),
    .occupancy_count(occupancy_count[5]),
    .occupancy_nonzero(occupancy_nonzero[5])
  );

  // slice 6
  sf_clock_gate u_clock_gate6 (
    .clk(clk_core),
    .enable(slice_clock_enable),
    .test_enable(test_mode),
    .gated_clk(slice_clk[6])
  );

  sf_slice u_slice6 (
    .clk(slice_clk[6]),
    .rst_n(slice_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(raw_scan_out[6]),
    .req_valid(req_valid[6]),
    .req_data(req_data[6]),
    .req_ready(raw_req_ready[6]),
    .res_valid(raw_res_valid[6]),
    .res_data(raw_res_data[6]),
    .res_ready(res_ready[6]),
    .bisnp_valid(raw_bisnp_valid[6]),
    .bisnp_data(raw_bisnp_data[6]),
    .bisnp_ready(bisnp_ready[6]),
    .birsp_valid(birsp_valid[6]),
    .birsp_data(birsp_data),
    .birsp_drop(raw_birsp_drop[6]),
    .alloc_enable(alloc_enable),
    .ld_enable(ld_enable),
    .quota(quota),
    .sweep_start(sweep_start),
    .clear_start(clear_start),
    .bist_start(bist_start),
    .sweep_done(raw_sweep_done[6]),
    .clear_done(raw_clear_done[6]),
    .bist_done(raw_bist_done[6]),
    .bist_fail(raw_bist_fail[6]),
    .idle(raw_idle[6]),
    .occupancy_select(occupancy_select),
    .occupancy_count(raw_occupancy_count[6]),
    .occupancy_nonzero(raw_occupancy_nonzero[6])
  );

  sf_clamp u_clamp6 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .enable_next(clamp_enable_next),
    .test_mode(test_mode),
    .slice_scan_out(raw_scan_out[6]),
    .slice_req_ready(raw_req_ready[6]),
    .slice_res_valid(raw_res_valid[6]),
    .slice_res_data(raw_res_data[6]),
    .slice_bisnp_valid(raw_bisnp_valid[6]),
    .slice_bisnp_data(raw_bisnp_data[6]),
    .slice_birsp_drop(raw_birsp_drop[6]),
    .slice_sweep_done(raw_sweep_done[6]),
    .slice_clear_done(raw_clear_done[6]),
    .slice_bist_done(raw_bist_done[6]),
    .slice_bist_fail(raw_bist_fail[6]),
    .slice_idle(raw_idle[6]),
    .slice_occupancy_count(raw_occupancy_count[6]),
    .slice_occupancy_nonzero(raw_occupancy_nonzero[6]),
    .scan_out(slice_scan_out[6]),
    .req_ready(req_ready[6]),
    .res_valid(res_valid[6]),
    .res_data(res_data[6]),
    .bisnp_valid(bisnp_valid[6]),
    .bisnp_data(bisnp_data[6]),
    .birsp_drop(birsp_drop[6]),
    .sweep_done(sweep_done[6]),
    .clear_done(clear_done[6]),
    .bist_done(bist_done[6]),
    .bist_fail(bist_fail[6]),
    .idle(idle[6]),
    .occupancy_count(occupancy_count[6]),
    .occupancy_nonzero(occupancy_nonzero[6])
  );

  // slice 7
  sf_clock_gate u_clock_gate7 (
    .clk(clk_core),
    .enable(slice_clock_enable),
    .test_enable(test_mode),
    .gated_clk(slice_clk[7])
  );

  sf_slice u_slice7 (
    .clk(slice_clk[7]),
    .rst_n(slice_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(raw_scan_out[7]),
    .req_valid(req_valid[7]),
    .req_data(req_data[7]),
    .req_ready(raw_req_ready[7]),
    .res_valid(raw_res_valid[7]),
    .res_data(raw_res_data[7]),
    .res_ready(res_ready[7]),
    .bisnp_valid(raw_bisnp_valid[7]),
    .bisnp_data(raw_bisnp_data[7]),
    .bisnp_ready(bisnp_ready[7]),
    .birsp_valid(birsp_valid[7]),
    .birsp_data(birsp_data),
    .birsp_drop(raw_birsp_drop[7]),
    .alloc_enable(alloc_enable),
    .ld_enable(ld_enable),
    .quota(quota),
    .sweep_start(sweep_start),
    .clear_start(clear_start),
    .bist_start(bist_start),
    .sweep_done(raw_sweep_done[7]),
    .clear_done(raw_clear_done[7]),
    .bist_done(raw_bist_done[7]),
    .bist_fail(raw_bist_fail[7]),
    .idle(raw_idle[7]),
    .occupancy_select(occupancy_select),
    .occupancy_count(raw_occupancy_count[7]),
    .occupancy_nonzero(raw_occupancy_nonzero[7])
  );

  sf_clamp u_clamp7 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .enable_next(clamp_enable_next),
    .test_mode(test_mode),
    .slice_scan_out(raw_scan_out[7]),
    .slice_req_ready(raw_req_ready[7]),
    .slice_res_valid(raw_res_valid[7]),
    .slice_res_data(raw_res_data[7]),
    .slice_bisnp_valid(raw_bisnp_valid[7]),
    .slice_bisnp_data(raw_bisnp_data[7]),
    .slice_birsp_drop(raw_birsp_drop[7]),
    .slice_sweep_done(raw_sweep_done[7]),
    .slice_clear_done(raw_clear_done[7]),
    .slice_bist_done(raw_bist_done[7]),
    .slice_bist_fail(raw_bist_fail[7]),
    .slice_idle(raw_idle[7]),
    .slice_occupancy_count(raw_occupancy_count[7]),
    .slice_occupancy_nonzero(raw_occupancy_nonzero[7]),
    .scan_out(slice_scan_out[7]),
    .req_ready(req_ready[7]),
    .res_valid(res_valid[7]),
    .res_data(res_data[7]),
    .bisnp_valid(bisnp_valid[7]),
    .bisnp_data(bisnp_data[7]),
    .birsp_drop(birsp_drop[7]),
    .sweep_done(sweep_done[7]),
    .clear_done(clear_done[7]),
    .bist_done(bist_done[7]),
    .bist_fail(bist_fail[7]),
    .idle(idle[7]),
    .occupancy_count(occupancy_count[7]),
    .occupancy_nonzero(occupancy_nonzero[7])
  );

endmodule
