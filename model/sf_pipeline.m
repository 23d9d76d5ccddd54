-- slice pipeline, one clk_core cycle per "clock" rule

const
  LINES: 2;
  TRACKER_DEPTH: 2;
  REPLAY_DEPTH: 2;
  SPINE_DEPTH: 2;
  REQUESTS: 4;
  STREAMS: 2;
  TOP_DEPTH: 3;
  OUTPUT_DEPTH: 2;
  LATER_LIMIT: 3;

  -- second-review rules, 1 to apply
  REPLAY_TRACKER_MATCH: 1;
  REPLAY_KEEPS_SLOT: 1;
  BISNP_AFTER_RESULTS: 1;
  LOOKUP_WAITS_FOR_SWEEP: 1;
  SWEEP_WAITS_FOR_LOOKUP: 1;

  -- 1 for the release 1.1 hold in the slice and the top, 0 for the tracker's
  -- own count of its earlier results
  BISNP_HOLD_IN_TOP: 1;

type
  line_t: 0..LINES-1;
  entry_t: 0..TRACKER_DEPTH-1;
  slot_t: 0..REPLAY_DEPTH-1;
  queue_count_t: 0..REPLAY_DEPTH;
  request_t: 0..REQUESTS-1;
  request_count_t: 0..REQUESTS;
  stream_t: 0..STREAMS-1;
  top_count_t: 0..TOP_DEPTH;
  output_t: 0..OUTPUT_DEPTH-1;
  output_count_t: 0..OUTPUT_DEPTH;
  later_t: 0..LATER_LIMIT;

  -- edge 3 input register, edge 4 set hash and interlock, edge 5 SRAM read and
  -- hold decision, edges 6 and 7 read data and compare, edge 8 write-back
  stage_t: enum { S_INPUT, S_HASH, S_READ, S_COMPARE, S_WRITE };

  request_status_t: enum { R_FREE, R_SPINE, R_PIPE, R_HELD, R_RESULT, R_DONE };

  -- T_OUTPUT in the output register or skid, T_SHOWN at the arbiter with its wait set
  entry_status_t: enum { T_FREE, T_WAIT, T_OUTPUT, T_SHOWN, T_SENT, T_ANSWERED };

  access_t: enum { A_NONE, A_NEW, A_REPLAY, A_SWEEP };
  sweep_status_t: enum { SW_OFF, SW_PENDING, SW_RUNNING, SW_DONE };

  request_r: record
    status: request_status_t;
    line: line_t;
    stream: stream_t;
    cached: boolean;
    granted: boolean;
  end;

  stage_r: record
    access: access_t;
    request: request_t;
    seen_valid: boolean;
    seen_line: line_t;
  end;

  entry_r: record
    status: entry_status_t;
    line: line_t;

    -- with the hold in the top, earlier has no register and only checks the wait
    earlier: array [stream_t] of request_count_t;
    ahead: request_count_t;
    later: array [stream_t] of later_t;
    wait: array [stream_t] of top_count_t;
  end;

  replay_r: record
    request: request_t;
    ready: boolean;
    replaying: boolean;
  end;

  pipe_t: array [stage_t] of stage_r;

var
  request: array [request_t] of request_r;
  issued: request_count_t;
  pipe: pipe_t;
  way_valid: boolean;
  way_line: line_t;
  tracker: array [entry_t] of entry_r;
  replay: array [slot_t] of replay_r;
  replay_count: queue_count_t;
  slice_results: array [request_t] of request_t;
  slice_count: request_count_t;
  results: array [stream_t] of array [request_t] of request_t;
  result_count: array [stream_t] of request_count_t;
  output: array [output_t] of entry_t;
  output_count: output_count_t;
  sweep: sweep_status_t;
  host: array [line_t] of boolean;

-- tables

function tracked(line: line_t): boolean;
begin
  return exists e: entry_t do tracker[e].status != T_FREE & tracker[e].line = line end;
end;

function free_entry(): 0..TRACKER_DEPTH;
begin
  for e: entry_t do
    if tracker[e].status = T_FREE then
      return e;
    end;
  end;
  return TRACKER_DEPTH;
end;

function queued(line: line_t): boolean;
begin
  return exists i: slot_t do i < replay_count & request[replay[i].request].line = line end;
end;

function slot_of(r: request_t): 0..REPLAY_DEPTH;
begin
  for i: slot_t do
    if i < replay_count then
      if replay[i].request = r then
        return i;
      end;
    end;
  end;
  return REPLAY_DEPTH;
end;

function eligible(i: slot_t): boolean;
var
  line: line_t;
begin
  if i >= replay_count then
    return false;
  end;
  if !replay[i].ready | replay[i].replaying then
    return false;
  end;
  line := request[replay[i].request].line;
  for j: slot_t do
    if j < i & request[replay[j].request].line = line then
      return false;
    end;
  end;
  return true;
end;

function oldest_eligible(): 0..REPLAY_DEPTH;
begin
  for i: slot_t do
    if eligible(i) then
      return i;
    end;
  end;
  return REPLAY_DEPTH;
end;

procedure remove_slot(i: slot_t);
begin
  for j: slot_t do
    if j >= i & j + 1 < replay_count then
      replay[j] := replay[j + 1];
    end;
  end;
  replay_count := replay_count - 1;
  undefine replay[replay_count];
end;

procedure append_slot(r: request_t; ready: boolean);
begin
  assert replay_count < REPLAY_DEPTH "held request without a replay slot";
  replay[replay_count].request := r;
  replay[replay_count].ready := ready;
  replay[replay_count].replaying := false;
  replay_count := replay_count + 1;
  request[r].status := R_HELD;
end;

function pending(s: stream_t): request_count_t;
var
  n: request_count_t;
begin
  n := result_count[s];
  for i: request_t do
    if i < slice_count then
      if request[slice_results[i]].stream = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure allocate(line: line_t);
var
  e: 0..TRACKER_DEPTH;
begin
  e := free_entry();
  assert e != TRACKER_DEPTH "eviction without a tracker entry";
  tracker[e].status := T_WAIT;
  tracker[e].line := line;
  for s: stream_t do
    tracker[e].earlier[s] := pending(s);
  end;
  if BISNP_HOLD_IN_TOP = 1 then
    tracker[e].ahead := slice_count;
    for s: stream_t do
      tracker[e].later[s] := 0;
    end;
  end;
end;

-- with the hold in the top, results wait in the slice's result queue and
-- results[s] holds those of stream s in the top
procedure put_result(r: request_t; granted: boolean);
var
  s: stream_t;
begin
  s := request[r].stream;
  request[r].status := R_RESULT;
  request[r].granted := granted;
  if BISNP_HOLD_IN_TOP = 1 then
    slice_results[slice_count] := r;
    slice_count := slice_count + 1;
  else
    results[s][result_count[s]] := r;
    result_count[s] := result_count[s] + 1;
  end;
end;

function spine_head(): request_count_t;
begin
  for r: request_t do
    if request[r].status = R_SPINE then
      return r;
    end;
  end;
  return REQUESTS;
end;

function spine_count(): request_count_t;
var
  n: request_count_t;
begin
  n := 0;
  for r: request_t do
    if request[r].status = R_SPINE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- pipeline

function is_lookup(a: access_t): boolean;
begin
  return a = A_NEW | a = A_REPLAY;
end;


function write_needs_entry(): boolean;
var
  r: request_t;
begin
  if pipe[S_WRITE].access = A_SWEEP then
    return pipe[S_WRITE].seen_valid;
  end;
  r := pipe[S_WRITE].request;
  return request[r].cached & sweep = SW_OFF & pipe[S_WRITE].seen_valid
    & pipe[S_WRITE].seen_line != request[r].line;
end;

procedure write_back();
var
  r: request_t;
  line: line_t;
begin
  if pipe[S_WRITE].access = A_SWEEP then
    if pipe[S_WRITE].seen_valid then
      allocate(pipe[S_WRITE].seen_line);
    end;
    way_valid := false;
    undefine way_line;
    sweep := SW_DONE;
    return;
  end;

  r := pipe[S_WRITE].request;
  line := request[r].line;

  -- data: the host's write-back is known to be in memory only at the BIRsp
  assert !tracked(line) "lookup while its line has a BISnp outstanding";

  if pipe[S_WRITE].seen_valid & pipe[S_WRITE].seen_line = line then
    if request[r].cached then
      way_valid := true;
      way_line := line;
      put_result(r, true);
    else
      way_valid := false;
      undefine way_line;
      put_result(r, false);
    end;
  elsif request[r].cached & sweep = SW_OFF then
    if pipe[S_WRITE].seen_valid then
      allocate(pipe[S_WRITE].seen_line);
    end;
    way_valid := true;
    way_line := line;
    put_result(r, true);
  else
    -- miss for I, or allocation stopped (DENIED): the set read is written back unchanged
    way_valid := pipe[S_WRITE].seen_valid;
    if way_valid then
      way_line := pipe[S_WRITE].seen_line;
    else
      undefine way_line;
    end;
    put_result(r, false);
  end;
end;

function replay_ahead(line: line_t): boolean;
begin
  return exists st: stage_t do
    (st = S_READ | st = S_COMPARE | st = S_WRITE)
    & pipe[st].access = A_REPLAY & request[pipe[st].request].line = line
  end;
end;

function new_in_front(): queue_count_t;
var
  n: queue_count_t;
begin
  n := 0;
  for st: stage_t do
    if (st = S_INPUT | st = S_HASH) & pipe[st].access = A_NEW then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure empty_stage(st: stage_t);
begin
  undefine pipe[st];
  pipe[st].access := A_NONE;
end;

procedure clock(sweep_first: boolean);
var
  moved: boolean;
  writing: boolean;
  r: request_t;
  line: line_t;
  i: 0..REPLAY_DEPTH;
  lookup_ahead: boolean;
  sweep_ahead: boolean;
begin
  -- edge 8: write-back, stalled while the tracker is full
  writing := false;
  if pipe[S_WRITE].access != A_NONE then
    if !write_needs_entry() | free_entry() != TRACKER_DEPTH then
      write_back();
      empty_stage(S_WRITE);
      writing := true;
    end;
  end;

  -- edges 6 and 7
  if pipe[S_WRITE].access = A_NONE & pipe[S_COMPARE].access != A_NONE then
    pipe[S_WRITE] := pipe[S_COMPARE];
    empty_stage(S_COMPARE);
  end;
  if pipe[S_COMPARE].access = A_NONE & pipe[S_READ].access != A_NONE then
    pipe[S_COMPARE] := pipe[S_READ];
    empty_stage(S_READ);
  end;

  -- edge 5: SRAM read and hold decision; a write-back takes the bank first
  if pipe[S_READ].access = A_NONE & pipe[S_HASH].access != A_NONE & !writing then
    if pipe[S_HASH].access = A_SWEEP then
      moved := true;
    else
      r := pipe[S_HASH].request;
      line := request[r].line;
      moved := true;
      if pipe[S_HASH].access = A_NEW then
        if tracked(line) | queued(line) | replay_ahead(line) then
          append_slot(r, !tracked(line));
          moved := false;
        end;
      else
        if REPLAY_TRACKER_MATCH = 1 & tracked(line) then
          if REPLAY_KEEPS_SLOT = 1 then
            i := slot_of(r);
            replay[i].ready := false;
            replay[i].replaying := false;
            request[r].status := R_HELD;
          else
            append_slot(r, false);
          end;
          moved := false;
        elsif REPLAY_KEEPS_SLOT = 1 then
          remove_slot(slot_of(r));
        end;
      end;
    end;
    if moved then
      pipe[S_READ] := pipe[S_HASH];
      pipe[S_READ].seen_valid := way_valid;
      if way_valid then
        pipe[S_READ].seen_line := way_line;
      end;
    end;
    empty_stage(S_HASH);
  end;

  -- edge 4: set interlock, and the sweeper's access when it wins the bank
  lookup_ahead := exists st: stage_t do
    (st = S_READ | st = S_COMPARE | st = S_WRITE) & is_lookup(pipe[st].access)
  end;
  sweep_ahead := exists st: stage_t do
    (st = S_READ | st = S_COMPARE | st = S_WRITE) & pipe[st].access = A_SWEEP
  end;
  if pipe[S_HASH].access = A_NONE & sweep = SW_PENDING & sweep_first
     & (SWEEP_WAITS_FOR_LOOKUP = 0 | !lookup_ahead) then
    pipe[S_HASH].access := A_SWEEP;
    sweep := SW_RUNNING;
  end;
  if pipe[S_HASH].access = A_NONE & pipe[S_INPUT].access != A_NONE then
    if !lookup_ahead & (LOOKUP_WAITS_FOR_SWEEP = 0 | !sweep_ahead) then
      pipe[S_HASH] := pipe[S_INPUT];
      empty_stage(S_INPUT);
    end;
  end;
  if pipe[S_HASH].access = A_NONE & sweep = SW_PENDING & !sweep_first
     & (SWEEP_WAITS_FOR_LOOKUP = 0 | !lookup_ahead) then
    pipe[S_HASH].access := A_SWEEP;
    sweep := SW_RUNNING;
  end;

  -- edge 3: a replay takes the input register ahead of a new request
  if pipe[S_INPUT].access = A_NONE then
    i := oldest_eligible();
    if i != REPLAY_DEPTH then
      r := replay[i].request;
      if REPLAY_KEEPS_SLOT = 1 then
        replay[i].replaying := true;
      else
        remove_slot(i);
      end;
      request[r].status := R_PIPE;
      pipe[S_INPUT].access := A_REPLAY;
      pipe[S_INPUT].request := r;
    elsif spine_head() != REQUESTS & REPLAY_DEPTH - replay_count > new_in_front() then
      r := spine_head();
      request[r].status := R_PIPE;
      pipe[S_INPUT].access := A_NEW;
      pipe[S_INPUT].request := r;
    end;
  end;
end;

ruleset sweep_first: boolean do
  rule "clock"
    true
  ==>
  begin
    clock(sweep_first);
  end;
end;

-- host and memory controller

function in_flight(l: line_t; cached: boolean): boolean;
begin
  return exists r: request_t do
    request[r].status != R_FREE & request[r].status != R_DONE & request[r].line = l
    & (cached -> !request[r].cached)
  end;
end;

ruleset s: stream_t; l: line_t; c: boolean do
  rule "host sends a request"
    issued < REQUESTS & spine_count() < SPINE_DEPTH & (c | host[l]) & !in_flight(l, c)
  ==>
  begin
    request[issued].status := R_SPINE;
    request[issued].line := l;
    request[issued].stream := s;
    request[issued].cached := c;
    if !c then
      host[l] := false;
    end;
    issued := issued + 1;
  end;
end;

rule "power-off starts the sweep"
  sweep = SW_OFF
==>
begin
  sweep := SW_PENDING;
end;

ruleset e: entry_t do
  rule "BISnp leaves"
    BISNP_HOLD_IN_TOP = 0 & tracker[e].status = T_WAIT
    & (BISNP_AFTER_RESULTS = 0 | forall s: stream_t do tracker[e].earlier[s] = 0 end)
  ==>
  begin
    tracker[e].status := T_SENT;
    undefine tracker[e].earlier;
  end;
end;

-- release 1.1 hold

rule "top takes a result from the slice"
  BISNP_HOLD_IN_TOP = 1 & slice_count > 0
  & result_count[request[slice_results[0]].stream] < TOP_DEPTH
==>
var
  r: request_t;
  s: stream_t;
begin
  r := slice_results[0];
  s := request[r].stream;
  results[s][result_count[s]] := r;
  result_count[s] := result_count[s] + 1;

  for i: request_t do
    if i + 1 < slice_count then
      slice_results[i] := slice_results[i + 1];
    end;
  end;
  slice_count := slice_count - 1;
  undefine slice_results[slice_count];

  -- earlier results leave the queue first, and every one after them is later
  for e: entry_t do
    if tracker[e].status = T_WAIT & tracker[e].ahead > 0 then
      tracker[e].ahead := tracker[e].ahead - 1;
    elsif tracker[e].status = T_WAIT | tracker[e].status = T_OUTPUT then
      if tracker[e].later[s] < LATER_LIMIT then
        tracker[e].later[s] := tracker[e].later[s] + 1;
      end;
    end;
  end;
end;

ruleset e: entry_t do
  rule "BISnp loaded into the output register"
    BISNP_HOLD_IN_TOP = 1 & tracker[e].status = T_WAIT
    & (BISNP_AFTER_RESULTS = 0 | tracker[e].ahead = 0)
    & output_count < OUTPUT_DEPTH
  ==>
  begin
    output[output_count] := e;
    output_count := output_count + 1;
    tracker[e].status := T_OUTPUT;
    undefine tracker[e].ahead;
  end;
end;

rule "BISnp first shows at the top"
  BISNP_HOLD_IN_TOP = 1 & output_count > 0 & tracker[output[0]].status = T_OUTPUT
==>
var
  e: entry_t;
begin
  e := output[0];
  for s: stream_t do
    if BISNP_AFTER_RESULTS = 1 & result_count[s] > tracker[e].later[s] then
      tracker[e].wait[s] := result_count[s] - tracker[e].later[s];
    else
      tracker[e].wait[s] := 0;
    end;
    if BISNP_AFTER_RESULTS = 1 then
      assert tracker[e].wait[s] = tracker[e].earlier[s]
        "BISnp wait differs from its earlier results in the top";
    end;
  end;
  tracker[e].status := T_SHOWN;
  undefine tracker[e].later;
end;

rule "BISnp taken by the arbiter"
  BISNP_HOLD_IN_TOP = 1 & output_count > 0 & tracker[output[0]].status = T_SHOWN
  & forall s: stream_t do tracker[output[0]].wait[s] = 0 end
==>
var
  e: entry_t;
begin
  e := output[0];
  tracker[e].status := T_SENT;
  undefine tracker[e].earlier;
  undefine tracker[e].wait;

  for i: output_t do
    if i + 1 < output_count then
      output[i] := output[i + 1];
    end;
  end;
  output_count := output_count - 1;
  undefine output[output_count];
end;

ruleset e: entry_t do
  rule "host answers a BISnp"
    tracker[e].status = T_SENT
  ==>
  begin
    host[tracker[e].line] := false;
    tracker[e].status := T_ANSWERED;
  end;
end;

ruleset e: entry_t do
  rule "BIRsp frees its entry"
    tracker[e].status = T_ANSWERED
  ==>
  var
    line: line_t;
  begin
    line := tracker[e].line;
    undefine tracker[e];
    tracker[e].status := T_FREE;
    for i: slot_t do
      if i < replay_count then
        if request[replay[i].request].line = line then
          replay[i].ready := true;
        end;
      end;
    end;
  end;
end;

ruleset s: stream_t do
  rule "result accepted"
    result_count[s] > 0
  ==>
  var
    r: request_t;
  begin
    r := results[s][0];
    assert request[r].status = R_RESULT "result for a request that has none outstanding";
    for q: request_t do
      if q < r & request[q].status != R_DONE then
        assert request[q].stream != s | request[q].line != request[r].line
          "results for one line out of request order";
      end;
    end;

    if request[r].granted then
      host[request[r].line] := true;
    end;
    undefine request[r];
    request[r].status := R_DONE;

    for i: request_t do
      if i + 1 < result_count[s] then
        results[s][i] := results[s][i + 1];
      end;
    end;
    result_count[s] := result_count[s] - 1;
    undefine results[s][result_count[s]];

    for e: entry_t do
      if tracker[e].status = T_WAIT | tracker[e].status = T_OUTPUT | tracker[e].status = T_SHOWN then
        if tracker[e].earlier[s] > 0 then
          tracker[e].earlier[s] := tracker[e].earlier[s] - 1;
        end;
      end;
      if tracker[e].status = T_SHOWN then
        if tracker[e].wait[s] > 0 then
          tracker[e].wait[s] := tracker[e].wait[s] - 1;
        end;
      end;
    end;
  end;
end;

startstate
begin
  undefine request;
  for r: request_t do
    request[r].status := R_FREE;
  end;
  issued := 0;
  undefine pipe;
  for st: stage_t do
    pipe[st].access := A_NONE;
  end;
  way_valid := true;
  way_line := 0;
  undefine tracker;
  for e: entry_t do
    tracker[e].status := T_FREE;
  end;
  undefine replay;
  replay_count := 0;
  undefine slice_results;
  slice_count := 0;
  undefine results;
  for s: stream_t do
    result_count[s] := 0;
  end;
  undefine output;
  output_count := 0;
  sweep := SW_OFF;
  for l: line_t do
    host[l] := l = 0;
  end;
end;

-- checks

invariant "inclusion: a line the host holds is tracked"
  forall l: line_t do
    host[l] ->
      (way_valid & way_line = l)
      | (exists e: entry_t do
           tracker[e].status != T_FREE & tracker[e].status != T_ANSWERED & tracker[e].line = l
         end)
  end;

invariant "a held request has its slot"
  forall r: request_t do
    request[r].status = R_HELD -> slot_of(r) != REPLAY_DEPTH
  end;

invariant "the sweep leaves no valid way"
  sweep = SW_DONE -> !way_valid;

liveness "every request answered, the sweep done and every entry free"
  (forall r: request_t do request[r].status = R_FREE | request[r].status = R_DONE end)
  & (forall e: entry_t do tracker[e].status = T_FREE end)
  & sweep != SW_PENDING & sweep != SW_RUNNING;
