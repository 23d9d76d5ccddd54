module sf_birsp_route
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,

  // M2S BIRsp port
  input  logic port_valid,
  input  logic [BIRSP_W-1:0] port_data,
  output logic port_ready,

  input  logic slices_on,

  // slices
  output logic [SLICE_COUNT-1:0] slice_valid,
  output logic [SBIRSP_W-1:0] slice_data,
  input  logic [SLICE_COUNT-1:0] slice_drop,

  // dropped BIRsps this cycle, top and slices
  output logic [3:0] stray_increment
);

  logic ready;
  logic in_valid;
  logic [11:0] in_tag;
  logic [LD_W-1:0] in_ld;
  logic [2:0] in_slice;
  logic [ENTRY_W-1:0] in_entry;
  logic stray;
  logic top_drop;
  logic [SLICE_COUNT-1:0] slice_drop_seen;

  logic [BIRSP_W-BIRSP_OP_LSB-1:0] unused_opcode;

  // never refused once out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign port_ready = ready & port_rst_n;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= port_valid & port_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid && port_ready) begin
      in_tag <= port_data[BI_TAG_LSB +: 12];
      in_ld <= port_data[BI_LD_LSB +: LD_W];
    end
  end

  // every response opcode releases the entry
  assign unused_opcode = port_data[BIRSP_W-1:BIRSP_OP_LSB];

  // BITag [11:9] zero, [8:6] slice, [5:0] tracker entry
  assign in_slice = in_tag[8:6];
  assign in_entry = in_tag[5:0];
  assign stray = (in_tag[11:9] != 3'b000) | (in_entry >= ENTRY_W'(TRACKER_DEPTH)) | ~slices_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
      top_drop <= 1'b0;
      slice_drop_seen <= '0;
    end else begin
      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
        slice_valid[slice] <= in_valid & ~stray & (in_slice == 3'(slice));
      end
      top_drop <= in_valid & stray;
      slice_drop_seen <= slice_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      slice_data <= {in_ld, in_entry};
    end
  end

  always_comb begin
    stray_increment = {3'b000, top_drop};
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      stray_increment = stray_increment + {3'b000, slice_drop_seen[slice]};
    end
  end

endmodule
