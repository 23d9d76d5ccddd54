module sf_cfg
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // packets from the two ingress units
  input  logic [1:0] packet_valid,
  input  logic [1:0][CFG_PACKET_W-1:0] packet_data,
  output logic [1:0] packet_ready,

  // response to the merge
  output logic response_valid,
  output logic [SRES_W-1:0] response_word,
  output logic [31:0] response_data,
  input  logic response_ready,
  output logic response_push,

  // slice settings and occupancy
  output logic [LD_COUNT-1:0] ld_enable,
  output logic [LD_COUNT*QUOTA_W-1:0] quota,
  output logic [LD_W-1:0] occupancy_select,
  input  logic [SLICE_COUNT-1:0][QUOTA_W-1:0] occupancy_count,
  input  logic [SLICE_COUNT-1:0] occupancy_nonzero,

  // sequencer
  input  logic steady_on,
  input  logic sweep_running,
  input  logic [3:0] sequencer_state,
  input  logic [3:0] bist_status,
  input  logic [SLICE_COUNT*SRAM_COUNT-1:0] bist_fail,
  output logic bist_request,
  output logic idle,

  // requests of each stream inside the slices
  input  logic [1:0] sent,
  input  logic [1:0] returned,

  // counters
  input  logic [3:0] stray_increment,
  input  logic [1:0] error_increment
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    GATHER
  } engine_t;

  // two cycles for the select to reach the counts, then one slice a cycle
  localparam logic [3:0] GATHER_FIRST = 4'd2;
  localparam logic [3:0] GATHER_LAST = GATHER_FIRST + 4'd9;

  localparam int IN_SLICES_W = 10;

  engine_t engine;
  logic [1:0][IN_SLICES_W-1:0] in_slices;
  logic [1:0] packet_ordered;
  logic served_stream;
  logic pick_stream;
  logic packet_accept;
  logic [CFG_PACKET_W-1:0] packet;
  logic packet_is_gather;
  logic stream;
  logic [CXL_TAG_W-1:0] tag;
  logic [1:0] operation;
  logic [7:0] address;
  logic [LD_COUNT-1:0] write_data;
  logic [3:0] gather_step;
  logic [QUOTA_W-1:0] sample;
  logic [15:0] occupancy_sum;

  logic [QUOTA_W-1:0] quota_register [LD_COUNT];
  logic [15:0] stray_count;
  logic [15:0] error_count;

  logic is_read;
  logic is_write;
  logic is_quota;
  logic is_occupancy;
  logic read_known;
  logic [31:0] read_value;
  logic write_allowed;
  logic bist_start_write;
  logic any_occupied;
  logic finish;
  logic [CODE_W-1:0] code;
  logic [16:0] stray_sum;
  logic response_stream;
  logic [CXL_TAG_W-1:0] response_tag;
  logic [1:0] response_code;
  logic [16:0] error_sum;

  logic [CFG_PACKET_W-1:0] unused_packet;

  // A write waits until every request ahead of it on its stream has left
  // the slices, so that it reaches exactly the requests behind it. Those wait
  // in the ingress meanwhile.
  for (genvar index = 0; index < 2; index++) begin : g_stream
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_slices[index] <= '0;
      end else begin
        in_slices[index] <= in_slices[index] + IN_SLICES_W'(sent[index]) - IN_SLICES_W'(returned[index]);
      end
    end

    assign packet_ordered[index] = packet_valid[index] & ((packet_data[index][REQ_META_LSB +: 2] != CFG_WRITE) | (in_slices[index] == '0));
  end

  // one packet at a time, streams alternate when both wait
  assign pick_stream = (packet_ordered == 2'b11) ? ~served_stream : packet_ordered[1];
  assign packet_accept = (engine == IDLE) & ~response_valid & |packet_ordered;
  assign packet_ready[0] = packet_accept & ~pick_stream;
  assign packet_ready[1] = packet_accept & pick_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served_stream <= 1'b1;
    end else if (packet_accept) begin
      served_stream <= pick_stream;
    end
  end

  assign packet = packet_data[pick_stream];
  assign packet_is_gather = (packet[REQ_META_LSB +: 2] == CFG_READ) & (packet[REQ_CFG_ADDR_LSB + 4 +: 4] == REG_OCCUPANCY[7:4]);

  always_ff @(posedge clk) begin
    if (packet_accept) begin
      stream <= pick_stream;
      tag <= packet[REQ_TAG_LSB +: CXL_TAG_W];
      operation <= packet[REQ_META_LSB +: 2];
      address <= packet[REQ_CFG_ADDR_LSB +: 8];
      write_data <= packet[REQ_CFG_DATA_LSB +: LD_COUNT];
    end
  end

  // the opcode, LD-ID and upper write data play no part
  assign unused_packet = packet;

  // decode
  assign is_read = operation == CFG_READ;
  assign is_write = operation == CFG_WRITE;
  assign is_quota = address[7:4] == REG_QUOTA[7:4];
  assign is_occupancy = address[7:4] == REG_OCCUPANCY[7:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine <= IDLE;
      gather_step <= '0;
    end else begin
      case (engine)
        IDLE: begin
          if (packet_accept) begin
            engine <= packet_is_gather ? GATHER : EXECUTE;
            gather_step <= '0;
          end
        end
        GATHER: begin
          gather_step <= gather_step + 4'd1;
          if (gather_step == GATHER_LAST) begin
            engine <= IDLE;
          end
        end
        default: begin
          engine <= IDLE;
        end
      endcase
    end
  end

  // occupancy gather over the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_select <= '0;
    end else if (packet_accept && packet_is_gather) begin
      occupancy_select <= packet[REQ_CFG_ADDR_LSB +: LD_W];
    end
  end

  always_ff @(posedge clk) begin
    if (engine == GATHER) begin
      sample <= occupancy_count[gather_step[2:0] - GATHER_FIRST[2:0]];
      if (gather_step == GATHER_FIRST) begin
        occupancy_sum <= '0;
      end else if (gather_step > GATHER_FIRST && gather_step < GATHER_LAST) begin
        occupancy_sum <= occupancy_sum + 16'(sample);
      end
    end
  end

  // register reads
  always_comb begin
    read_known = 1'b1;
    read_value = '0;
    if (is_quota) begin
      read_value = 32'(quota_register[address[3:0]]);
    end else if (is_occupancy) begin
      read_value = 32'(occupancy_sum);
    end else begin
      case (address)
        REG_LD_ENABLE: read_value = 32'(ld_enable);
        REG_BIST: read_value = 32'(bist_status);
        REG_BIST_FAIL_LO: read_value = bist_fail[31:0];
        REG_BIST_FAIL_HI: read_value = bist_fail[63:32];
        REG_STATUS: read_value = {24'h000000, sequencer_state, 2'b00, sweep_running, steady_on};
        REG_STRAY_COUNT: read_value = 32'(stray_count);
        REG_ERROR_COUNT: read_value = 32'(error_count);
        default: read_known = 1'b0;
      endcase
    end
  end

  // write checks: LD_ENABLE and BIST need the steady on state, and a BIST
  // start also needs every LD disabled and no line held
  assign bist_start_write = write_data[0];

  // the sequencer checks occupancy again before the march, so a flop may
  // stand between the slices and this check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_occupied <= 1'b0;
    end else begin
      any_occupied <= |occupancy_nonzero;
    end
  end

  always_comb begin
    write_allowed = 1'b0;
    if (is_quota) begin
      write_allowed = 1'b1;
    end else if (address == REG_LD_ENABLE) begin
      write_allowed = steady_on;
    end else if (address == REG_BIST) begin
      write_allowed = steady_on & (~bist_start_write | (~|ld_enable & ~any_occupied));
    end
  end

  assign finish = (engine == EXECUTE) | ((engine == GATHER) & (gather_step == GATHER_LAST));

  always_comb begin
    if (is_read && read_known) begin
      code = RES_CFG_DATA;
    end else if (is_write && write_allowed) begin
      code = RES_CFG_ACK;
    end else begin
      code = RES_CFG_ERR;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int ld = 0; ld < LD_COUNT; ld++) begin
        quota_register[ld] <= QUOTA_RESET;
      end
    end else if (finish && is_write && is_quota) begin
      quota_register[address[3:0]] <= write_data[QUOTA_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_enable <= '0;
    end else if (finish && is_write && steady_on && address == REG_LD_ENABLE) begin
      ld_enable <= write_data[LD_COUNT-1:0];
    end
  end

  assign bist_request = finish & is_write & write_allowed & (address == REG_BIST) & bist_start_write;

  for (genvar ld = 0; ld < LD_COUNT; ld++) begin : g_quota
    assign quota[ld*QUOTA_W +: QUOTA_W] = quota_register[ld];
  end

  // response register
  assign response_push = finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else if (finish) begin
      response_valid <= 1'b1;
    end else if (response_ready) begin
      response_valid <= 1'b0;
    end
  end

  // the three configuration codes differ only in their two low bits
  always_ff @(posedge clk) begin
    if (finish) begin
      response_stream <= stream;
      response_tag <= tag;
      response_code <= code[1:0];
      response_data <= (code == RES_CFG_DATA) ? read_value : 32'h00000000;
    end
  end

  assign response_word = {response_stream, META_I, RES_CFG_ACK[CODE_W-1:2], response_code, {LD_W{1'b0}}, response_tag};

  assign idle = (engine == IDLE) & ~response_valid;

  // saturating counters
  assign stray_sum = {1'b0, stray_count} + 17'(stray_increment);
  assign error_sum = {1'b0, error_count} + 17'(error_increment[0]) + 17'(error_increment[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_count <= '0;
      error_count <= '0;
    end else begin
      stray_count <= stray_sum[16] ? 16'hffff : stray_sum[15:0];
      error_count <= error_sum[16] ? 16'hffff : error_sum[15:0];
    end
  end

endmodule
