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

  // set hash and input
  logic replay_offer_valid;
  logic [SOP_W-1:0] replay_offer_op;
  logic [REPLAY_INDEX_W-1:0] replay_offer_slot;
  logic replay_take;
  logic [3:0] pipe_valid;
  logic [4*SET_W-1:0] pipe_set;
  logic sweep_lock;
  logic [SET_W-1:0] sweep_set;
  logic [1:0] bank_busy;
  logic maintenance;
  logic stall;
  logic hold;
  logic result_taken;
  logic read_issue;
  logic [SET_W-1:0] read_set;
  logic r4_valid;
  logic [SOP_W-1:0] r4_op;
  logic r4_replay;
  logic [REPLAY_INDEX_W-1:0] r4_slot;
  logic hash_busy;

  // tag path
  logic [1:0] write_claim;
  logic write_valid;
  logic [SET_W-1:0] write_set;
  logic [3:0] write_mask;
  logic [SET_DATA_W-1:0] write_data;
  logic sweep_request;
  logic sweep_write;
  logic sweep_port_grant;
  logic clear_write;
  logic [7:0] clear_row;
  logic [2:0] clear_sram;
  logic bist_active;
  logic bist_enable;
  logic bist_write;
  logic [7:0] bist_row;
  logic [2:0] bist_sram;
  logic bist_value;
  logic bist_capture;
  logic [SET_DATA_W-1:0] bank_data [2];
  logic [2*SET_DATA_W-1:0] read_words;
  logic r7_valid;
  logic [SOP_W-1:0] r7_op;
  logic [SET_DATA_W-1:0] r7_data;
  logic [WAYS-1:0] r7_hit;
  logic r7_any_hit;
  logic r7_hit_own;
  logic r7_miss_cached;
  logic r7_claim;
  logic [LD_COUNT-1:0] r7_ld_select;
  logic [WAYS-1:0] r7_victim;
  logic [LD_W-1:0] r7_victim_ld;
  logic [LD_COUNT-1:0] r7_victim_ld_select;
  logic r7_any_invalid;
  logic [WAYS-1:0] r7_own_first;
  logic r7_any_own;
  logic tag_busy;

  // victim selection, tracker, output
  logic tracker_free;
  logic lookup_wants;
  logic result_valid;
  logic [SRES_W-1:0] result_data;
  logic lookup_alloc;
  logic [SOP_KEY_W-1:0] lookup_key;
  logic [LD_W-1:0] lookup_ld;
  logic sweep_alloc;
  logic [SOP_KEY_W-1:0] sweep_key;
  logic [LD_W-1:0] sweep_ld;
  logic sweep_alloc_grant;
  logic sweep_release;
  logic [$clog2(RESULT_SLOTS+1)-1:0] results_pending_next;
  logic bisnp_load_ready;
  logic bisnp_load;
  logic [SBISNP_W-1:0] bisnp_load_data;
  logic bisnp_sent;
  logic [ENTRY_W-1:0] bisnp_sent_entry;
  logic tracker_empty;
  logic replay_empty;
  logic out_busy;
  logic unused_scan;

  // scan chains are stitched after placement
  assign scan_out = '0;
  assign unused_scan = ^{scan_en, scan_in};

  assign maintenance = bist_active | clear_write;

  sf_hash u_hash (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .ld_enable(ld_enable),
    .replay_offer_valid(replay_offer_valid),
    .replay_offer_op(replay_offer_op),
    .replay_offer_slot(replay_offer_slot),
    .replay_take(replay_take),
    .pipe_valid(pipe_valid),
    .pipe_set(pipe_set),
    .sweep_lock(sweep_lock),
    .sweep_set(sweep_set),
    .bank_busy(bank_busy),
    .maintenance(maintenance),
    .stall(stall),
    .hold(hold),
    .result_taken(result_taken),
    .read_issue(read_issue),
    .read_set(read_set),
    .r4_valid(r4_valid),
    .r4_op(r4_op),
    .r4_replay(r4_replay),
    .r4_slot(r4_slot),
    .busy(hash_busy)
  );

  sf_tag u_tag (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .read_issue(read_issue),
    .read_set(read_set),
    .r4_valid(r4_valid),
    .r4_op(r4_op),
    .hold(hold),
    .stall(stall),
    .write_claim(write_claim),
    .write_valid(write_valid),
    .write_set(write_set),
    .write_mask(write_mask),
    .write_data(write_data),
    .sweep_request(sweep_request),
    .sweep_write(sweep_write),
    .sweep_set(sweep_set),
    .sweep_grant(sweep_port_grant),
    .clear_write(clear_write),
    .clear_row(clear_row),
    .clear_sram(clear_sram),
    .bist_active(bist_active),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_row(bist_row),
    .bist_sram(bist_sram),
    .bist_value(bist_value),
    .bist_capture(bist_capture),
    .bank_data(bank_data),
    .read_words(read_words),
    .pipe_valid(pipe_valid),
    .pipe_set(pipe_set),
    .bank_busy(bank_busy),
    .r7_valid(r7_valid),
    .r7_op(r7_op),
    .r7_data(r7_data),
    .r7_hit(r7_hit),
    .r7_any_hit(r7_any_hit),
    .r7_hit_own(r7_hit_own),
    .r7_miss_cached(r7_miss_cached),
    .r7_claim(r7_claim),
    .r7_ld_select(r7_ld_select),
    .r7_victim(r7_victim),
    .r7_victim_ld(r7_victim_ld),
    .r7_victim_ld_select(r7_victim_ld_select),
    .r7_any_invalid(r7_any_invalid),
    .r7_own_first(r7_own_first),
    .r7_any_own(r7_any_own),
    .busy(tag_busy)
  );

  sf_victim u_victim (
    .clk(clk),
    .rst_n(rst_n),
    .r7_valid(r7_valid),
    .r7_op(r7_op),
    .r7_data(r7_data),
    .r7_hit(r7_hit),
    .r7_any_hit(r7_any_hit),
    .r7_hit_own(r7_hit_own),
    .r7_miss_cached(r7_miss_cached),
    .r7_claim(r7_claim),
    .r7_ld_select(r7_ld_select),
    .r7_victim(r7_victim),
    .r7_victim_ld(r7_victim_ld),
    .r7_victim_ld_select(r7_victim_ld_select),
    .r7_any_invalid(r7_any_invalid),
    .r7_own_first(r7_own_first),
    .r7_any_own(r7_any_own),
    .alloc_enable(alloc_enable),
    .quota(quota),
    .tracker_free(tracker_free),
    .stall(stall),
    .wants_entry(lookup_wants),
    .write_claim(write_claim),
    .write_valid(write_valid),
    .write_set(write_set),
    .write_mask(write_mask),
    .write_data(write_data),
    .result_valid(result_valid),
    .result_data(result_data),
    .alloc_valid(lookup_alloc),
    .alloc_key(lookup_key),
    .alloc_ld(lookup_ld),
    .sweep_release(sweep_release),
    .sweep_release_ld(sweep_ld),
    .occupancy_select(occupancy_select),
    .occupancy_count(occupancy_count),
    .occupancy_nonzero(occupancy_nonzero)
  );

  sf_tracker u_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .r4_valid(r4_valid),
    .r4_op(r4_op),
    .r4_replay(r4_replay),
    .r4_slot(r4_slot),
    .stall(stall),
    .hold(hold),
    .lookup_wants(lookup_wants),
    .lookup_alloc(lookup_alloc),
    .lookup_key(lookup_key),
    .lookup_ld(lookup_ld),
    .sweep_alloc(sweep_alloc),
    .sweep_key(sweep_key),
    .sweep_ld(sweep_ld),
    .sweep_grant(sweep_alloc_grant),
    .tracker_free(tracker_free),
    .results_pending_next(results_pending_next),
    .result_taken(result_taken),
    .bisnp_load_ready(bisnp_load_ready),
    .bisnp_load(bisnp_load),
    .bisnp_load_data(bisnp_load_data),
    .bisnp_sent(bisnp_sent),
    .bisnp_sent_entry(bisnp_sent_entry),
    .birsp_valid(birsp_valid),
    .birsp_data(birsp_data),
    .birsp_drop(birsp_drop),
    .replay_offer_valid(replay_offer_valid),
    .replay_offer_op(replay_offer_op),
    .replay_offer_slot(replay_offer_slot),
    .replay_take(replay_take),
    .tracker_empty(tracker_empty),
    .replay_empty(replay_empty)
  );

  sf_sweep u_sweep (
    .clk(clk),
    .rst_n(rst_n),
    .sweep_start(sweep_start),
    .clear_start(clear_start),
    .r4_valid(r4_valid),
    .r4_set(r4_op[SOP_SET_LSB +: SET_W]),
    .pipe_valid(pipe_valid),
    .pipe_set(pipe_set),
    .sweep_request(sweep_request),
    .sweep_write(sweep_write),
    .sweep_set(sweep_set),
    .sweep_grant(sweep_port_grant),
    .bank_data(bank_data),
    .sweep_lock(sweep_lock),
    .sweep_alloc(sweep_alloc),
    .sweep_key(sweep_key),
    .sweep_ld(sweep_ld),
    .sweep_alloc_grant(sweep_alloc_grant),
    .sweep_release(sweep_release),
    .tracker_empty(tracker_empty),
    .replay_empty(replay_empty),
    .clear_write(clear_write),
    .clear_row(clear_row),
    .clear_sram(clear_sram),
    .sweep_done(sweep_done),
    .clear_done(clear_done)
  );

  sf_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .bist_start(bist_start),
    .bist_active(bist_active),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_row(bist_row),
    .bist_sram(bist_sram),
    .bist_value(bist_value),
    .bist_capture(bist_capture),
    .read_words(read_words),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  sf_out u_out (
    .clk(clk),
    .rst_n(rst_n),
    .result_valid(result_valid),
    .result_data(result_data),
    .results_pending_next(results_pending_next),
    .result_taken(result_taken),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .bisnp_load(bisnp_load),
    .bisnp_load_data(bisnp_load_data),
    .bisnp_load_ready(bisnp_load_ready),
    .bisnp_sent(bisnp_sent),
    .bisnp_sent_entry(bisnp_sent_entry),
    .bisnp_valid(bisnp_valid),
    .bisnp_data(bisnp_data),
    .bisnp_ready(bisnp_ready),
    .busy(out_busy)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= ~hash_busy & ~tag_busy & ~out_busy & tracker_empty & replay_empty;
    end
  end

endmodule
