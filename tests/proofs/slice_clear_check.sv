module slice_clear_input_check (
  input logic clk,
  input logic rst_n,
  input logic req_valid,
  input logic idle,
  input logic bist_start,
  input logic bist_done,
  input logic clear_start,
  input logic clear_done
);

  // The sequencer's order at the slice ports. Requests arrive only while
  // open, which a reset or a BIST start ends and the end of the next clear
  // begins again.
  typedef enum logic [1:0] {
    CLOSED,
    CLEARING,
    OPEN
  } phase_t;

  phase_t phase;
  logic bist_running;
  logic idle_before;
  logic [1:0] request_before;
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    idle_before <= idle;
    request_before <= {request_before[0], req_valid};
    if (!rst_n) begin
      phase <= CLOSED;
      bist_running <= 1'b0;
    end else begin
      if (bist_start) begin
        phase <= CLOSED;
      end else if (clear_start) begin
        phase <= CLEARING;
      end else if ((phase == CLEARING) && clear_done) begin
        phase <= OPEN;
      end
      bist_running <= bist_start | (bist_running & ~bist_done);
    end
  end

  always_comb begin
    if (first) begin
      reset_at_start: assume (!rst_n);
    end
    if (rst_n && req_valid) begin
      requests_while_open: assume (phase == OPEN);
    end
    if (rst_n && bist_start) begin
      bist_after_idle: assume ((phase == OPEN) && idle_before && (request_before == 2'b00) && !req_valid
                               && !clear_start);
    end
    if (rst_n && clear_start) begin
      clear_while_closed: assume ((phase == CLOSED) && !bist_running);
    end
  end

endmodule

module tag_clear_check
  import sf_pkg::*;
(
  input logic clk,
  input logic clear_write,
  input logic bist_active,
  input logic write_valid,
  input logic [SET_W-1:0] write_set
);

  // the first cycle has no cycle before it
  logic primed = 1'b0;
  logic quiet_before;

  always_ff @(posedge clk) begin
    primed <= 1'b1;
    quiet_before <= ~bist_active & (clear_write | ~(write_valid & write_set[0]));
  end

  always_comb begin
    if (primed && clear_write) begin
      clear_after_quiet: assert (quiet_before);
    end
  end

endmodule

bind sf_slice slice_clear_input_check u_clear_input_check (.*);
bind sf_tag tag_clear_check u_clear_check (.*);
