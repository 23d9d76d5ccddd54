module sf_sweep_monitor #(
  parameter int SLICE = 0
) (
  input  logic clk,
  input  logic [2:0] state,
  input  logic [8:0] set,
  input  logic set_busy,
  input  logic sweep_request,
  input  logic sweep_grant,
  input  logic sweep_write,
  input  logic sweep_lock,
  input  logic sweep_alloc,
  input  logic sweep_alloc_grant,
  input  logic tracker_free,
  input  logic [7:0] captured_valid,
  input  int lost_read_allowance,
  input  int lost_write_allowance,
  input  int interlock_allowance,

  output logic [8:0] visiting_set,
  output int visits,
  output int occupied_visits,
  output int valid_total,
  output int own_total,
  output int interlock_total,
  output int lost_total,
  output int tracker_wait_total,
  output int most_interlock,
  output int most_lost_read,
  output int most_lost_write,
  output int most_empty,
  output int most_occupied
);

  // sweeper states, held to the sweeper's own outputs below
  localparam logic [2:0] REQUEST = 3'd1;
  localparam logic [2:0] READ = 3'd2;
  localparam logic [2:0] CAPTURE = 3'd3;
  localparam logic [2:0] INVALIDATE = 3'd4;
  localparam logic [2:0] ALLOCATE = 3'd5;
  localparam logic [2:0] DRAIN = 3'd6;

  logic [2:0] previous_state = '0;
  logic [8:0] visit_set;
  int visit_cycles;
  int visit_interlock;
  int visit_tracker_wait;
  int visit_ways;
  int lost_run;
  int encoding_errors = 0;
  int over_count = 0;

  assign visiting_set = set;

  initial begin
    visits = 0;
    occupied_visits = 0;
    valid_total = 0;
    own_total = 0;
    interlock_total = 0;
    lost_total = 0;
    tracker_wait_total = 0;
    most_interlock = 0;
    most_lost_read = 0;
    most_lost_write = 0;
    most_empty = 0;
    most_occupied = 0;
  end

  // one visit runs from REQUEST to the next REQUEST or DRAIN, and its own
  // cycles are all but those spent waiting for a free tracker entry
  task automatic close_visit();
    int own;
    int allowed;
    own = visit_cycles - visit_tracker_wait;
    allowed = 3 + interlock_allowance + lost_read_allowance;
    visits++;
    own_total += own;
    tracker_wait_total += visit_tracker_wait;
    if (visit_interlock > most_interlock) most_interlock = visit_interlock;
    if (visit_ways == 0) begin
      if (own > most_empty) most_empty = own;
    end else begin
      occupied_visits++;
      valid_total += visit_ways;
      // a write-back claim costs a cycle only after a read granted at once
      allowed = 4 + interlock_allowance + visit_ways
              + (lost_read_allowance > lost_write_allowance ? lost_read_allowance : lost_write_allowance);
      if (own - visit_ways > most_occupied) most_occupied = own - visit_ways;
    end
    if (own > allowed || visit_interlock > interlock_allowance) begin
      over_count++;
      if (over_count <= 2)
        $display("sweep_monitor: slice %0d set %0d took %0d own cycles with %0d valid ways (allowed %0d), %0d on the interlock",
                 SLICE, visit_set, own, visit_ways, allowed, visit_interlock);
    end
  endtask

  always @(posedge clk) begin
    // the state numbers must agree with the sweeper's outputs
    if ((state == INVALIDATE) != (sweep_write === 1'b1)
        || ((state >= REQUEST && state <= ALLOCATE) != (sweep_lock === 1'b1))) begin
      encoding_errors++;
      if (encoding_errors == 1) $error("sweep_monitor: slice %0d state %0d disagrees with the sweeper's outputs", SLICE, state);
    end

    if ((state == REQUEST || state == DRAIN) && (previous_state == CAPTURE || previous_state == ALLOCATE)) close_visit();

    if (state == REQUEST && previous_state != REQUEST) begin
      visit_set = set;
      visit_cycles = 0;
      visit_interlock = 0;
      visit_tracker_wait = 0;
      visit_ways = 0;
      lost_run = 0;
    end

    if (state >= REQUEST && state <= ALLOCATE) visit_cycles++;
    if (state == REQUEST && set_busy) begin
      visit_interlock++;
      interlock_total++;
    end

    // bank cycles lost in a row before each grant
    if ((state == REQUEST || state == INVALIDATE) && sweep_request) begin
      if (sweep_grant) begin
        lost_run = 0;
      end else begin
        lost_run++;
        lost_total++;
        if (state == REQUEST && lost_run > most_lost_read) most_lost_read = lost_run;
        if (state == INVALIDATE && lost_run > most_lost_write) most_lost_write = lost_run;
      end
    end

    if (state == CAPTURE) visit_ways = $countones(captured_valid);
    if (state == ALLOCATE && sweep_alloc && !sweep_alloc_grant && !tracker_free) visit_tracker_wait++;

    previous_state = state;
  end

endmodule
