module sf_sweep
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sweep_start,
  input  logic clear_start,

  // lookups ahead of their write-back
  input  logic r4_valid,
  input  logic [SET_W-1:0] r4_set,
  input  logic [3:0] pipe_valid,
  input  logic [4*SET_W-1:0] pipe_set,

  // bank port
  output logic sweep_request,
  output logic sweep_write,
  output logic [SET_W-1:0] sweep_set,
  input  logic sweep_grant,
  input  logic [SET_DATA_W-1:0] bank_data [2],
  output logic sweep_lock,

  // tracker entries for the swept lines
  output logic sweep_alloc,
  output logic [SOP_KEY_W-1:0] sweep_key,
  output logic [LD_W-1:0] sweep_ld,
  input  logic sweep_alloc_grant,
  output logic sweep_release,
  input  logic tracker_empty,
  input  logic replay_empty,

  // clear
  output logic clear_write,
  output logic [7:0] clear_row,
  output logic [2:0] clear_sram,

  output logic sweep_done,
  output logic clear_done
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    READ,
    CAPTURE,
    INVALIDATE,
    ALLOCATE,
    DRAIN,
    CLEAR
  } state_t;

  state_t state;
  logic [SET_W-1:0] set;
  logic [WAYS-1:0] way_valid;
  logic [TAG_W-1:0] way_tag [WAYS];
  logic [LD_W-1:0] way_ld [WAYS];
  logic [WAYS-1:0] captured_valid;
  logic [WAYS-1:0] next_way;
  logic set_busy;
  logic last_set;
  logic [10:0] clear_step;

  // an older lookup to this set has not written back
  always_comb begin
    set_busy = r4_valid && (r4_set == set);
    for (int slot = 0; slot < 4; slot++) begin
      if (pipe_valid[slot] && (pipe_set[slot*SET_W +: SET_W] == set)) begin
        set_busy = 1'b1;
      end
    end
  end

  assign sweep_set = set;
  assign sweep_request = ((state == REQUEST) && !set_busy) || (state == INVALIDATE);
  assign sweep_write = state == INVALIDATE;
  assign sweep_lock = (state == REQUEST) || (state == READ) || (state == CAPTURE)
                   || (state == INVALIDATE) || (state == ALLOCATE);
  assign last_set = set == '1;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      captured_valid[way] = bank_data[set[0]][way*ENT_W + ENT_STATE_LSB +: 2] != META_I;
    end
  end

  // one tracker entry a cycle, lowest way first
  always_comb begin
    next_way = '0;
    sweep_key = '0;
    sweep_ld = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_valid[way]) begin
        next_way = '0;
        next_way[way] = 1'b1;
        sweep_key = {way_tag[way], set};
        sweep_ld = way_ld[way];
      end
    end
  end

  assign sweep_alloc = (state == ALLOCATE) && (way_valid != '0);
  assign sweep_release = sweep_alloc & sweep_alloc_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      set <= '0;
      way_valid <= '0;
      clear_step <= '0;
      sweep_done <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (clear_start) begin
            state <= CLEAR;
            clear_step <= '0;
            clear_done <= 1'b0;
            sweep_done <= 1'b0;
          end else if (sweep_start) begin
            state <= REQUEST;
            set <= '0;
            sweep_done <= 1'b0;
            clear_done <= 1'b0;
          end
        end
        REQUEST: begin
          if (sweep_request && sweep_grant) begin
            state <= READ;
          end
        end
        READ: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          way_valid <= captured_valid;
          if (captured_valid != '0) begin
            state <= INVALIDATE;
          end else if (last_set) begin
            state <= DRAIN;
          end else begin
            state <= REQUEST;
            set <= set + 1'b1;
          end
        end
        INVALIDATE: begin
          if (sweep_grant) begin
            state <= ALLOCATE;
          end
        end
        ALLOCATE: begin
          if (sweep_release) begin
            way_valid <= way_valid & ~next_way;
          end
          if ((way_valid & ~(next_way & {WAYS{sweep_release}})) == '0) begin
            if (last_set) begin
              state <= DRAIN;
            end else begin
              state <= REQUEST;
              set <= set + 1'b1;
            end
          end
        end
        DRAIN: begin
          if (tracker_empty && replay_empty) begin
            state <= IDLE;
            sweep_done <= 1'b1;
          end
        end
        CLEAR: begin
          clear_step <= clear_step + 1'b1;
          if (clear_step == '1) begin
            state <= IDLE;
            clear_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the eight SRAMs take turns, so that one SRAM is written in a cycle
  assign clear_write = state == CLEAR;
  assign clear_row = clear_step[10:3];
  assign clear_sram = clear_step[2:0];

  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      for (int way = 0; way < WAYS; way++) begin
        way_tag[way] <= bank_data[set[0]][way*ENT_W + ENT_TAG_LSB +: TAG_W];
        way_ld[way] <= bank_data[set[0]][way*ENT_W + ENT_LD_LSB +: LD_W];
      end
    end
  end

endmodule
