module sf_ingress
  import sf_pkg::*;
#(
  parameter logic STREAM = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,

  // request port
  input  logic port_valid,
  input  logic [REQ_W-1:0] port_data,
  output logic port_ready,

  // one line on both streams in one cycle: stream 0 goes first
  input  logic [1:0] accept_wait,
  input  logic partner_advance,
  output logic stalled,
  output logic advanced,

  // sequencer
  input  logic hold,
  input  logic to_slices,
  output logic drained,

  // spine queue write
  output logic slice_valid,
  output logic [2:0] slice_index,
  output logic [SREQ_W-1:0] slice_data,
  input  logic slice_ready,

  // configuration packet
  output logic config_valid,
  output logic [CFG_PACKET_W-1:0] config_data,
  input  logic config_ready,

  // untracked and address-error answers
  output logic answer_valid,
  output logic [SRES_W-2:0] answer_data,
  input  logic answer_ready,
  output logic answer_push
);

  localparam int KEEP_W = REQ_ADDR_LSB + REQ_ADDR_W;
  localparam int HIGH_ADDR_W = REQ_ADDR_W - LINE_W;

  logic main_valid;
  logic [KEEP_W-1:0] main_word;
  logic skid_valid;
  logic ready;
  logic [KEEP_W-1:0] skid_word;
  logic accept;
  logic advance;
  logic [1:0] main_wait;
  logic waiting;
  logic go;

  logic [1:0] answer_count;
  logic answer_write_pointer;
  logic answer_read_pointer;
  logic answer_error [2];
  logic [CXL_TAG_W-1:0] answer_tag [2];
  logic [LD_W-1:0] answer_ld [2];
  logic answer_pop;

  logic is_config;
  logic address_error;
  logic [LINE_W-1:0] line;
  logic [1:0] meta;
  logic [1:0] granted_meta;
  logic [CXL_TAG_W-1:0] tag;
  logic [LD_W-1:0] ld;
  logic go_slice;
  logic go_answer;
  logic answer_space;

  logic [REQ_W-KEEP_W-1:0] unused_reserved;

  // Port register and skid entry. Ready is one flop, so the hold from the
  // sequencer takes effect a cycle later, and drained waits for it.
  assign port_ready = port_rst_n & ready;
  assign accept = port_valid & port_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!main_valid || advance) begin
      main_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~hold & ((~main_valid | advance) | (~skid_valid & ~accept));
    end
  end

  always_ff @(posedge clk) begin
    if (!main_valid || advance) begin
      if (skid_valid) begin
        main_word <= skid_word;
      end else if (accept) begin
        main_word <= port_data[KEEP_W-1:0];
      end
    end else if (accept) begin
      skid_word <= port_data[KEEP_W-1:0];
    end
  end

  assign stalled = main_valid & ~advance;
  assign advanced = advance;

  // A request of stream 1 that met the same line on stream 0 in its port
  // cycle waits until stream 0 has moved that request on. accept_wait counts
  // the stream 0 entries still ahead of it.
  if (STREAM) begin : g_order
    logic [1:0] skid_wait;
    logic [1:0] main_left;
    logic [1:0] skid_left;

    assign main_left = main_wait - {1'b0, (main_wait != 2'd0) & partner_advance};
    assign skid_left = skid_wait - {1'b0, (skid_wait != 2'd0) & partner_advance};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_wait <= 2'd0;
        skid_wait <= 2'd0;
      end else if (!main_valid || advance) begin
        main_wait <= skid_valid ? skid_left : (accept ? accept_wait : 2'd0);
        skid_wait <= 2'd0;
      end else begin
        main_wait <= main_left;
        skid_wait <= accept ? accept_wait : skid_left;
      end
    end
  end else begin : g_first
    logic [2:0] unused_order;

    assign unused_order = {accept_wait, partner_advance};
    assign main_wait = 2'd0;
  end

  assign waiting = main_wait != 2'd0;
  assign go = main_valid & ~waiting;

  assign unused_reserved = port_data[REQ_W-1:KEEP_W];
  assign drained = ~main_valid & ~skid_valid & ~ready;

  // decode
  assign is_config = main_word[REQ_OP_LSB +: 4] == OP_CONFIG;
  assign line = main_word[REQ_ADDR_LSB +: LINE_W];
  assign address_error = |main_word[REQ_ADDR_LSB + LINE_W +: HIGH_ADDR_W];
  assign meta = main_word[REQ_META_LSB +: 2];
  assign tag = main_word[REQ_TAG_LSB +: CXL_TAG_W];
  assign ld = main_word[REQ_LD_LSB +: LD_W];
  assign go_slice = ~is_config & ~address_error & to_slices;
  assign go_answer = ~is_config & (address_error | ~to_slices);

  // MetaValue 01 is taken as I
  always_comb begin
    case (meta)
      META_A: granted_meta = META_A;
      META_S: granted_meta = META_S;
      default: granted_meta = META_I;
    endcase
  end

  assign slice_valid = go & go_slice;
  assign slice_index = line_slice(line);
  assign slice_data = {STREAM, ld, granted_meta, tag, line};

  assign config_valid = go & is_config;
  assign config_data = main_word[CFG_PACKET_W-1:0];

  assign answer_space = answer_count != 2'd2;
  assign answer_push = go & go_answer & answer_space;

  always_comb begin
    if (is_config) begin
      advance = go & config_ready;
    end else if (go_slice) begin
      advance = go & slice_ready;
    end else begin
      advance = go & answer_space;
    end
  end

  // answer queue, two entries
  assign answer_pop = answer_valid & answer_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_count <= 2'd0;
      answer_write_pointer <= 1'b0;
      answer_read_pointer <= 1'b0;
    end else begin
      answer_count <= answer_count + {1'b0, answer_push} - {1'b0, answer_pop};
      answer_write_pointer <= answer_write_pointer ^ answer_push;
      answer_read_pointer <= answer_read_pointer ^ answer_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_push) begin
      answer_error[answer_write_pointer] <= address_error;
      answer_tag[answer_write_pointer] <= tag;
      answer_ld[answer_write_pointer] <= ld;
    end
  end

  assign answer_valid = answer_count != 2'd0;
  assign answer_data = {
    META_I,
    answer_error[answer_read_pointer] ? RES_ERR_ADDR : RES_UNTRACKED,
    answer_ld[answer_read_pointer],
    answer_tag[answer_read_pointer]
  };

endmodule
