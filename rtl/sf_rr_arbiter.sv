module sf_rr_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] last,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] request_above;
  logic [WIDTH-1:0] first_above;
  logic [WIDTH-1:0] first_any;

  // last is one-hot or zero; zero starts the search at bit 0
  assign above_last = ~(last | (last - WIDTH'(1)));
  assign request_above = request & above_last;
  assign first_above = request_above & (~request_above + WIDTH'(1));
  assign first_any = request & (~request + WIDTH'(1));
  assign grant = (|request_above) ? first_above : first_any;

endmodule
