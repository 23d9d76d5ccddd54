package sf_pkg;

  // sizes
  localparam int TRACKER_DEPTH = 36;
  localparam int REPLAY_DEPTH = 16;
  localparam int LD_COUNT = 16;
  localparam int SLICE_COUNT = 8;
  localparam int WAYS = 8;
  localparam int SETS = 512;
  localparam int SRAM_COUNT = 8;
  localparam int TAG_W = 25;
  localparam int SET_W = 9;
  localparam int LINE_W = 37;
  localparam int CXL_TAG_W = 16;
  localparam int LD_W = 4;
  localparam int QUOTA_W = 13;
  localparam int ENTRY_W = 6;
  localparam int CODE_W = 4;

  // port widths
  localparam int REQ_W = 96;
  localparam int RES_W = 64;
  localparam int BISNP_W = 80;
  localparam int BIRSP_W = 48;

  // host state, CXL MetaValue encoding
  localparam logic [1:0] META_I = 2'b00;
  localparam logic [1:0] META_A = 2'b10;
  localparam logic [1:0] META_S = 2'b11;

  // request opcodes
  localparam logic [3:0] OP_CONFIG = 4'hf;
  localparam logic [1:0] CFG_READ = 2'b00;
  localparam logic [1:0] CFG_WRITE = 2'b01;

  // result codes
  localparam logic [CODE_W-1:0] RES_GRANT = 4'd0;
  localparam logic [CODE_W-1:0] RES_UNTRACKED = 4'd1;
  localparam logic [CODE_W-1:0] RES_DENIED = 4'd2;
  localparam logic [CODE_W-1:0] RES_ERR_ADDR = 4'd3;
  localparam logic [CODE_W-1:0] RES_ERR_OWNER = 4'd4;
  localparam logic [CODE_W-1:0] RES_CFG_ACK = 4'd5;
  localparam logic [CODE_W-1:0] RES_CFG_DATA = 4'd6;
  localparam logic [CODE_W-1:0] RES_CFG_ERR = 4'd7;

  // M2S Req word
  localparam int REQ_OP_LSB = 0;
  localparam int REQ_META_LSB = 4;
  localparam int REQ_TAG_LSB = 6;
  localparam int REQ_LD_LSB = 22;
  localparam int REQ_ADDR_LSB = 26;
  localparam int REQ_ADDR_W = 46;
  localparam int REQ_CFG_ADDR_LSB = 26;
  localparam int REQ_CFG_DATA_LSB = 34;

  // result word
  localparam int RES_TAG_LSB = 0;
  localparam int RES_LD_LSB = 16;
  localparam int RES_CODE_LSB = 20;
  localparam int RES_STATE_LSB = 24;
  localparam int RES_DATA_LSB = 32;

  // BISnp and BIRsp words
  localparam int BI_TAG_LSB = 0;
  localparam int BI_LD_LSB = 12;
  localparam int BISNP_ADDR_LSB = 16;
  localparam int BISNP_OP_LSB = 62;
  localparam int BIRSP_OP_LSB = 16;

  // slice request word: {stream, ld, meta, cxl tag, line a[42:6]}
  localparam int SREQ_LINE_LSB = 0;
  localparam int SREQ_TAG_LSB = 37;
  localparam int SREQ_META_LSB = 53;
  localparam int SREQ_LD_LSB = 55;
  localparam int SREQ_STREAM_BIT = 59;
  localparam int SREQ_W = 60;

  // slice result word: {stream, state, code, ld, cxl tag}
  localparam int SRES_TAG_LSB = 0;
  localparam int SRES_LD_LSB = 16;
  localparam int SRES_CODE_LSB = 20;
  localparam int SRES_STATE_LSB = 24;
  localparam int SRES_STREAM_BIT = 26;
  localparam int SRES_W = 27;

  // slice BISnp word: {a[17:9], filter tag, ld, entry}
  localparam int SBISNP_ENTRY_LSB = 0;
  localparam int SBISNP_LD_LSB = 6;
  localparam int SBISNP_TAG_LSB = 10;
  localparam int SBISNP_SETADDR_LSB = 35;
  localparam int SBISNP_W = 44;

  // slice BIRsp word: {ld, entry}
  localparam int SBIRSP_ENTRY_LSB = 0;
  localparam int SBIRSP_LD_LSB = 6;
  localparam int SBIRSP_W = 10;

  // configuration registers
  localparam logic [7:0] REG_QUOTA = 8'h00;
  localparam logic [7:0] REG_LD_ENABLE = 8'h10;
  localparam logic [7:0] REG_BIST = 8'h11;
  localparam logic [7:0] REG_BIST_FAIL_LO = 8'h12;
  localparam logic [7:0] REG_BIST_FAIL_HI = 8'h13;
  localparam logic [7:0] REG_STATUS = 8'h14;
  localparam logic [7:0] REG_STRAY_COUNT = 8'h15;
  localparam logic [7:0] REG_ERROR_COUNT = 8'h16;
  localparam logic [7:0] REG_OCCUPANCY = 8'h20;
  localparam logic [QUOTA_W-1:0] QUOTA_RESET = 13'd4096;

  // line address a[42:6] to filter tag a[42:18]
  function automatic logic [TAG_W-1:0] line_tag(input logic [LINE_W-1:0] line);
    return line[36:12];
  endfunction

  function automatic logic [2:0] fold3(input logic [TAG_W-1:0] tag);
    logic [26:0] padded;
    logic [2:0] folded;
    padded = {2'b00, tag};
    folded = '0;
    for (int group = 0; group < 9; group++) begin
      folded = folded ^ padded[3*group +: 3];
    end
    return folded;
  endfunction

  function automatic logic [8:0] fold9(input logic [TAG_W-1:0] tag);
    logic [26:0] padded;
    padded = {2'b00, tag};
    return padded[8:0] ^ padded[17:9] ^ padded[26:18];
  endfunction

  // slice a[8:6] ^ fold3, set a[17:9] ^ fold9
  function automatic logic [2:0] line_slice(input logic [LINE_W-1:0] line);
    return line[2:0] ^ fold3(line_tag(line));
  endfunction

  function automatic logic [SET_W-1:0] line_set(input logic [LINE_W-1:0] line);
    return line[11:3] ^ fold9(line_tag(line));
  endfunction

  // configuration packet as passed from ingress, request word bits 65:0
  localparam int CFG_PACKET_W = REQ_CFG_DATA_LSB + 32;

  // slice pipeline word: {LD enabled on entry, stream, ld, meta, cxl tag, filter tag, set}
  localparam int SOP_SET_LSB = 0;
  localparam int SOP_TAG_LSB = 9;
  localparam int SOP_CXL_LSB = 34;
  localparam int SOP_META_LSB = 50;
  localparam int SOP_LD_LSB = 52;
  localparam int SOP_STREAM_BIT = 56;
  localparam int SOP_ENABLE_BIT = 57;
  localparam int SOP_W = 58;

  // set and filter tag name a line within its slice
  localparam int SOP_KEY_W = 34;

  // set entry: {recently used, ld, host state, filter tag}
  localparam int ENT_TAG_LSB = 0;
  localparam int ENT_STATE_LSB = 25;
  localparam int ENT_LD_LSB = 27;
  localparam int ENT_RU_BIT = 31;
  localparam int ENT_W = 32;
  localparam int SET_DATA_W = 256;

  // slice queues
  localparam int REPLAY_INDEX_W = 4;
  localparam int RESULT_SLOTS = 8;

endpackage
