module sf_dist
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // ingress streams
  input  logic [1:0] write_valid,
  input  logic [1:0][2:0] write_slice,
  input  logic [1:0][SREQ_W-1:0] write_data,
  output logic [1:0] write_ready,

  // slices
  output logic [SLICE_COUNT-1:0] req_valid,
  output logic [SLICE_COUNT-1:0][SREQ_W-1:0] req_data,
  input  logic [SLICE_COUNT-1:0] req_ready
);

  logic [SLICE_COUNT-1:0] room_one;
  logic [SLICE_COUNT-1:0] room_two;
  logic [SLICE_COUNT-1:0] write0;
  logic [SLICE_COUNT-1:0] write1;
  logic same_queue;

  // stream 1 needs two free entries when stream 0 writes the same queue
  assign same_queue = write_valid[0] & (write_slice[0] == write_slice[1]);
  assign write_ready[0] = room_one[write_slice[0]];
  assign write_ready[1] = same_queue ? room_two[write_slice[1]] : room_one[write_slice[1]];

  for (genvar slice = 0; slice < SLICE_COUNT; slice++) begin : g_queue
    assign write0[slice] = write_valid[0] & write_ready[0] & (write_slice[0] == 3'(slice));
    assign write1[slice] = write_valid[1] & write_ready[1] & (write_slice[1] == 3'(slice));

    sf_req_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .write0(write0[slice]),
      .data0(write_data[0]),
      .write1(write1[slice]),
      .data1(write_data[1]),
      .room_one(room_one[slice]),
      .room_two(room_two[slice]),
      .req_valid(req_valid[slice]),
      .req_data(req_data[slice]),
      .req_ready(req_ready[slice])
    );
  end

endmodule
