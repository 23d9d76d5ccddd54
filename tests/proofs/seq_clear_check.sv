module seq_clear_check
  import sf_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic slice_clock_enable,
  input logic slice_reset_n,
  input logic bist_start,
  input logic clear_start,
  input logic [SLICE_COUNT-1:0] bist_done,
  input logic [SLICE_COUNT-1:0] clear_done,
  input logic [SLICE_COUNT-1:0] idle
);

  // Slice 0 as the top connects it: the clock gate also opens in test
  // mode, and the slice reset follows the core reset. The phases are those
  // that the slice proof assumes.
  typedef enum logic [1:0] {
    CLOSED,
    CLEARING,
    OPEN
  } phase_t;

  logic test_mode;
  logic slice_edge;
  logic slice_rst_n;
  phase_t phase;
  logic bist_running;
  logic idle_before;
  logic first = 1'b1;

  assign slice_edge = slice_clock_enable | test_mode;
  assign slice_rst_n = slice_reset_n & rst_n;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (slice_edge) begin
      idle_before <= idle[0];
      if (!slice_rst_n) begin
        phase <= CLOSED;
        bist_running <= 1'b0;
      end else begin
        if (bist_start) begin
          phase <= CLOSED;
        end else if (clear_start) begin
          phase <= CLEARING;
        end else if ((phase == CLEARING) && clear_done[0]) begin
          phase <= OPEN;
        end
        bist_running <= bist_start | (bist_running & ~bist_done[0]);
      end
    end
  end

  always_comb begin
    if (first) begin
      reset_at_start: assume (!rst_n);
    end
    if (slice_rst_n && bist_start) begin
      bist_after_idle: assert (slice_edge && (phase == OPEN) && idle_before && !clear_start);
    end
    if (slice_rst_n && clear_start) begin
      clear_while_closed: assert (slice_edge && (phase == CLOSED) && !bist_running);
    end
  end

endmodule

bind sf_seq seq_clear_check u_clear_check (.*);
