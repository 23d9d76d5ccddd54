module slice_replay_check (
  input logic clk,
  input logic rst_n
);

  // slot states of the tracker
  localparam logic [1:0] READY = 2'd1;
  localparam logic [1:0] IN_FLIGHT = 2'd2;

  logic reset_seen = 1'b0;
  logic [5:0] free_slots;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | ~rst_n;
  end

  assign free_slots = 6'($countones(~u_tracker.slot_valid));

  // The claims below make the tracker's replay lemma inductive. They start
  // with the lemma's own record of a reset.
  always_comb begin
    same_start: assert (reset_seen == u_tracker.u_replay_check.reset_seen);
    if (reset_seen) begin
      register_in_flight: assert (!u_hash.replay_valid
                                  || (u_tracker.slot_valid[u_hash.replay_slot]
                                      && (u_tracker.slot_state[u_hash.replay_slot] == IN_FLIGHT)));
      stage4_in_flight: assert (!(u_hash.r4_valid && u_hash.r4_replay)
                                || (u_tracker.slot_valid[u_hash.r4_slot]
                                    && (u_tracker.slot_state[u_hash.r4_slot] == IN_FLIGHT)));
      two_slots: assert (!(u_hash.replay_valid && u_hash.r4_valid && u_hash.r4_replay)
                         || (u_hash.replay_slot != u_hash.r4_slot));
      offer_ready: assert (!u_tracker.replay_offer_valid
                           || (u_tracker.slot_valid[u_tracker.offer_index]
                               && (u_tracker.slot_state[u_tracker.offer_index] == READY)));
      spare_count: assert ((6'(u_hash.spare) + 6'(u_hash.input_count) + 6'(u_hash.r4_valid && !u_hash.r4_replay))
                           == free_slots);
      ready_spare: assert (!u_hash.req_ready || ((u_hash.spare != '0) && (u_hash.input_count != 2'd2)));
      input_bound: assert (u_hash.input_count != 2'd3);
    end
  end

endmodule

bind sf_slice slice_replay_check u_replay_strong_check (.*);
