module sf_req_queue
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // two writes a cycle, stream 0 first
  input  logic write0,
  input  logic [SREQ_W-1:0] data0,
  input  logic write1,
  input  logic [SREQ_W-1:0] data1,
  output logic room_one,
  output logic room_two,

  // slice side
  output logic req_valid,
  output logic [SREQ_W-1:0] req_data,
  input  logic req_ready
);

  logic [SREQ_W-1:0] entry [4];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic pop;

  assign pop = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, write0} + {1'b0, write1};
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count + {2'b00, write0} + {2'b00, write1} - {2'b00, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (write0) begin
      entry[write_pointer] <= data0;
    end
    if (write1) begin
      entry[write_pointer + {1'b0, write0}] <= data1;
    end
  end

  // room is taken from the registered count, without this cycle's read
  assign room_one = count != 3'd4;
  assign room_two = count < 3'd3;

  assign req_valid = count != 3'd0;

  a_room: assert property (@(posedge clk) disable iff (!rst_n) (count + {2'b00, write0} + {2'b00, write1}) <= 3'd4);
  assign req_data = entry[read_pointer];

endmodule
