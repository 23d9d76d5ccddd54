-- messages between the hosts, one slice and the memory controller

const
  LINES: 3;
  WAYS: 1;
  TRACKER_DEPTH: 2;
  REPLAY_DEPTH: 3;
  REQUESTS: 4;
  STREAMS: 2;
  TOP_DEPTH: 3;
  OUTPUT_DEPTH: 2;
  LATER_LIMIT: 3;

  -- second-review rules, 1 to apply
  REPLAY_TRACKER_MATCH: 1;
  BISNP_AFTER_RESULTS: 1;

  -- 1 for the release 1.1 hold in the slice and the top, 0 for the tracker's
  -- own count of its earlier results
  BISNP_HOLD_IN_TOP: 1;

type
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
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

  request_status_t: enum { R_FREE, R_INPUT, R_HELD, R_RESULT, R_DONE };

  -- T_OUTPUT in the output register or skid, T_SHOWN at the arbiter with its wait set
  entry_status_t: enum { T_FREE, T_WAIT, T_OUTPUT, T_SHOWN, T_SENT, T_ANSWERED };

  request_r: record
    status: request_status_t;
    line: line_t;
    stream: stream_t;
    cached: boolean;
    granted: boolean;
  end;

  way_r: record
    valid: boolean;
    line: line_t;
    recent: boolean;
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
  end;

var
  request: array [request_t] of request_r;
  issued: request_count_t;
  ways: array [way_t] of way_r;
  tracker: array [entry_t] of entry_r;
  replay: array [slot_t] of replay_r;
  replay_count: queue_count_t;
  slice_results: array [request_t] of request_t;
  slice_count: request_count_t;
  results: array [stream_t] of array [request_t] of request_t;
  result_count: array [stream_t] of request_count_t;
  output: array [output_t] of entry_t;
  output_count: output_count_t;
  host: array [line_t] of boolean;

-- lookups

function tracked(line: line_t): boolean;
begin
  return exists e: entry_t do tracker[e].status != T_FREE & tracker[e].line = line end;
end;

function queued(line: line_t): boolean;
begin
  return exists i: slot_t do i < replay_count & request[replay[i].request].line = line end;
end;

function hit_way(line: line_t): 0..WAYS;
begin
  for w: way_t do
    if ways[w].valid & ways[w].line = line then
      return w;
    end;
  end;
  return WAYS;
end;

function victim_way(): way_t;
begin
  for w: way_t do
    if !ways[w].valid then
      return w;
    end;
  end;
  for w: way_t do
    if !ways[w].recent then
      return w;
    end;
  end;
  return 0;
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

-- a lookup that must evict while the tracker is full waits for a BIRsp
function can_look_up(r: request_t): boolean;
var
  line: line_t;
  w: way_t;
begin
  line := request[r].line;
  if hit_way(line) != WAYS | !request[r].cached then
    return true;
  end;
  w := victim_way();
  return !ways[w].valid | free_entry() != TRACKER_DEPTH;
end;

function eligible(i: slot_t): boolean;
var
  line: line_t;
begin
  if i >= replay_count then
    return false;
  end;
  if !replay[i].ready then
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

procedure look_up(r: request_t);
var
  line: line_t;
  w: 0..WAYS;
  v: way_t;
  e: 0..TRACKER_DEPTH;
begin
  line := request[r].line;

  -- data: the host's write-back is known to be in memory only at the BIRsp
  assert !tracked(line) "lookup while its line has a BISnp outstanding";

  w := hit_way(line);
  if w != WAYS then
    if request[r].cached then
      ways[w].recent := true;
      put_result(r, true);
    else
      undefine ways[w];
      ways[w].valid := false;
      put_result(r, false);
    end;
    return;
  end;

  if !request[r].cached then
    put_result(r, false);
    return;
  end;

  v := victim_way();
  if ways[v].valid then
    e := free_entry();
    assert e != TRACKER_DEPTH "eviction without a tracker entry";
    tracker[e].status := T_WAIT;
    tracker[e].line := ways[v].line;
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
  if forall u: way_t do u = v | (ways[u].valid & ways[u].recent) end then
    for u: way_t do
      if u != v then
        ways[u].recent := false;
      end;
    end;
  end;
  ways[v].valid := true;
  ways[v].line := line;
  ways[v].recent := true;
  put_result(r, true);
end;

procedure hold(r: request_t);
begin
  assert replay_count < REPLAY_DEPTH "held request without a replay slot";
  replay[replay_count].request := r;
  replay[replay_count].ready := !tracked(request[r].line);
  replay_count := replay_count + 1;
  request[r].status := R_HELD;
end;

function input_head(s: stream_t): request_count_t;
begin
  for r: request_t do
    if request[r].status = R_INPUT & request[r].stream = s then
      return r;
    end;
  end;
  return REQUESTS;
end;

-- host

-- a request for state I must be the only one in flight for its line, because
-- a cached request on the other stream may be looked up after it
function in_flight(l: line_t; cached: boolean): boolean;
begin
  return exists r: request_t do
    request[r].status != R_FREE & request[r].status != R_DONE & request[r].line = l
    & (cached -> !request[r].cached)
  end;
end;

ruleset s: stream_t; l: line_t; c: boolean do
  rule "host sends a request"
    issued < REQUESTS & (c | host[l]) & !in_flight(l, c)
  ==>
  begin
    request[issued].status := R_INPUT;
    request[issued].line := l;
    request[issued].stream := s;
    request[issued].cached := c;
    if !c then
      host[l] := false;
    end;
    issued := issued + 1;
  end;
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

-- slice

-- a request that would be held needs a free slot, so none is ever lost
function can_take(r: request_t): boolean;
begin
  if tracked(request[r].line) | queued(request[r].line) then
    return replay_count < REPLAY_DEPTH;
  end;
  return can_look_up(r);
end;

ruleset s: stream_t do
  rule "new request looked up"
    input_head(s) != REQUESTS & oldest_eligible() = REPLAY_DEPTH & can_take(input_head(s))
  ==>
  var
    r: request_t;
  begin
    r := input_head(s);
    if tracked(request[r].line) | queued(request[r].line) then
      hold(r);
    else
      look_up(r);
    end;
  end;
end;

function can_replay(i: slot_t): boolean;
var
  r: request_t;
begin
  r := replay[i].request;
  return (REPLAY_TRACKER_MATCH = 1 & tracked(request[r].line)) | can_look_up(r);
end;

rule "held request replayed"
  oldest_eligible() != REPLAY_DEPTH & can_replay(oldest_eligible())
==>
var
  i: slot_t;
  r: request_t;
begin
  i := oldest_eligible();
  r := replay[i].request;
  if REPLAY_TRACKER_MATCH = 1 & tracked(request[r].line) then
    replay[i].ready := false;
  else
    remove_slot(i);
    look_up(r);
  end;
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
      if i < replay_count & request[replay[i].request].line = line then
        replay[i].ready := true;
      end;
    end;
  end;
end;

-- memory controller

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

rule "quiet"
  issued = REQUESTS
  & (forall r: request_t do request[r].status = R_DONE end)
  & (forall e: entry_t do tracker[e].status = T_FREE end)
==>
begin
end;

startstate
begin
  undefine request;
  for r: request_t do
    request[r].status := R_FREE;
  end;
  issued := 0;
  undefine ways;
  for w: way_t do
    ways[w].valid := false;
  end;
  ways[0].valid := true;
  ways[0].line := 0;
  ways[0].recent := true;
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
  for l: line_t do
    host[l] := l = 0;
  end;
end;

-- checks

invariant "inclusion: a line the host holds is tracked"
  forall l: line_t do
    host[l] ->
      (exists w: way_t do ways[w].valid & ways[w].line = l end)
      | (exists e: entry_t do
           tracker[e].status != T_FREE & tracker[e].status != T_ANSWERED & tracker[e].line = l
         end)
  end;

invariant "a held request has its slot"
  forall r: request_t do
    request[r].status = R_HELD ->
      exists i: slot_t do i < replay_count & replay[i].request = r end
  end;

liveness "every request answered and every entry free"
  (forall r: request_t do request[r].status = R_FREE | request[r].status = R_DONE end)
  & (forall e: entry_t do tracker[e].status = T_FREE end);
