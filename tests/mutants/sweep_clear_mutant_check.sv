module sweep_clear_mutant_check (
  input logic clk,
  input logic clear_write,
  input logic [7:0] clear_row,
  input logic [2:0] clear_sram,
  input logic clear_done
);

  // One free step, held for the whole run, stands for every step. A clear
  // counts once a cycle without a clear has been seen, so that it ran from
  // its start. The lemma in_order gives the order of the mutant with bit 5 of
  // the step inverted: the step of count k is k with bit 5 flipped when k
  // is even, so a step's place is found the same way.
  logic [10:0] chosen;
  logic [1:0] visits = 2'd0;
  logic clearing = 1'b0;
  logic tracking = 1'b0;
  logic hit;
  logic [10:0] step;
  logic [10:0] chosen_place;
  logic [10:0] step_place;

  assign step = {clear_row, clear_sram};
  assign chosen_place = chosen ^ {5'b0, ~chosen[0], 5'b0};
  assign step_place = step ^ {5'b0, ~step[0], 5'b0};

  always_ff @(posedge clk) begin
    chosen <= chosen;
  end

  assign hit = clear_write && ({clear_row, clear_sram} == chosen);

  always_ff @(posedge clk) begin
    clearing <= clear_write;
    if (!clear_write) begin
      tracking <= 1'b1;
      visits <= 2'd0;
    end else if (hit && (visits != 2'd3)) begin
      visits <= visits + 2'd1;
    end
  end

  always_comb begin
    if (tracking) begin
      at_most_once: assert (!(hit && (visits != 2'd0)));
    end
    if (tracking && clear_write) begin
      in_order: assert (visits == {1'b0, chosen_place < step_place});
    end
    if (tracking && clearing && !clear_write && clear_done) begin
      exactly_once: assert (visits == 2'd1);
    end
  end

endmodule

bind sf_sweep sweep_clear_mutant_check u_clear_check (.*);
