module sf_tag
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // lookup read, issued with the hold-decision stage
  input  logic read_issue,
  input  logic [SET_W-1:0] read_set,
  input  logic r4_valid,
  input  logic [SOP_W-1:0] r4_op,
  input  logic hold,
  input  logic stall,

  // write-back from victim selection
  input  logic [1:0] write_claim,
  input  logic write_valid,
  input  logic [SET_W-1:0] write_set,
  input  logic [3:0] write_mask,
  input  logic [SET_DATA_W-1:0] write_data,

  // sweeper and clear
  input  logic sweep_request,
  input  logic sweep_write,
  input  logic [SET_W-1:0] sweep_set,
  output logic sweep_grant,
  input  logic clear_write,
  input  logic [7:0] clear_row,
  input  logic [2:0] clear_sram,

  // BIST
  input  logic bist_active,
  input  logic bist_enable,
  input  logic bist_write,
  input  logic [7:0] bist_row,
  input  logic [2:0] bist_sram,
  input  logic bist_value,
  input  logic bist_capture,

  // raw bank outputs for the sweeper, registered words for BIST
  output logic [SET_DATA_W-1:0] bank_data [2],
  output logic [2*SET_DATA_W-1:0] read_words,

  // sets ahead of their write-back: stage 5, read-data queue, stage 7
  output logic [3:0] pipe_valid,
  output logic [4*SET_W-1:0] pipe_set,
  output logic [1:0] bank_busy,

  // compare stage
  output logic r7_valid,
  output logic [SOP_W-1:0] r7_op,
  output logic [SET_DATA_W-1:0] r7_data,
  output logic [WAYS-1:0] r7_hit,
  output logic r7_any_hit,
  output logic r7_hit_own,
  output logic r7_miss_cached,
  output logic r7_claim,
  output logic [LD_COUNT-1:0] r7_ld_select,
  output logic [WAYS-1:0] r7_victim,
  output logic [LD_W-1:0] r7_victim_ld,
  output logic [LD_COUNT-1:0] r7_victim_ld_select,
  output logic r7_any_invalid,
  output logic [WAYS-1:0] r7_own_first,
  output logic r7_any_own,
  output logic busy
);

  localparam logic [1:0] LOC_BANK0 = 2'd0;
  localparam logic [1:0] LOC_BANK1 = 2'd1;
  localparam logic [1:0] LOC_SKID = 2'd2;

  function automatic logic [WAYS-1:0] first_way(input logic [WAYS-1:0] candidates);
    logic [WAYS-1:0] onehot;
    logic found;
    onehot = '0;
    found = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      if (candidates[way] && !found) begin
        onehot[way] = 1'b1;
        found = 1'b1;
      end
    end
    return onehot;
  endfunction

  // bank ports
  logic [3:0] port_enable [2];
  logic port_write [2];
  logic port_lookup [2];
  logic [7:0] port_row [2];
  logic [SET_DATA_W-1:0] port_data [2];
  logic [3:0] sram_enable [2];

  logic sweep_bank;

  assign sweep_bank = sweep_set[0];
  assign sweep_grant = sweep_request & ~write_claim[sweep_bank] & ~(port_lookup[sweep_bank] & stall);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_busy[bank] = write_claim[bank] | (sweep_request & (sweep_bank == bank[0]));
    end
  end

  // a write-back wins its bank over a read, which waits a cycle
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!rst_n) begin
        port_enable[bank] <= 4'b0000;
        port_write[bank] <= 1'b0;
        port_lookup[bank] <= 1'b0;
      end else if (bist_active) begin
        port_enable[bank] <= (bist_enable && (bist_sram[2] == bank[0])) ? 4'b0001 << bist_sram[1:0] : 4'b0000;
        port_write[bank] <= bist_write;
        port_lookup[bank] <= 1'b0;
      end else if (clear_write) begin
        port_enable[bank] <= (clear_sram[2] == bank[0]) ? 4'b0001 << clear_sram[1:0] : 4'b0000;
        port_write[bank] <= 1'b1;
        port_lookup[bank] <= 1'b0;
      end else if (write_valid && (write_set[0] == bank[0])) begin
        port_enable[bank] <= write_mask;
        port_write[bank] <= 1'b1;
        port_lookup[bank] <= 1'b0;
      end else if (sweep_grant && (sweep_bank == bank[0])) begin
        port_enable[bank] <= 4'b1111;
        port_write[bank] <= sweep_write;
        port_lookup[bank] <= 1'b0;
      end else if (read_issue && (read_set[0] == bank[0])) begin
        port_enable[bank] <= 4'b1111;
        port_write[bank] <= 1'b0;
        port_lookup[bank] <= 1'b1;
      end else if (!(port_lookup[bank] && stall)) begin
        port_enable[bank] <= 4'b0000;
        port_write[bank] <= 1'b0;
        port_lookup[bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bist_active) begin
        port_row[bank] <= bist_row;
        port_data[bank] <= {SET_DATA_W{bist_value}};
      end else if (clear_write) begin
        port_row[bank] <= clear_row;
        port_data[bank] <= '0;
      end else if (write_valid && (write_set[0] == bank[0])) begin
        port_row[bank] <= write_set[SET_W-1:1];
        port_data[bank] <= write_data;
      end else if (sweep_grant && (sweep_bank == bank[0])) begin
        port_row[bank] <= sweep_set[SET_W-1:1];
        port_data[bank] <= '0;
      end else if (read_issue && (read_set[0] == bank[0])) begin
        port_row[bank] <= read_set[SET_W-1:1];
      end
    end
  end

  // a lookup read waiting behind a stall must not clock the macro
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      sram_enable[bank] = port_enable[bank] & ~{4{port_lookup[bank] & stall}};
    end
  end

  // way w sits in SRAM 4*bank + w/2, half w%2
  sf_sram u_sram0 (
    .clk(clk),
    .test_mode(test_mode),
    .chip_enable(sram_enable[0][0]),
    .write_enable(port_write[0]),
    .address(port_row[0]),
    .write_data(port_data[0][63:0]),
    .read_data(bank_data[0][63:0])
  );

  sf_sram u_sram1 (
    .clk(clk),
    .test_mode(test_mode),
    .chip_enable(sram_enable[0][1]),
    .write_enable(port_write[0]),
    .address(port_row[0]),
    .write_data(port_data[0][127:64]),
    .read_data(bank_data[0][127:64])
  );

  sf_sram u_sram2 (
    .clk(clk),
    .test_mode(test_mode),
    .chip_enable(sram_enable[0][2]),
    .write_enable(port_write[0]),
    .address(port_row[0]),
    .write_data(port_data[0][191:128]),
    .read_data(bank_data[0][191:128])
  );

  sf_sram u_sram3 (
    .clk(clk),
    .test_mode(test_mode),
    .chip_enable(sram_enable[0][3]),
    .write_enable(port_write[0]),
    .address(port_row[0]),
    .write_data(port_data[0][255:192]),
    .read_data(bank_data[0][255:192])
  );

  sf_sram u_sram4 (
    .clk(clk),
    .test_mode(test_mode),
    .chip_enable(sram_enable[1][0]),
    .write_enable(port_write[1]),
    .address(port_row[1]),
    .write_data(port_data[1][63:0]),
    .read_data(bank_data[1][63:0])
  );

  sf_sram u_sram5 (
    .clk(clk),
    .test_mode(test_mode),
    .chip_enable(sram_enable[1][1]),
    .write_enable(port_write[1]),
    .address(port_row[1]),
    .write_data(port_data[1][127:64]),
    .read_data(bank_data[1][127:64])
  );

  sf_sram u_sram6 (
    .clk(clk),
    .test_mode(test_mode),
    .chip_enable(sram_enable[1][2]),
    .write_enable(port_write[1]),
    .address(port_row[1]),
    .write_data(port_data[1][191:128]),
    .read_data(bank_data[1][191:128])
  );

  sf_sram u_sram7 (
    .clk(clk),
    .test_mode(test_mode),
    .chip_enable(sram_enable[1][3]),
    .write_enable(port_write[1]),
    .address(port_row[1]),
    .write_data(port_data[1][255:192]),
    .read_data(bank_data[1][255:192])
  );

  // stage 5: SRAM access, held requests drop out
  logic s5_valid;
  logic [SOP_W-1:0] s5_op;
  logic s5_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= r4_valid & ~stall & ~hold;
    end
  end

  always_ff @(posedge clk) begin
    s5_op <= r4_op;
  end

  assign s5_bank = s5_op[SOP_SET_LSB];

  // read-data registers beside each bank, and one skid register
  logic [SET_DATA_W-1:0] read_register [2];
  logic [SET_DATA_W-1:0] skid_register;
  logic queue_valid [2];
  logic [1:0] queue_location [2];
  logic [SOP_W-1:0] queue_op [2];
  logic land_conflict;
  logic [1:0] land_location;
  logic head_leaves;

  // A read landing on the bank register that holds a queued set goes to the
  // skid register. The test leaves the stall out, because the stall is late
  // and would otherwise reach every read-data flop.
  assign land_conflict = (queue_valid[0] && (queue_location[0] == {1'b0, s5_bank}))
                       || (queue_valid[1] && (queue_location[1] == {1'b0, s5_bank}));
  assign land_location = land_conflict ? LOC_SKID : {1'b0, s5_bank};
  assign head_leaves = queue_valid[0] & ~stall;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bist_capture || (s5_valid && !land_conflict && (s5_bank == bank[0]))) begin
        read_register[bank] <= bank_data[bank];
      end
    end
    if (s5_valid && land_conflict) begin
      skid_register <= bank_data[s5_bank];
    end
  end

  assign read_words = {read_register[1], read_register[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
    end else begin
      if (head_leaves) begin
        queue_valid[0] <= queue_valid[1] | s5_valid;
        queue_valid[1] <= queue_valid[1] & s5_valid;
      end else begin
        queue_valid[0] <= queue_valid[0] | s5_valid;
        queue_valid[1] <= queue_valid[1] | (queue_valid[0] & s5_valid);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_leaves) begin
      if (queue_valid[1]) begin
        queue_op[0] <= queue_op[1];
        queue_location[0] <= queue_location[1];
        queue_op[1] <= s5_op;
        queue_location[1] <= land_location;
      end else begin
        queue_op[0] <= s5_op;
        queue_location[0] <= land_location;
      end
    end else if (s5_valid && queue_valid[0]) begin
      queue_op[1] <= s5_op;
      queue_location[1] <= land_location;
    end else if (s5_valid) begin
      queue_op[0] <= s5_op;
      queue_location[0] <= land_location;
    end
  end

  // way compare
  logic [SET_DATA_W-1:0] head_data;
  logic [SOP_W-1:0] head_op;
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_own;
  logic [WAYS-1:0] way_recent;
  logic [ENT_W-1:0] way_entry;

  assign head_op = queue_op[0];

  always_comb begin
    case (queue_location[0])
      LOC_BANK0: head_data = read_register[0];
      LOC_BANK1: head_data = read_register[1];
      default: head_data = skid_register;
    endcase
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_entry = head_data[way*ENT_W +: ENT_W];
      way_valid[way] = way_entry[ENT_STATE_LSB +: 2] != META_I;
      way_hit[way] = way_valid[way] && (way_entry[ENT_TAG_LSB +: TAG_W] == head_op[SOP_TAG_LSB +: TAG_W]);
      way_own[way] = way_valid[way] && (way_entry[ENT_LD_LSB +: LD_W] == head_op[SOP_LD_LSB +: LD_W]);
      way_recent[way] = way_entry[ENT_RU_BIT];
    end
  end

  // the victim when quota plays no part: first invalid way, else first not recently used
  logic [WAYS-1:0] normal_victim;
  logic [LD_W-1:0] normal_victim_ld;

  always_comb begin
    normal_victim = (|(~way_valid)) ? first_way(~way_valid) : first_way(~way_recent);
    normal_victim_ld = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (normal_victim[way]) begin
        normal_victim_ld = normal_victim_ld | head_data[way*ENT_W + ENT_LD_LSB +: LD_W];
      end
    end
  end

  // stage 7 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r7_valid <= 1'b0;
    end else if (!stall) begin
      r7_valid <= queue_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (head_leaves) begin
      r7_op <= head_op;
      r7_data <= head_data;
      r7_hit <= way_hit;
      r7_any_hit <= |way_hit;
      r7_hit_own <= |(way_hit & way_own);
      r7_miss_cached <= ~(|way_hit) & (head_op[SOP_META_LSB +: 2] != META_I);
      r7_claim <= (|(way_hit & way_own)) | (~(|way_hit) & (head_op[SOP_META_LSB +: 2] != META_I));
      r7_ld_select <= LD_COUNT'(1) << head_op[SOP_LD_LSB +: LD_W];
      r7_victim <= normal_victim;
      r7_victim_ld <= normal_victim_ld;
      r7_victim_ld_select <= LD_COUNT'(1) << normal_victim_ld;
      r7_any_invalid <= |(~way_valid);
      r7_own_first <= first_way(way_own);
      r7_any_own <= |way_own;
    end
  end

  // interlock view
  assign pipe_valid = {r7_valid, queue_valid[1], queue_valid[0], s5_valid};
  assign pipe_set = {r7_op[SOP_SET_LSB +: SET_W], queue_op[1][SOP_SET_LSB +: SET_W],
                     queue_op[0][SOP_SET_LSB +: SET_W], s5_op[SOP_SET_LSB +: SET_W]};

  assign busy = s5_valid | queue_valid[0] | queue_valid[1] | r7_valid;

  // the read-data queue and the skid register never overflow
  always_ff @(posedge clk) begin
    if (rst_n) begin
      queue_room: assert (!s5_valid || !(queue_valid[1] && !head_leaves));
      skid_free: assert (!(s5_valid && land_conflict)
                         || !((queue_valid[1] && (queue_location[1] == LOC_SKID))
                              || (queue_valid[0] && !head_leaves && (queue_location[0] == LOC_SKID))));
    end
  end

endmodule
