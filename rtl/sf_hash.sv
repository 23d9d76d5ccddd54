module sf_hash
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // requests from the spine queue
  input  logic req_valid,
  input  logic [SREQ_W-1:0] req_data,
  output logic req_ready,
  input  logic [LD_COUNT-1:0] ld_enable,

  // replay queue
  input  logic replay_offer_valid,
  input  logic [SOP_W-1:0] replay_offer_op,
  input  logic [REPLAY_INDEX_W-1:0] replay_offer_slot,
  output logic replay_take,

  // sets still ahead of their write-back
  input  logic [3:0] pipe_valid,
  input  logic [4*SET_W-1:0] pipe_set,
  input  logic sweep_lock,
  input  logic [SET_W-1:0] sweep_set,
  input  logic [1:0] bank_busy,
  input  logic maintenance,
  input  logic stall,
  input  logic hold,
  input  logic result_taken,

  // read issue into the bank port
  output logic read_issue,
  output logic [SET_W-1:0] read_set,

  // hold-decision stage
  output logic r4_valid,
  output logic [SOP_W-1:0] r4_op,
  output logic r4_replay,
  output logic [REPLAY_INDEX_W-1:0] r4_slot,
  output logic busy
);

  logic [1:0] input_count;
  logic [1:0] input_count_next;
  logic [SOP_W-1:0] input_op [2];
  logic [SOP_W-1:0] arriving_op;
  logic [TAG_W-1:0] arriving_tag;
  logic [1:0] arriving_meta;
  logic push;
  logic pop_new;

  logic replay_valid;
  logic [SOP_W-1:0] replay_op;
  logic [REPLAY_INDEX_W-1:0] replay_slot;
  logic pop_replay;

  logic candidate_valid;
  logic [SOP_W-1:0] candidate_op;
  logic [SET_W-1:0] candidate_set;
  logic interlock;
  logic advance;
  logic r4_moves;

  logic [$clog2(RESULT_SLOTS+1)-1:0] reserved;
  logic credit;
  logic [REPLAY_INDEX_W:0] spare;
  logic [REPLAY_INDEX_W:0] spare_next;

  // hash at the input: set a[17:9] ^ fold9(tag), meta 01 taken as I
  assign arriving_tag = req_data[SREQ_LINE_LSB + 12 +: TAG_W];
  assign arriving_meta = (req_data[SREQ_META_LSB +: 2] == 2'b01) ? META_I : req_data[SREQ_META_LSB +: 2];
  assign arriving_op[SOP_SET_LSB +: SET_W] = req_data[SREQ_LINE_LSB + 3 +: SET_W] ^ fold9(arriving_tag);
  assign arriving_op[SOP_TAG_LSB +: TAG_W] = arriving_tag;
  assign arriving_op[SOP_CXL_LSB +: CXL_TAG_W] = req_data[SREQ_TAG_LSB +: CXL_TAG_W];
  assign arriving_op[SOP_META_LSB +: 2] = arriving_meta;
  assign arriving_op[SOP_LD_LSB +: LD_W] = req_data[SREQ_LD_LSB +: LD_W];
  assign arriving_op[SOP_STREAM_BIT] = req_data[SREQ_STREAM_BIT];

  // The LD enable is taken as the request enters, so that a later write on
  // its stream does not change it. A replay keeps the value it entered with.
  assign arriving_op[SOP_ENABLE_BIT] = ld_enable[req_data[SREQ_LD_LSB +: LD_W]];

  // A held request always finds a replay slot: spare counts the free slots
  // less the new requests not yet past the hold decision. A replay keeps its
  // own slot, so any request that passes stage 5 unheld gives one back.
  assign push = req_valid & req_ready;
  assign input_count_next = input_count + {1'b0, push} - {1'b0, pop_new};
  assign spare_next = spare - {{REPLAY_INDEX_W{1'b0}}, push} + {{REPLAY_INDEX_W{1'b0}}, r4_moves & ~hold};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare <= REPLAY_DEPTH[REPLAY_INDEX_W:0];
    end else begin
      spare <= spare_next;
    end
  end

  // ready leaves the slice from its own register, formed from the next count
  // and spare slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= (input_count_next != 2'd2) && (spare_next != '0);
    end
  end

  // replays go ahead of new requests
  assign candidate_valid = replay_valid | (input_count != 2'd0);
  assign candidate_op = replay_valid ? replay_op : input_op[0];
  assign candidate_set = candidate_op[SOP_SET_LSB +: SET_W];

  // set interlock
  always_comb begin
    interlock = r4_valid && (r4_op[SOP_SET_LSB +: SET_W] == candidate_set);
    for (int slot = 0; slot < 4; slot++) begin
      if (pipe_valid[slot] && (pipe_set[slot*SET_W +: SET_W] == candidate_set)) begin
        interlock = 1'b1;
      end
    end
    if (sweep_lock && (sweep_set == candidate_set)) begin
      interlock = 1'b1;
    end
  end

  assign credit = reserved < RESULT_SLOTS[$bits(reserved)-1:0];
  assign advance = candidate_valid & ~stall & ~interlock & ~bank_busy[candidate_set[0]] & credit & ~maintenance;
  assign pop_replay = advance & replay_valid;
  assign pop_new = advance & ~replay_valid;
  assign read_issue = advance;
  assign read_set = candidate_set;

  // input register and one-entry skid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_count <= 2'd0;
    end else begin
      input_count <= input_count_next;
    end
  end

  // the free entry takes the request word in every cycle, so req_valid only reaches the count
  always_ff @(posedge clk) begin
    if (pop_new) begin
      input_op[0] <= (input_count == 2'd2) ? input_op[1] : arriving_op;
    end else if (input_count == 2'd0) begin
      input_op[0] <= arriving_op;
    end
    if ((input_count == 2'd1 && !pop_new) || (input_count == 2'd2 && pop_new)) begin
      input_op[1] <= arriving_op;
    end
  end

  // replay input register
  assign replay_take = replay_offer_valid & (~replay_valid | pop_replay);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else if (replay_take) begin
      replay_valid <= 1'b1;
    end else if (pop_replay) begin
      replay_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_take) begin
      replay_op <= replay_offer_op;
      replay_slot <= replay_offer_slot;
    end
  end

  // hold-decision stage register
  assign r4_moves = r4_valid & ~stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
    end else if (advance) begin
      r4_valid <= 1'b1;
    end else if (r4_moves) begin
      r4_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      r4_op <= candidate_op;
      r4_replay <= replay_valid;
      r4_slot <= replay_slot;
    end
  end

  // result credits: taken at the SRAM read, returned when held or when the result leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {{($bits(reserved)-1){1'b0}}, advance}
                           - {{($bits(reserved)-1){1'b0}}, r4_moves & hold}
                           - {{($bits(reserved)-1){1'b0}}, result_taken};
    end
  end

  assign busy = (input_count != 2'd0) | replay_valid | r4_valid;

  // no older lookup to the set of stage 4 is still ahead of its write-back
  logic stage4_overlap;

  always_comb begin
    stage4_overlap = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      if (pipe_valid[slot] && (pipe_set[slot*SET_W +: SET_W] == r4_op[SOP_SET_LSB +: SET_W])) begin
        stage4_overlap = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      set_interlocked: assert (!(r4_valid && stage4_overlap));
    end
  end

endmodule
