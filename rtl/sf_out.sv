module sf_out
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // results from victim selection
  input  logic result_valid,
  input  logic [SRES_W-1:0] result_data,
  output logic [$clog2(RESULT_SLOTS+1)-1:0] results_pending_next,
  output logic result_taken,

  output logic res_valid,
  output logic [SRES_W-1:0] res_data,
  input  logic res_ready,

  // BISnp from the tracker
  input  logic bisnp_load,
  input  logic [SBISNP_W-1:0] bisnp_load_data,
  output logic bisnp_load_ready,
  output logic bisnp_sent,
  output logic [ENTRY_W-1:0] bisnp_sent_entry,

  output logic bisnp_valid,
  output logic [SBISNP_W-1:0] bisnp_data,
  input  logic bisnp_ready,
  output logic busy
);

  // The queue grows only while stage 8, the output register and its skid
  // entry all hold credited results, so two fewer slots than credits suffice.
  localparam int QUEUE_DEPTH = RESULT_SLOTS - 2;
  localparam int POINTER_W = $clog2(QUEUE_DEPTH);
  localparam int PENDING_W = $clog2(RESULT_SLOTS + 1);

  logic stage_valid;
  logic [SRES_W-1:0] stage_data;
  logic [SRES_W-1:0] queue_data [QUEUE_DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W:0] queue_count;
  logic queue_empty;
  logic queue_pop;
  logic queue_push;
  logic [POINTER_W-1:0] read_pointer_step;
  logic [POINTER_W-1:0] write_pointer_step;
  logic [PENDING_W-1:0] pending;

  logic head_valid;
  logic [SRES_W-1:0] head_data;
  logic result_skid_valid;
  logic [SRES_W-1:0] result_skid_data;
  logic [SRES_W-1:0] output_next;
  logic output_free;
  logic taken;
  logic taken_q;

  // stage 8 result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      stage_data <= result_data;
    end
  end

  // Queue, read into the output stage while its skid entry is empty. Stage 8
  // passes straight through when the queue is empty, which keeps the latency.
  assign queue_empty = queue_count == '0;
  assign head_valid = ~queue_empty | stage_valid;
  assign head_data = queue_empty ? stage_data : queue_data[read_pointer];
  assign queue_pop = ~queue_empty & ~result_skid_valid;
  assign queue_push = stage_valid & ~(queue_empty & ~result_skid_valid);
  assign read_pointer_step = (read_pointer == POINTER_W'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
  assign write_pointer_step = (write_pointer == POINTER_W'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;

  // the slot is written on every result and kept only when the pointer moves on
  always_ff @(posedge clk) begin
    if (stage_valid) begin
      queue_data[write_pointer] <= stage_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        read_pointer <= read_pointer_step;
      end
      if (queue_push) begin
        write_pointer <= write_pointer_step;
      end
      queue_count <= queue_count + {{POINTER_W{1'b0}}, queue_push} - {{POINTER_W{1'b0}}, queue_pop};
    end
  end

  // Output register with a skid entry. res_ready arrives late from the top,
  // so it only picks whether the output register loads. The queue looks at
  // the skid flag alone.
  assign output_free = ~res_valid | res_ready;
  assign taken = res_valid & res_ready;
  assign output_next = result_skid_valid ? result_skid_data : head_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      result_skid_valid <= 1'b0;
    end else if (output_free) begin
      res_valid <= result_skid_valid | head_valid;
      result_skid_valid <= 1'b0;
    end else begin
      result_skid_valid <= result_skid_valid | head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      res_data <= output_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!result_skid_valid) begin
      result_skid_data <= head_data;
    end
  end

  // accepted results are counted a cycle later, by the credits and by the
  // tracker entries that wait for them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= taken;
    end
  end

  assign result_taken = taken_q;
  assign results_pending_next = pending + {{(PENDING_W-1){1'b0}}, result_valid}
                                        - {{(PENDING_W-1){1'b0}}, taken_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= results_pending_next;
    end
  end

  // BISnp output register with a skid register, so that the tracker never
  // waits on bisnp_ready within the cycle. bisnp_ready only picks whether the
  // output register loads.
  logic bisnp_skid_valid;
  logic [SBISNP_W-1:0] bisnp_skid_data;
  logic bisnp_free;
  logic sent;

  assign bisnp_load_ready = ~bisnp_skid_valid;
  assign bisnp_free = ~bisnp_valid | bisnp_ready;
  assign sent = bisnp_valid & bisnp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bisnp_valid <= 1'b0;
      bisnp_skid_valid <= 1'b0;
    end else if (bisnp_free) begin
      bisnp_valid <= bisnp_skid_valid | bisnp_load;
      bisnp_skid_valid <= 1'b0;
    end else begin
      bisnp_skid_valid <= bisnp_skid_valid | bisnp_load;
    end
  end

  always_ff @(posedge clk) begin
    if (bisnp_free) begin
      bisnp_data <= bisnp_skid_valid ? bisnp_skid_data : bisnp_load_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!bisnp_skid_valid) begin
      bisnp_skid_data <= bisnp_load_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bisnp_sent <= 1'b0;
    end else begin
      bisnp_sent <= sent;
    end
  end

  // read only with bisnp_sent
  always_ff @(posedge clk) begin
    bisnp_sent_entry <= bisnp_data[SBISNP_ENTRY_LSB +: ENTRY_W];
  end

  assign busy = (pending != '0) | bisnp_valid | bisnp_skid_valid;

  // the result credits keep the queue from overflowing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      queue_room: assert (!queue_push || (queue_count < (POINTER_W+1)'(QUEUE_DEPTH)) || queue_pop);
    end
  end

endmodule
