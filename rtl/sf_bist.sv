module sf_bist
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic bist_start,

  // both bank ports, every SRAM at once
  output logic bist_active,
  output logic bist_enable,
  output logic bist_write,
  output logic [7:0] bist_row,
  output logic [2:0] bist_sram,
  output logic bist_value,
  output logic bist_capture,
  input  logic [2*SET_DATA_W-1:0] read_words,

  output logic bist_done,
  output logic [SRAM_COUNT-1:0] bist_fail
);

  // March C- elements, in order: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam int ELEMENTS = 6;
  localparam logic [7:0] HAS_READ = 8'b00111110;
  localparam logic [7:0] HAS_WRITE = 8'b00011111;
  localparam logic [7:0] READ_VALUE = 8'b00010100;
  localparam logic [7:0] WRITE_VALUE = 8'b00001010;
  localparam logic [7:0] DOWNWARD = 8'b00011000;

  logic running;
  logic flushing;
  logic [2:0] element;
  logic [10:0] step;
  logic write_phase;
  logic [2:0] flush_count;
  logic step_done;
  logic [2:0] read_pipe;
  logic [2:0] expect_pipe;
  logic [8:0] sram_pipe;

  // A downward element walks the rows with the step count inverted. The eight SRAMs
  // take turns at each row, so that one SRAM is clocked in a cycle and the march
  // draws no more than the eviction storm.
  assign bist_active = running | flushing;
  assign bist_enable = running;
  assign bist_write = write_phase;
  assign bist_row = DOWNWARD[element] ? ~step[10:3] : step[10:3];
  assign bist_sram = step[2:0];
  assign bist_value = write_phase ? WRITE_VALUE[element] : READ_VALUE[element];
  assign step_done = write_phase | ~HAS_WRITE[element];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      flushing <= 1'b0;
      element <= '0;
      step <= '0;
      write_phase <= 1'b0;
      flush_count <= '0;
      bist_done <= 1'b0;
    end else if (bist_start) begin
      running <= 1'b1;
      flushing <= 1'b0;
      element <= '0;
      step <= '0;
      write_phase <= 1'b1;
      bist_done <= 1'b0;
    end else if (running) begin
      if (step_done) begin
        step <= step + 1'b1;
        if (step == 11'h7ff) begin
          if (element == 3'(ELEMENTS - 1)) begin
            running <= 1'b0;
            flushing <= 1'b1;
            flush_count <= '0;
          end else begin
            element <= element + 1'b1;
            write_phase <= ~HAS_READ[element + 3'd1];
          end
        end else begin
          write_phase <= ~HAS_READ[element];
        end
      end else begin
        write_phase <= 1'b1;
      end
    end else if (flushing) begin
      flush_count <= flush_count + 1'b1;
      if (flush_count == 3'd3) begin
        flushing <= 1'b0;
        bist_done <= 1'b1;
      end
    end
  end

  // port register, macro, read-data register, compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], running & ~write_phase};
    end
  end

  always_ff @(posedge clk) begin
    expect_pipe <= {expect_pipe[1:0], READ_VALUE[element]};
    sram_pipe <= {sram_pipe[5:0], step[2:0]};
  end

  assign bist_capture = read_pipe[1];

  always_ff @(posedge clk) begin
    for (int sram = 0; sram < SRAM_COUNT; sram++) begin
      if (!rst_n || bist_start) begin
        bist_fail[sram] <= 1'b0;
      end else if (read_pipe[2] && (sram_pipe[8:6] == 3'(sram)) &&
                   (read_words[sram*64 +: 64] != {64{expect_pipe[2]}})) begin
        bist_fail[sram] <= 1'b1;
      end
    end
  end

endmodule
