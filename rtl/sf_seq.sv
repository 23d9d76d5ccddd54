module sf_seq
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pm_rst_n,

  // power manager, clk_pm levels
  input  logic pm_request,
  input  logic pm_sampled,
  output logic ack_level,

  // slice control, all registered
  output logic slice_clock_enable,
  output logic slice_reset_n,
  output logic clamp_enable,
  output logic alloc_enable,
  output logic sweep_start,
  output logic clear_start,
  output logic bist_start,

  // registered again in every clamp
  output logic clamp_enable_next,

  // slice status, clamped
  input  logic [SLICE_COUNT-1:0] sweep_done,
  input  logic [SLICE_COUNT-1:0] clear_done,
  input  logic [SLICE_COUNT-1:0] bist_done,
  input  logic [SLICE_COUNT*SRAM_COUNT-1:0] bist_fail,
  input  logic [SLICE_COUNT-1:0] idle,
  input  logic [SLICE_COUNT-1:0] occupancy_nonzero,

  // traffic
  output logic to_slices,
  output logic port_hold,
  input  logic ingress_drained,
  input  logic top_idle,
  input  logic config_idle,
  input  logic [1:0] sent,
  input  logic [1:0] accepted,

  // configuration
  input  logic bist_request,
  output logic steady_on,
  output logic sweep_running,
  output logic [3:0] state_code,
  output logic [3:0] bist_status,
  output logic [SLICE_COUNT*SRAM_COUNT-1:0] bist_fail_all
);

  typedef enum logic [3:0] {
    OFF = 4'd0,
    START_CLOCK = 4'd1,
    RELEASE = 4'd2,
    CLEAR = 4'd3,
    OPEN_WAIT = 4'd4,
    ON = 4'd5,
    SWEEP = 4'd6,
    DRAIN = 4'd7,
    CLOSE = 4'd8,
    STOP_CLOCK = 4'd9,
    BIST_DRAIN = 4'd10,
    BIST_CHECK = 4'd11,
    BIST_RUN = 4'd12,
    BIST_CLEAR = 4'd13
  } state_t;

  typedef enum logic [1:0] {
    WAIT_LOW,
    WAIT_HIGH,
    FOLLOW
  } pm_phase_t;

  localparam logic [2:0] SETTLE = 3'd7;
  localparam int OUTSTANDING_W = 12;

  state_t state;
  pm_phase_t pm_phase;
  logic request_sync;
  logic sampled_sync;
  logic sampled_seen;
  logic request_level;
  logic [2:0] wait_count;
  logic settled;
  logic [10:0] reset_timer;
  logic timer_done;
  logic [OUTSTANDING_W-1:0] outstanding;
  logic drained;

  // power-manager request crossing
  sf_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(pm_request),
    .data_out(request_sync)
  );

  sf_sync u_sampled_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(pm_sampled),
    .data_out(sampled_sync)
  );

  // After a clk_pm reset the request is trusted only once the clk_pm side
  // has been seen in reset and has then sampled the pin again. The extra
  // flop on the sampled flag covers a request that crosses one cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pm_phase <= WAIT_HIGH;
      sampled_seen <= 1'b0;
    end else if (!pm_rst_n) begin
      pm_phase <= WAIT_LOW;
      sampled_seen <= 1'b0;
    end else begin
      sampled_seen <= sampled_sync;
      case (pm_phase)
        WAIT_LOW: begin
          if (!sampled_sync) begin
            pm_phase <= WAIT_HIGH;
          end
        end
        WAIT_HIGH: begin
          if (sampled_sync && sampled_seen) begin
            pm_phase <= FOLLOW;
          end
        end
        default: begin
          pm_phase <= FOLLOW;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_level <= 1'b0;
    end else if (pm_rst_n && pm_phase == FOLLOW) begin
      request_level <= request_sync;
    end
  end

  // no return to the slices until 1,024 cycles after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_timer <= '0;
    end else if (!timer_done) begin
      reset_timer <= reset_timer + 11'd1;
    end
  end

  assign timer_done = reset_timer[10];

  // requests sent to the slices less results accepted at the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + OUTSTANDING_W'(sent[0]) + OUTSTANDING_W'(sent[1]) - OUTSTANDING_W'(accepted[0]) - OUTSTANDING_W'(accepted[1]);
    end
  end

  // an occupancy read in progress must not see the clamps close
  assign drained = ingress_drained & config_idle & (outstanding == '0);
  assign settled = wait_count == 3'd0;

  // The clamps open with the clear and close once the drain is complete.
  // Every clamp registers the next value itself, in step with this register.
  always_comb begin
    clamp_enable_next = clamp_enable;
    if (state == RELEASE && settled) begin
      clamp_enable_next = 1'b1;
    end else if (state == DRAIN && drained) begin
      clamp_enable_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_enable <= 1'b0;
    end else begin
      clamp_enable <= clamp_enable_next;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OFF;
      wait_count <= '0;
      slice_clock_enable <= 1'b0;
      slice_reset_n <= 1'b0;
      alloc_enable <= 1'b0;
      to_slices <= 1'b0;
      port_hold <= 1'b0;
      ack_level <= 1'b0;
      sweep_start <= 1'b0;
      clear_start <= 1'b0;
      bist_start <= 1'b0;
      bist_status <= '0;
      bist_fail_all <= '0;
    end else begin
      sweep_start <= 1'b0;
      clear_start <= 1'b0;
      bist_start <= 1'b0;
      if (!settled) begin
        wait_count <= wait_count - 3'd1;
      end

      case (state)
        OFF: begin
          if (request_level) begin
            state <= START_CLOCK;
            slice_clock_enable <= 1'b1;
            wait_count <= SETTLE;
          end
        end

        // clocks run with the slice reset held
        START_CLOCK: begin
          if (settled) begin
            state <= RELEASE;
            slice_reset_n <= 1'b1;
            wait_count <= SETTLE;
          end
        end

        RELEASE: begin
          if (settled) begin
            state <= CLEAR;
            clear_start <= 1'b1;
            wait_count <= SETTLE;
          end
        end

        CLEAR: begin
          if (settled && &clear_done) begin
            state <= OPEN_WAIT;
            port_hold <= 1'b1;
          end
        end

        // untracked answers must leave before the slices answer again
        OPEN_WAIT: begin
          if (ingress_drained && top_idle && timer_done) begin
            state <= ON;
            port_hold <= 1'b0;
            to_slices <= 1'b1;
            alloc_enable <= 1'b1;
            ack_level <= 1'b1;
          end
        end

        ON: begin
          if (bist_request) begin
            state <= BIST_DRAIN;
            port_hold <= 1'b1;
            bist_status <= 4'b0001;
            bist_fail_all <= '0;
          end else if (!request_level) begin
            state <= SWEEP;
            alloc_enable <= 1'b0;
            sweep_start <= 1'b1;
            wait_count <= SETTLE;
          end
        end

        // power-off: sweep with traffic running, then drain
        SWEEP: begin
          if (settled && &sweep_done) begin
            state <= DRAIN;
            port_hold <= 1'b1;
          end
        end

        DRAIN: begin
          if (drained) begin
            state <= CLOSE;
            to_slices <= 1'b0;
          end
        end

        CLOSE: begin
          state <= STOP_CLOCK;
          slice_clock_enable <= 1'b0;
        end

        STOP_CLOCK: begin
          state <= OFF;
          slice_reset_n <= 1'b0;
          port_hold <= 1'b0;
          ack_level <= 1'b0;
        end

        // BIST: drain, check again, march, clear
        BIST_DRAIN: begin
          if (drained) begin
            state <= BIST_CHECK;
            wait_count <= SETTLE;
          end
        end

        BIST_CHECK: begin
          if (settled) begin
            port_hold <= 1'b0;
            if (&idle && !(|occupancy_nonzero)) begin
              state <= BIST_RUN;
              to_slices <= 1'b0;
              bist_start <= 1'b1;
              wait_count <= SETTLE;
            end else begin
              state <= ON;
              bist_status <= 4'b1010;
            end
          end
        end

        BIST_RUN: begin
          if (settled && &bist_done) begin
            state <= BIST_CLEAR;
            clear_start <= 1'b1;
            wait_count <= SETTLE;
            bist_fail_all <= bist_fail;
          end
        end

        BIST_CLEAR: begin
          if (settled && &clear_done) begin
            state <= OPEN_WAIT;
            port_hold <= 1'b1;
            bist_status <= {1'b0, ~|bist_fail_all, 1'b1, 1'b0};
          end
        end

        default: begin
          state <= OFF;
        end
      endcase
    end
  end

  // a result is never accepted for a request that was not sent
  a_outstanding: assert property (@(posedge clk) disable iff (!rst_n) (outstanding != '0) || (accepted == 2'b00));

  assign steady_on = state == ON;
  assign sweep_running = state == SWEEP;
  assign state_code = state;

endmodule
