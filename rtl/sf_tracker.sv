module sf_tracker
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // hold decision for the request at stage 4
  input  logic r4_valid,
  input  logic [SOP_W-1:0] r4_op,
  input  logic r4_replay,
  input  logic [REPLAY_INDEX_W-1:0] r4_slot,
  input  logic stall,
  output logic hold,

  // allocation: the lookup first, then the sweeper
  input  logic lookup_wants,
  input  logic lookup_alloc,
  input  logic [SOP_KEY_W-1:0] lookup_key,
  input  logic [LD_W-1:0] lookup_ld,
  input  logic sweep_alloc,
  input  logic [SOP_KEY_W-1:0] sweep_key,
  input  logic [LD_W-1:0] sweep_ld,
  output logic sweep_grant,
  output logic tracker_free,

  // results still in the slice, for BISnp order
  input  logic [$clog2(RESULT_SLOTS+1)-1:0] results_pending_next,
  input  logic result_taken,

  // BISnp
  input  logic bisnp_load_ready,
  output logic bisnp_load,
  output logic [SBISNP_W-1:0] bisnp_load_data,
  input  logic bisnp_sent,
  input  logic [ENTRY_W-1:0] bisnp_sent_entry,

  // BIRsp
  input  logic birsp_valid,
  input  logic [SBIRSP_W-1:0] birsp_data,
  output logic birsp_drop,

  // replay queue
  output logic replay_offer_valid,
  output logic [SOP_W-1:0] replay_offer_op,
  output logic [REPLAY_INDEX_W-1:0] replay_offer_slot,
  input  logic replay_take,
  output logic tracker_empty,
  output logic replay_empty
);

  localparam int AHEAD_W = $clog2(RESULT_SLOTS + 1);
  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_PENDING = 2'd1;
  localparam logic [1:0] ENTRY_ISSUED = 2'd2;
  localparam logic [1:0] ENTRY_SENT = 2'd3;
  localparam logic [1:0] SLOT_WAIT = 2'd0;
  localparam logic [1:0] SLOT_READY = 2'd1;
  localparam logic [1:0] SLOT_INFLIGHT = 2'd2;

  // tracker entries
  logic [1:0] entry_state [TRACKER_DEPTH];
  logic [SOP_KEY_W-1:0] entry_key [TRACKER_DEPTH];
  logic [LD_W-1:0] entry_ld [TRACKER_DEPTH];
  logic [AHEAD_W-1:0] entry_ahead [TRACKER_DEPTH];

  // replay slots
  logic [REPLAY_DEPTH-1:0] slot_valid;
  logic [1:0] slot_state [REPLAY_DEPTH];
  logic [SOP_W-1:0] slot_op [REPLAY_DEPTH];
  logic [ENTRY_W-1:0] slot_wait [REPLAY_DEPTH];
  logic [REPLAY_DEPTH-1:0] slot_ahead [REPLAY_DEPTH];

  logic response_valid;
  logic [ENTRY_W-1:0] response_entry;
  logic [LD_W-1:0] response_ld;
  logic response_ok;
  logic release_valid;
  logic [ENTRY_W-1:0] release_entry;
  logic [TRACKER_DEPTH-1:0] releasing;

  function automatic logic [TRACKER_DEPTH-1:0] first_entry(input logic [TRACKER_DEPTH-1:0] candidates);
    logic [TRACKER_DEPTH-1:0] onehot;
    logic found;
    onehot = '0;
    found = 1'b0;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (candidates[entry] && !found) begin
        onehot[entry] = 1'b1;
        found = 1'b1;
      end
    end
    return onehot;
  endfunction

  // free entry, chosen a cycle ahead among the free and the releasing
  logic [TRACKER_DEPTH-1:0] entry_free;
  logic [TRACKER_DEPTH-1:0] free_pick;
  logic alloc;
  logic [SOP_KEY_W-1:0] alloc_key;
  logic [LD_W-1:0] alloc_ld;

  always_comb begin
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      entry_free[entry] = entry_state[entry] == ENTRY_FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pick <= TRACKER_DEPTH'(1);
    end else begin
      free_pick <= first_entry((entry_free & ~(free_pick & {TRACKER_DEPTH{alloc}})) | releasing);
    end
  end

  assign tracker_empty = &entry_free;

  // free-entry flag kept as a register, because the stall depends on it
  logic [ENTRY_W-1:0] free_count;
  logic [ENTRY_W-1:0] free_count_next;

  assign free_count_next = free_count - {{(ENTRY_W-1){1'b0}}, alloc} + {{(ENTRY_W-1){1'b0}}, release_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= ENTRY_W'(TRACKER_DEPTH);
      tracker_free <= 1'b1;
    end else begin
      free_count <= free_count_next;
      tracker_free <= free_count_next != '0;
    end
  end

  assign sweep_grant = sweep_alloc & tracker_free & ~lookup_wants;
  assign alloc = lookup_alloc | sweep_grant;
  assign alloc_key = lookup_alloc ? lookup_key : sweep_key;
  assign alloc_ld = lookup_alloc ? lookup_ld : sweep_ld;

  // BIRsp: register, check, then release

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= birsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (birsp_valid) begin
      response_entry <= birsp_data[SBIRSP_ENTRY_LSB +: ENTRY_W];
      response_ld <= birsp_data[SBIRSP_LD_LSB +: LD_W];
    end
  end

  // out of range, free, not yet sent, another LD, or a repeat of the one releasing
  always_comb begin
    response_ok = 1'b0;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (response_entry == entry[ENTRY_W-1:0]) begin
        response_ok = (entry_state[entry] == ENTRY_SENT) && (entry_ld[entry] == response_ld);
      end
    end
    if (release_valid && (release_entry == response_entry)) begin
      response_ok = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      birsp_drop <= 1'b0;
    end else begin
      release_valid <= response_valid & response_ok;
      birsp_drop <= response_valid & ~response_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      release_entry <= response_entry;
    end
  end

  always_comb begin
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      releasing[entry] = release_valid && (release_entry == entry[ENTRY_W-1:0]);
    end
  end

  // hold decision: tracker match for every request, queue match for new ones
  logic [SOP_KEY_W-1:0] key;
  logic [TRACKER_DEPTH-1:0] tracker_match;
  logic [REPLAY_DEPTH-1:0] queue_match;
  logic [ENTRY_W-1:0] match_index;
  logic held;
  logic replay_passes;
  logic new_held;

  assign key = r4_op[SOP_KEY_W-1:0];

  always_comb begin
    match_index = '0;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      tracker_match[entry] = (entry_state[entry] != ENTRY_FREE) && !releasing[entry] && (entry_key[entry] == key);
      if (tracker_match[entry]) begin
        match_index = match_index | entry[ENTRY_W-1:0];
      end
    end
    for (int slot = 0; slot < REPLAY_DEPTH; slot++) begin
      queue_match[slot] = slot_valid[slot] && (slot_op[slot][SOP_KEY_W-1:0] == key);
    end
  end

  assign hold = (|tracker_match) | (~r4_replay & (|queue_match));
  assign held = r4_valid & ~stall & hold;
  assign new_held = held & ~r4_replay;
  assign replay_passes = r4_valid & ~stall & ~hold & r4_replay;

  // free replay slot
  logic [REPLAY_INDEX_W-1:0] slot_free_index;

  always_comb begin
    slot_free_index = '0;
    for (int slot = REPLAY_DEPTH - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        slot_free_index = slot[REPLAY_INDEX_W-1:0];
      end
    end
  end

  // replay choice, registered: a ready slot with nothing older for its line
  logic [REPLAY_INDEX_W-1:0] offer_index;
  logic offer_found;
  logic [REPLAY_INDEX_W-1:0] offer_next;

  always_comb begin
    offer_found = 1'b0;
    offer_next = '0;
    for (int slot = REPLAY_DEPTH - 1; slot >= 0; slot--) begin
      if (slot_valid[slot] && (slot_state[slot] == SLOT_READY) && (slot_ahead[slot] == '0)
          && !(replay_take && (offer_index == slot[REPLAY_INDEX_W-1:0]))) begin
        offer_found = 1'b1;
        offer_next = slot[REPLAY_INDEX_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_offer_valid <= 1'b0;
    end else begin
      replay_offer_valid <= offer_found;
    end
  end

  always_ff @(posedge clk) begin
    offer_index <= offer_next;
  end

  assign replay_offer_op = slot_op[offer_index];
  assign replay_offer_slot = offer_index;

  // replay slots
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < REPLAY_DEPTH; slot++) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
      end else if (new_held && (slot_free_index == slot[REPLAY_INDEX_W-1:0])) begin
        slot_valid[slot] <= 1'b1;
      end else if (replay_passes && (r4_slot == slot[REPLAY_INDEX_W-1:0])) begin
        slot_valid[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < REPLAY_DEPTH; slot++) begin
      // the free slot takes every new request at stage 4 and is kept only if it is held
      if (r4_valid && !r4_replay && (slot_free_index == slot[REPLAY_INDEX_W-1:0])) begin
        slot_op[slot] <= r4_op;
        slot_ahead[slot] <= queue_match;
        slot_wait[slot] <= match_index;
        slot_state[slot] <= (|tracker_match) ? SLOT_WAIT : SLOT_READY;
      end else begin
        if (held && r4_replay && (r4_slot == slot[REPLAY_INDEX_W-1:0])) begin
          slot_wait[slot] <= match_index;
          slot_state[slot] <= SLOT_WAIT;
        end else if (replay_take && (offer_index == slot[REPLAY_INDEX_W-1:0])) begin
          slot_state[slot] <= SLOT_INFLIGHT;
        end else if (release_valid && (slot_state[slot] == SLOT_WAIT) && (slot_wait[slot] == release_entry)) begin
          slot_state[slot] <= SLOT_READY;
        end
        if (replay_passes) begin
          slot_ahead[slot][r4_slot] <= 1'b0;
        end
      end
    end
  end

  assign replay_empty = slot_valid == '0;

  // BISnp choice, registered: pending, with every earlier result gone
  logic [TRACKER_DEPTH-1:0] bisnp_ready_entries;
  logic [TRACKER_DEPTH-1:0] bisnp_next;
  logic [TRACKER_DEPTH-1:0] bisnp_pick;
  logic [ENTRY_W-1:0] bisnp_next_index;
  logic [ENTRY_W-1:0] bisnp_index;
  logic bisnp_candidate;
  logic [SOP_KEY_W-1:0] bisnp_key;
  logic [LD_W-1:0] bisnp_ld;

  always_comb begin
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      bisnp_ready_entries[entry] = (entry_state[entry] == ENTRY_PENDING) && (entry_ahead[entry] == '0)
                                 && !(bisnp_load && bisnp_pick[entry]);
    end
    bisnp_next = first_entry(bisnp_ready_entries);
    bisnp_next_index = '0;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (bisnp_next[entry]) begin
        bisnp_next_index = bisnp_next_index | entry[ENTRY_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bisnp_candidate <= 1'b0;
      bisnp_pick <= '0;
    end else begin
      bisnp_candidate <= |bisnp_ready_entries;
      bisnp_pick <= bisnp_next;
    end
  end

  always_ff @(posedge clk) begin
    bisnp_index <= bisnp_next_index;
  end

  always_comb begin
    bisnp_key = '0;
    bisnp_ld = '0;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (bisnp_pick[entry]) begin
        bisnp_key = bisnp_key | entry_key[entry];
        bisnp_ld = bisnp_ld | entry_ld[entry];
      end
    end
    bisnp_load_data = '0;
    bisnp_load_data[SBISNP_ENTRY_LSB +: ENTRY_W] = bisnp_index;
    bisnp_load_data[SBISNP_LD_LSB +: LD_W] = bisnp_ld;
    bisnp_load_data[SBISNP_TAG_LSB +: TAG_W] = bisnp_key[SOP_TAG_LSB +: TAG_W];
    bisnp_load_data[SBISNP_SETADDR_LSB +: SET_W] = bisnp_key[SOP_SET_LSB +: SET_W] ^ fold9(bisnp_key[SOP_TAG_LSB +: TAG_W]);
  end

  assign bisnp_load = bisnp_candidate & bisnp_load_ready;

  // entry states
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (!rst_n) begin
        entry_state[entry] <= ENTRY_FREE;
      end else if (alloc && free_pick[entry]) begin
        entry_state[entry] <= ENTRY_PENDING;
      end else if (releasing[entry]) begin
        entry_state[entry] <= ENTRY_FREE;
      end else if (bisnp_load && bisnp_pick[entry]) begin
        entry_state[entry] <= ENTRY_ISSUED;
      end else if (bisnp_sent && (bisnp_sent_entry == entry[ENTRY_W-1:0])) begin
        entry_state[entry] <= ENTRY_SENT;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (alloc && free_pick[entry]) begin
        entry_key[entry] <= alloc_key;
        entry_ld[entry] <= alloc_ld;
        entry_ahead[entry] <= results_pending_next;
      end else if (result_taken && (entry_ahead[entry] != '0)) begin
        entry_ahead[entry] <= entry_ahead[entry] - 1'b1;
      end
    end
  end

  // a held request always finds a slot, a held replay always has an entry to wait on
  always_ff @(posedge clk) begin
    if (rst_n) begin
      new_held_has_slot: assert (!new_held || !(&slot_valid));
      replay_held_on_entry: assert (!(held && r4_replay) || (|tracker_match));
      one_entry_per_line: assert (!r4_valid || ((tracker_match & (tracker_match - 1'b1)) == '0));
      alloc_needs_free: assert (!alloc || (|(free_pick & entry_free)));
    end
  end

endmodule
