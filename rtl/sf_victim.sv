module sf_victim
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // compare stage
  input  logic r7_valid,
  input  logic [SOP_W-1:0] r7_op,
  input  logic [SET_DATA_W-1:0] r7_data,
  input  logic [WAYS-1:0] r7_hit,
  input  logic r7_any_hit,
  input  logic r7_hit_own,
  input  logic r7_miss_cached,
  input  logic r7_claim,
  input  logic [LD_COUNT-1:0] r7_ld_select,
  input  logic [WAYS-1:0] r7_victim,
  input  logic [LD_W-1:0] r7_victim_ld,
  input  logic [LD_COUNT-1:0] r7_victim_ld_select,
  input  logic r7_any_invalid,
  input  logic [WAYS-1:0] r7_own_first,
  input  logic r7_any_own,

  // allocation controls
  input  logic alloc_enable,
  input  logic [LD_COUNT*QUOTA_W-1:0] quota,
  input  logic tracker_free,
  output logic stall,
  output logic wants_entry,

  // write-back
  output logic [1:0] write_claim,
  output logic write_valid,
  output logic [SET_W-1:0] write_set,
  output logic [3:0] write_mask,
  output logic [SET_DATA_W-1:0] write_data,

  // result and tracker entry
  output logic result_valid,
  output logic [SRES_W-1:0] result_data,
  output logic alloc_valid,
  output logic [SOP_KEY_W-1:0] alloc_key,
  output logic [LD_W-1:0] alloc_ld,

  // occupancy
  input  logic sweep_release,
  input  logic [LD_W-1:0] sweep_release_ld,
  input  logic [LD_W-1:0] occupancy_select,
  output logic [QUOTA_W-1:0] occupancy_count,
  output logic occupancy_nonzero
);

  logic [LD_W-1:0] ld;
  logic [1:0] meta;
  logic cached;
  logic any_hit;
  logic over_quota;
  logic alloc_ok;
  logic use_own;
  logic [WAYS-1:0] victim;
  logic victim_valid;
  logic allocate;
  logic hit_update;
  logic hit_invalidate;
  logic owner_error;
  logic denied;
  logic writes;
  logic moves;
  logic [WAYS-1:0] target;
  logic [ENT_W-1:0] new_entry;
  logic [ENT_W-1:0] victim_entry;
  logic [WAYS-1:0] recent;
  logic all_recent;

  logic [QUOTA_W-1:0] count [LD_COUNT];
  logic [LD_COUNT-1:0] over;

  // Allocation stop and quotas are registered at the boundary. A request
  // reaches stage 7 several cycles after a quota write ahead of it. The
  // quotas are static, so their register samples in reset too.
  logic alloc_enable_q;
  logic [LD_COUNT*QUOTA_W-1:0] quota_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_enable_q <= 1'b0;
    end else begin
      alloc_enable_q <= alloc_enable;
    end
  end

  always_ff @(posedge clk) begin
    quota_q <= quota;
  end

  assign ld = r7_op[SOP_LD_LSB +: LD_W];
  assign meta = r7_op[SOP_META_LSB +: 2];
  assign cached = meta != META_I;
  assign any_hit = r7_any_hit;

  // the LD arrives one-hot, which keeps the stall shallow
  assign over_quota = |(over & r7_ld_select);
  assign alloc_ok = alloc_enable_q & r7_op[SOP_ENABLE_BIT];

  // an LD at its quota replaces one of its own lines in the set
  assign use_own = over_quota & r7_any_own;
  assign victim = use_own ? r7_own_first : r7_victim;
  assign victim_valid = use_own | ~r7_any_invalid;

  assign allocate = r7_miss_cached & alloc_ok;
  assign hit_update = any_hit & r7_hit_own & cached;
  assign hit_invalidate = any_hit & r7_hit_own & ~cached;
  assign owner_error = any_hit & ~r7_hit_own;
  assign denied = ~any_hit & cached & ~alloc_ok;
  assign writes = hit_update | hit_invalidate | allocate;

  // tracker full: the lookup waits here for a BIRsp
  assign wants_entry = r7_valid & allocate & victim_valid;
  assign stall = wants_entry & ~tracker_free;
  assign moves = r7_valid & ~stall;

  // the bank is claimed before allocation is known, which costs at most a read cycle
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_claim[bank] = r7_valid && r7_claim && (r7_op[SOP_SET_LSB] == bank[0]);
    end
  end

  // new set contents
  assign target = any_hit ? r7_hit : victim;
  assign new_entry = hit_invalidate ? '0 : {1'b1, ld, meta, r7_op[SOP_TAG_LSB +: TAG_W]};

  always_comb begin
    victim_entry = '0;
    for (int way = 0; way < WAYS; way++) begin
      recent[way] = r7_data[way*ENT_W + ENT_RU_BIT];
      if (victim[way]) begin
        victim_entry = victim_entry | r7_data[way*ENT_W +: ENT_W];
      end
    end
  end

  // when every way would be recently used, the other ways lose the bit
  assign all_recent = ~hit_invalidate & (&(recent | target));

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (target[way]) begin
        write_data[way*ENT_W +: ENT_W] = new_entry;
      end else begin
        write_data[way*ENT_W +: ENT_W] = {recent[way] & ~all_recent, r7_data[way*ENT_W +: ENT_W-1]};
      end
    end
    for (int sram = 0; sram < 4; sram++) begin
      write_mask[sram] = target[2*sram] | target[2*sram+1] | all_recent;
    end
  end

  assign write_valid = moves & writes;
  assign write_set = r7_op[SOP_SET_LSB +: SET_W];

  // result
  always_comb begin
    result_data = '0;
    result_data[SRES_TAG_LSB +: CXL_TAG_W] = r7_op[SOP_CXL_LSB +: CXL_TAG_W];
    result_data[SRES_LD_LSB +: LD_W] = ld;
    if (owner_error) begin
      result_data[SRES_CODE_LSB +: CODE_W] = RES_ERR_OWNER;
    end else if (denied) begin
      result_data[SRES_CODE_LSB +: CODE_W] = RES_DENIED;
    end else begin
      result_data[SRES_CODE_LSB +: CODE_W] = RES_GRANT;
    end
    if (hit_update || allocate) begin
      result_data[SRES_STATE_LSB +: 2] = meta;
    end
    result_data[SRES_STREAM_BIT] = r7_op[SOP_STREAM_BIT];
  end

  assign result_valid = moves;

  // tracker entry for a valid victim
  assign alloc_valid = moves & allocate & victim_valid;
  assign alloc_key = {victim_entry[ENT_TAG_LSB +: TAG_W], write_set};
  assign alloc_ld = use_own ? ld : r7_victim_ld;

  // Occupancy counters. An LD that replaces its own line keeps its count,
  // so neither side is counted.
  logic [LD_COUNT-1:0] gain;
  logic [LD_COUNT-1:0] loss;
  logic [LD_COUNT-1:0] swept;
  logic [LD_COUNT-1:0] step_up;
  logic [LD_COUNT-1:0] step_down;
  logic [LD_COUNT-1:0] step_down_two;

  always_comb begin
    for (int owner = 0; owner < LD_COUNT; owner++) begin
      gain[owner] = moves & allocate & ~use_own & r7_ld_select[owner];
      loss[owner] = moves & ((hit_invalidate & r7_ld_select[owner])
                           | (allocate & ~use_own & ~r7_any_invalid & r7_victim_ld_select[owner]));
      swept[owner] = sweep_release && (sweep_release_ld == owner[LD_W-1:0]);
      step_up[owner] = gain[owner] & ~loss[owner] & ~swept[owner];
      step_down[owner] = (~gain[owner] & (loss[owner] ^ swept[owner])) | (gain[owner] & loss[owner] & swept[owner]);
      step_down_two[owner] = ~gain[owner] & loss[owner] & swept[owner];
    end
  end

  // the steps arrive late, so they only pick among counts formed from the register
  always_ff @(posedge clk) begin
    for (int owner = 0; owner < LD_COUNT; owner++) begin
      logic [QUOTA_W-1:0] count_up;
      logic [QUOTA_W-1:0] count_down;
      logic [QUOTA_W-1:0] count_down_two;
      count_up = count[owner] + 1'b1;
      count_down = count[owner] - 1'b1;
      count_down_two = count[owner] - QUOTA_W'(2);
      if (!rst_n) begin
        count[owner] <= '0;
      end else if (step_up[owner]) begin
        count[owner] <= count_up;
      end else if (step_down[owner]) begin
        count[owner] <= count_down;
      end else if (step_down_two[owner]) begin
        count[owner] <= count_down_two;
      end
    end
  end

  // over is kept one step ahead, so that it always reads count at or above
  // quota. The full compare is registered and brought up to date by the step
  // that followed, so the late steps only pick among flags formed from
  // registers. A new quota takes effect two cycles after it reaches quota_q.
  logic [LD_COUNT-1:0] at_quota;
  logic [LD_COUNT-1:0] below_quota;
  logic [LD_COUNT-1:0] above_quota;
  logic [LD_COUNT-1:0] reached;
  logic [LD_COUNT-1:0] reached_q;
  logic [LD_COUNT-1:0] at_quota_q;
  logic [LD_COUNT-1:0] below_quota_q;
  logic [LD_COUNT-1:0] above_quota_q;
  logic [LD_COUNT-1:0] step_up_q;
  logic [LD_COUNT-1:0] step_down_q;
  logic [LD_COUNT-1:0] step_down_two_q;
  logic [LD_COUNT-1:0] over_next;

  always_comb begin
    for (int owner = 0; owner < LD_COUNT; owner++) begin
      logic [QUOTA_W:0] limit;
      limit = {1'b0, quota_q[owner*QUOTA_W +: QUOTA_W]};
      at_quota[owner] = {1'b0, count[owner]} == limit;
      below_quota[owner] = {1'b0, count[owner]} + 1'b1 == limit;
      above_quota[owner] = {1'b0, count[owner]} == limit + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int owner = 0; owner < LD_COUNT; owner++) begin
      reached_q[owner] <= count[owner] >= quota_q[owner*QUOTA_W +: QUOTA_W];
    end
    at_quota_q <= at_quota;
    below_quota_q <= below_quota;
    above_quota_q <= above_quota;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_up_q <= '0;
      step_down_q <= '0;
      step_down_two_q <= '0;
    end else begin
      step_up_q <= step_up;
      step_down_q <= step_down;
      step_down_two_q <= step_down_two;
    end
  end

  always_comb begin
    for (int owner = 0; owner < LD_COUNT; owner++) begin
      if (step_up_q[owner]) begin
        reached[owner] = reached_q[owner] | below_quota_q[owner];
      end else if (step_down_q[owner]) begin
        reached[owner] = reached_q[owner] & ~at_quota_q[owner];
      end else if (step_down_two_q[owner]) begin
        reached[owner] = reached_q[owner] & ~at_quota_q[owner] & ~above_quota_q[owner];
      end else begin
        reached[owner] = reached_q[owner];
      end
      if (step_up[owner]) begin
        over_next[owner] = reached[owner] | below_quota[owner];
      end else if (step_down[owner]) begin
        over_next[owner] = reached[owner] & ~at_quota[owner];
      end else if (step_down_two[owner]) begin
        over_next[owner] = reached[owner] & ~at_quota[owner] & ~above_quota[owner];
      end else begin
        over_next[owner] = reached[owner];
      end
    end
  end

  always_ff @(posedge clk) begin
    over <= over_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_count <= '0;
      occupancy_nonzero <= 1'b0;
    end else begin
      occupancy_count <= count[occupancy_select];
      occupancy_nonzero <= 1'b0;
      for (int owner = 0; owner < LD_COUNT; owner++) begin
        if (count[owner] != '0) begin
          occupancy_nonzero <= 1'b1;
        end
      end
    end
  end

endmodule
