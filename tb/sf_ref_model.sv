package sf_ref_model;
  import sf_pkg::*;

  typedef enum int {PHASE_OFF, PHASE_ON, PHASE_GOING_OFF, PHASE_GOING_ON} phase_t;

  // hash, written from the address mapping rules
  function automatic logic [2:0] hash_slice(logic [LINE_W-1:0] line);
    logic [26:0] tag;
    logic [2:0] fold;
    tag = {2'b00, line[36:12]};
    fold = '0;
    for (int group = 0; group < 9; group++) fold ^= tag[3*group +: 3];
    return line[2:0] ^ fold;
  endfunction

  function automatic logic [8:0] hash_set(logic [LINE_W-1:0] line);
    logic [26:0] tag;
    tag = {2'b00, line[36:12]};
    return line[11:3] ^ tag[8:0] ^ tag[17:9] ^ tag[26:18];
  endfunction

  // line with a given tag that lands in a given slice and set
  function automatic logic [LINE_W-1:0] make_line(logic [TAG_W-1:0] tag, int slice, int set);
    logic [26:0] padded;
    logic [2:0] fold3;
    logic [8:0] fold9;
    padded = {2'b00, tag};
    fold3 = '0;
    for (int group = 0; group < 9; group++) fold3 ^= padded[3*group +: 3];
    fold9 = padded[8:0] ^ padded[17:9] ^ padded[26:18];
    return {tag, 9'(set) ^ fold9, 3'(slice) ^ fold3};
  endfunction

  function automatic bit meta_cached(logic [1:0] meta);
    return meta[1];
  endfunction

  class request;
    int id;
    int stream;
    longint seq = 0;
    longint cycle = 0;
    logic [REQ_W-1:0] word;
    bit config_packet;
    logic [1:0] config_op;
    logic [7:0] config_address;
    logic [31:0] config_data;
    logic [15:0] tag;
    logic [3:0] ld;
    logic [1:0] meta;
    logic [LINE_W-1:0] line;
    bit address_error;
    int slice;
    int set;
    bit tracked_path;
    logic [15:0] ld_enable;
    logic [QUOTA_W-1:0] quota;
    bit may_untracked;
    bit must_untracked;
    bit may_deny;
    bit deny_only;
    bit may_refuse;
    bit resolved;
    bit held;
    bit observed;
    logic [3:0] code;
    logic [1:0] state;
    logic [31:0] data;
    logic [RES_W-1:0] result;
    longint result_cycle;
    bit snapshot_valid;
    bit snapshot_tracked;
    logic [3:0] snapshot_ld;
    logic [1:0] snapshot_meta;
    int jumped[$];
  endclass

  class line_state;
    bit tracked;
    logic [3:0] ld;
    logic [1:0] meta;
    bit evicting;
    bit snooped;
    bit swept;
    bit host_holds;
    logic [3:0] host_ld;
    int unresolved[$];
    int held[$];
    int waiting[2][$];
  endclass

  class set_state;
    bit exact = 1;
    bit valid[WAYS];
    logic [LINE_W-1:0] line[WAYS];
    bit recent[WAYS];
    int unresolved[$];
    logic [LINE_W-1:0] predicted[$];
    int tracked;
    int held_count;
    string history[$];
    longint last_accept = -100000;
    longint last_release = -100000;
  endclass

  class filter_model;
    int errors = 0;
    int max_errors = 20;
    longint cycle = 0;
    longint seq = 0;
    int next_id = 0;

    request requests[int];
    int by_tag[2][int];
    line_state lines[logic [LINE_W-1:0]];
    set_state sets[int];

    // configuration and counters
    logic [QUOTA_W-1:0] quota[LD_COUNT];
    logic [15:0] ld_enable;
    int count[SLICE_COUNT][LD_COUNT];
    int stray_count;
    int error_count;

    // power and sequencing
    phase_t phase;
    longint phase_cycle;
    longint no_tracking_until;
    longint first_sweep_snoop;
    longint untracked_floor;
    longint slice_ceiling;
    bit bist_window = 0;
    bit strict_victims = 1;
    logic [15:0] enable_before = '0;
    longint enable_cycle = -1000;
    int enable_stream = 0;
    bit debug = 0;

    // tracker as seen from the host
    bit outstanding[SLICE_COUNT][64];
    logic [LINE_W-1:0] entry_line[SLICE_COUNT][64];
    logic [3:0] entry_ld[SLICE_COUNT][64];
    int snoops_seen = 0;
    int pending_results;
    int pending_snoops;

    function new();
      reset_all(0);
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function int set_index(int slice, int set);
      return slice * SETS + set;
    endfunction

    function set_state get_set(int slice, int set);
      int index = set_index(slice, set);
      if (!sets.exists(index)) sets[index] = new();
      return sets[index];
    endfunction

    function line_state get_line(logic [LINE_W-1:0] line);
      if (!lines.exists(line)) lines[line] = new();
      return lines[line];
    endfunction

    // clk_core reset clears everything, the host forgets its lines
    function void reset_all(longint release_cycle);
      foreach (quota[ld]) quota[ld] = QUOTA_RESET;
      ld_enable = '0;
      foreach (count[slice, ld]) count[slice][ld] = 0;
      stray_count = 0;
      error_count = 0;
      requests.delete();
      pending_results = 0;
      pending_snoops = 0;
      by_tag[0].delete();
      by_tag[1].delete();
      lines.delete();
      sets.delete();
      foreach (outstanding[slice, entry]) outstanding[slice][entry] = 0;
      phase = PHASE_OFF;
      phase_cycle = release_cycle;
      no_tracking_until = release_cycle + 1024;
      untracked_floor = -1;
      slice_ceiling = -1;
      first_sweep_snoop = -1;
      bist_window = 0;
    endfunction

    // lines keep their order queues, only the filter's side is emptied
    function void clear_filter();
      foreach (lines[line]) begin
        lines[line].tracked = 0;
        lines[line].evicting = 0;
        lines[line].snooped = 0;
        lines[line].swept = 0;
        lines[line].host_holds = 0;
      end
      sets.delete();
      foreach (count[slice, ld]) count[slice][ld] = 0;
    endfunction

    // sets whose order the bench can no longer follow fall back to per-line checks
    function void make_loose(set_state s);
      if (!s.exact) return;
      s.exact = 0;
      foreach (s.predicted[index]) begin
        line_state victim = get_line(s.predicted[index]);
        victim.evicting = 0;
        victim.tracked = 1;
        s.tracked++;
        count[hash_slice(s.predicted[index])][victim.ld]++;
        for (int position = victim.held.size() - 1; position >= 0; position--) begin
          request held_request = requests[victim.held[position]];
          held_request.held = 0;
          victim.unresolved.push_front(held_request.id);
        end
        s.held_count -= victim.held.size();
        victim.held.delete();
      end
      s.predicted.delete();
    endfunction

    function void loosen_all();
      foreach (sets[index]) make_loose(sets[index]);
    endfunction

    // phase events seen at the ports
    function void request_fell();
      if (debug) $display("cycle %0d: request fell", cycle);
      phase = PHASE_GOING_OFF;
      phase_cycle = cycle;
      first_sweep_snoop = -1;
      untracked_floor = -1;
      slice_ceiling = -1;
      loosen_all();
      // a request still waiting for its lookup may meet the stopped allocation
      foreach (requests[id])
        if (!requests[id].observed && requests[id].tracked_path && !requests[id].resolved)
          requests[id].may_deny = 1;
    endfunction

    function void ack_fell();
      if (debug) $display("cycle %0d: ack fell", cycle);
      phase = PHASE_OFF;
      phase_cycle = cycle;
      foreach (lines[line]) begin
        if (lines[line].host_holds)
          fail($sformatf("power-off done while the host still holds line %h", line));
        if (lines[line].tracked || lines[line].evicting)
          fail($sformatf("power-off done with line %h still tracked", line));
      end
    endfunction

    function void request_rose();
      if (debug) $display("cycle %0d: request rose", cycle);
      phase = PHASE_GOING_ON;
      phase_cycle = cycle;
      untracked_floor = -1;
      slice_ceiling = -1;
      foreach (lines[line]) begin
        if (lines[line].unresolved.size() != 0 || lines[line].held.size() != 0)
          fail($sformatf("power-on with requests to line %h unresolved", line));
      end
      clear_filter();
    endfunction

    function void ack_rose();
      if (debug) $display("cycle %0d: ack rose", cycle);
      phase = PHASE_ON;
      phase_cycle = cycle;
    endfunction

    // registers as the model expects to read them
    function logic [31:0] occupancy(int ld);
      int total = 0;
      for (int slice = 0; slice < SLICE_COUNT; slice++) total += count[slice][ld];
      return total;
    endfunction

    function bit any_occupancy();
      for (int ld = 0; ld < LD_COUNT; ld++) if (occupancy(ld) != 0) return 1;
      return 0;
    endfunction

    function bit in_flight();
      return pending_results != 0;
    endfunction

    // a request accepted at a port
    function int accept(int stream, logic [REQ_W-1:0] word);
      request r = new();
      r.id = next_id++;
      r.stream = stream;
      r.seq = seq++;
      r.cycle = cycle;
      r.word = word;
      r.tag = word[REQ_TAG_LSB +: 16];
      r.config_packet = word[REQ_OP_LSB +: 4] == OP_CONFIG;
      if (by_tag[stream].exists(r.tag))
        fail($sformatf("bench reused tag %h on stream %0d", r.tag, stream));
      by_tag[stream][r.tag] = r.id;
      requests[r.id] = r;
      pending_results++;
      if (r.config_packet) begin
        r.config_op = word[5:4];
        r.config_address = word[REQ_CFG_ADDR_LSB +: 8];
        r.config_data = word[REQ_CFG_DATA_LSB +: 32];
        config_accept(r);
        return r.id;
      end
      r.ld = word[REQ_LD_LSB +: 4];
      r.meta = word[REQ_META_LSB +: 2] == 2'b01 ? META_I : word[REQ_META_LSB +: 2];
      r.address_error = word[REQ_ADDR_LSB + 37 +: 9] != 0;
      r.line = word[REQ_ADDR_LSB +: LINE_W];
      r.slice = hash_slice(r.line);
      r.set = hash_set(r.line);
      r.ld_enable = ld_enable;
      r.quota = quota[r.ld];
      // an enable write on the other stream has no order against this request
      if (stream != enable_stream && cycle - enable_cycle <= 32 && enable_before[r.ld] != ld_enable[r.ld])
        r.may_deny = 1;
      if (r.address_error) return r.id;
      begin
        line_state l = get_line(r.line);
        set_state s = get_set(r.slice, r.set);
        l.waiting[stream].push_back(r.id);
        if (cycle < no_tracking_until || phase == PHASE_OFF) begin
          r.must_untracked = 1;
          return r.id;
        end
        if (phase == PHASE_GOING_ON || phase == PHASE_GOING_OFF || bist_window) begin
          r.may_untracked = 1;
          make_loose(s);
        end
        if (phase == PHASE_GOING_OFF) begin
          r.may_deny = 1;
          if (first_sweep_snoop >= 0) r.deny_only = 1;
        end
        if (cycle <= s.last_release + 4 || r.may_deny) make_loose(s);
        foreach (s.unresolved[index])
          if (requests[s.unresolved[index]].stream != stream) make_loose(s);
        s.last_accept = cycle;
        r.tracked_path = 1;
        l.unresolved.push_back(r.id);
        s.unresolved.push_back(r.id);
      end
      return r.id;
    endfunction

    function void config_accept(request r);
      bit readable;
      bit steady;
      readable = r.config_address <= REG_ERROR_COUNT
                 || (r.config_address >= REG_OCCUPANCY && r.config_address < REG_OCCUPANCY + 16);
      steady = phase == PHASE_ON && !bist_window && cycle >= no_tracking_until;
      r.code = RES_CFG_ERR;
      r.data = '0;
      if (r.config_op == CFG_READ) begin
        if (readable) begin
          r.code = RES_CFG_DATA;
          if (r.config_address < 8'h10) r.data = quota[r.config_address[3:0]];
          if (r.config_address == REG_LD_ENABLE) r.data = ld_enable;
        end
      end else if (r.config_op == CFG_WRITE) begin
        if (r.config_address < 8'h10) begin
          r.code = RES_CFG_ACK;
          quota[r.config_address[3:0]] = r.config_data[QUOTA_W-1:0];
        end else if (r.config_address == REG_LD_ENABLE) begin
          if (steady) begin
            r.code = RES_CFG_ACK;
            foreach (requests[id]) begin
              request other = requests[id];
              if (!other.config_packet && other.tracked_path && !other.observed && other.stream != r.stream
                  && other.ld_enable[other.ld] != r.config_data[other.ld]) begin
                other.may_deny = 1;
                make_loose(get_set(other.slice, other.set));
              end
            end
            enable_before = ld_enable;
            enable_cycle = cycle;
            enable_stream = r.stream;
            ld_enable = r.config_data[15:0];
          end else if (phase != PHASE_OFF && cycle - phase_cycle < 64) begin
            r.may_refuse = 1;
          end
        end else if (r.config_address == REG_BIST) begin
          if (steady && ld_enable == 0 && !any_occupancy()) begin
            r.code = RES_CFG_ACK;
            r.may_refuse = in_flight();
          end else if (steady && ld_enable == 0) begin
            r.may_refuse = 1;
          end
        end
      end
    endfunction

    // eviction order inside one set
    function void touch(set_state s, int way);
      bit all_recent = 1;
      s.recent[way] = 1;
      for (int w = 0; w < WAYS; w++) if (!s.recent[w]) all_recent = 0;
      if (all_recent) for (int w = 0; w < WAYS; w++) if (w != way) s.recent[w] = 0;
    endfunction

    // a quota write reaches only the requests behind it on its stream
    function int choose_way(set_state s, int slice, logic [3:0] ld, logic [QUOTA_W-1:0] limit);
      if (count[slice][ld] >= limit) begin
        for (int w = 0; w < WAYS; w++)
          if (s.valid[w] && get_line(s.line[w]).ld == ld) return w;
      end
      for (int w = 0; w < WAYS; w++) if (!s.valid[w]) return w;
      for (int w = 0; w < WAYS; w++) if (!s.recent[w]) return w;
      return 0;
    endfunction

    function int find_way(set_state s, logic [LINE_W-1:0] line);
      for (int w = 0; w < WAYS; w++) if (s.valid[w] && s.line[w] == line) return w;
      return -1;
    endfunction

    function void allocate(request r, line_state l, set_state s);
      l.tracked = 1;
      l.ld = r.ld;
      l.meta = r.meta;
      l.swept = 0;
      if (s.exact) begin
        int way = choose_way(s, r.slice, r.ld, r.quota);
        if (s.valid[way]) begin
          line_state victim = get_line(s.line[way]);
          victim.tracked = 0;
          victim.evicting = 1;
          victim.snooped = 0;
          count[r.slice][victim.ld]--;
          s.tracked--;
          s.predicted.push_back(s.line[way]);
        end
        s.valid[way] = 1;
        s.line[way] = r.line;
        touch(s, way);
      end
      count[r.slice][r.ld]++;
      s.tracked++;
    endfunction

    // one lookup, in the order the slice makes them
    function void lookup(request r, bit seen, logic [3:0] seen_code);
      line_state l = get_line(r.line);
      set_state s = get_set(r.slice, r.set);
      int position;
      position = -1;
      foreach (l.unresolved[index]) if (l.unresolved[index] == r.id) position = index;
      if (position >= 0) l.unresolved.delete(position);
      position = -1;
      foreach (s.unresolved[index]) if (s.unresolved[index] == r.id) position = index;
      if (position >= 0) s.unresolved.delete(position);
      if (r.may_untracked && seen && seen_code == RES_UNTRACKED) begin
        r.resolved = 1;
        r.code = RES_UNTRACKED;
        r.state = META_I;
        return;
      end
      if (l.evicting || l.held.size() != 0) begin
        r.held = 1;
        l.held.push_back(r.id);
        s.held_count++;
        return;
      end
      r.resolved = 1;
      r.state = META_I;
      if (debug) begin
        s.history.push_back($sformatf("cycle %0d stream %0d seq %0d line %h ld %0d meta %b tracked %b",
                                      r.cycle, r.stream, r.seq, r.line, r.ld, r.meta, l.tracked));
        if (s.history.size() > 12) void'(s.history.pop_front());
      end
      if (l.tracked) begin
        if (l.ld != r.ld) begin
          r.code = RES_ERR_OWNER;
        end else if (!meta_cached(r.meta)) begin
          r.code = RES_GRANT;
          l.tracked = 0;
          count[r.slice][r.ld]--;
          s.tracked--;
          if (s.exact) begin
            int way = find_way(s, r.line);
            if (way >= 0) begin
              s.valid[way] = 0;
              s.recent[way] = 0;
            end
          end
        end else begin
          r.code = RES_GRANT;
          r.state = r.meta;
          l.meta = r.meta;
          if (s.exact) begin
            int way = find_way(s, r.line);
            if (way < 0) fail($sformatf("model lost line %h", r.line));
            else touch(s, way);
          end
        end
      end else if (!meta_cached(r.meta)) begin
        r.code = RES_GRANT;
      end else begin
        bit allocating;
        allocating = r.ld_enable[r.ld] && !r.deny_only;
        if (r.may_deny && seen) allocating = seen_code == RES_GRANT;
        if (l.swept) allocating = 0;
        if (allocating) begin
          r.code = RES_GRANT;
          r.state = r.meta;
          allocate(r, l, s);
        end else begin
          r.code = RES_DENIED;
        end
      end
    endfunction

    // what a lookup would give on the line as it stands
    function bit could_give(request r, line_state l, logic [3:0] code, logic [1:0] state);
      if (l.evicting || l.held.size() != 0) return 0;
      if (r.may_untracked && code == RES_UNTRACKED) return 1;
      if (l.tracked) begin
        if (l.ld != r.ld) return code == RES_ERR_OWNER;
        if (!meta_cached(r.meta)) return code == RES_GRANT && state == META_I;
        return code == RES_GRANT && state == r.meta;
      end
      if (!meta_cached(r.meta)) return code == RES_GRANT && state == META_I;
      if (code == RES_GRANT && state == r.meta)
        return (r.ld_enable[r.ld] && !r.deny_only && !l.swept) || (r.may_deny && !l.swept);
      if (code == RES_DENIED) return !r.ld_enable[r.ld] || r.deny_only || r.may_deny || l.swept;
      return 0;
    endfunction

    // a line's state moved on by an observed result
    function void apply_seen(request r, logic [3:0] code, logic [1:0] state,
                             inout bit tracked, inout logic [3:0] ld, inout logic [1:0] meta);
      if (code != RES_GRANT) return;
      if (meta_cached(state)) begin
        tracked = 1;
        ld = r.ld;
        meta = state;
      end else if (tracked && ld == r.ld) begin
        tracked = 0;
      end
    endfunction

    function bit fits(request r, bit tracked, logic [3:0] ld, bit swept, logic [3:0] code, logic [1:0] state);
      line_state probe = new();
      probe.tracked = tracked;
      probe.ld = ld;
      probe.swept = swept;
      return could_give(r, probe, code, state);
    endfunction

    // a result that jumped ahead on the other stream is put back behind this one
    function bit replace_behind(request r, line_state l, set_state s, logic [3:0] code, logic [1:0] state);
      bit tracked;
      logic [3:0] ld;
      logic [1:0] meta;
      if (!r.snapshot_valid || l.evicting || l.held.size() != 0) return 0;
      tracked = r.snapshot_tracked;
      ld = r.snapshot_ld;
      meta = r.snapshot_meta;
      if (!fits(r, tracked, ld, l.swept, code, state)) return 0;
      apply_seen(r, code, state, tracked, ld, meta);
      foreach (r.jumped[index]) begin
        request later = requests[r.jumped[index]];
        if (!fits(later, tracked, ld, l.swept, later.code, later.state)) return 0;
        apply_seen(later, later.code, later.state, tracked, ld, meta);
      end
      if (l.tracked) begin
        count[r.slice][l.ld]--;
        s.tracked--;
      end
      if (tracked) begin
        count[r.slice][ld]++;
        s.tracked++;
      end
      l.tracked = tracked;
      l.ld = ld;
      l.meta = meta;
      foreach (l.unresolved[index]) if (l.unresolved[index] == r.id) begin
        l.unresolved.delete(index);
        break;
      end
      foreach (s.unresolved[index]) if (s.unresolved[index] == r.id) begin
        s.unresolved.delete(index);
        break;
      end
      r.resolved = 1;
      r.code = code;
      r.state = code == RES_GRANT ? state : META_I;
      return 1;
    endfunction

    // order between the streams is free, except stream 0 first in one cycle
    function bit may_go_first(request r, line_state l);
      foreach (l.unresolved[index]) begin
        request other = requests[l.unresolved[index]];
        if (other.stream != r.stream && other.seq < r.seq && other.cycle == r.cycle) return 0;
      end
      return 1;
    endfunction

    // resolve everything the slice must have looked up before
    function void advance_set(set_state s, longint upto_seq, longint upto_cycle);
      int index = 0;
      while (index < s.unresolved.size()) begin
        request r = requests[s.unresolved[index]];
        if (r.seq > upto_seq || r.cycle > upto_cycle) break;
        lookup(r, 0, 0);
        if (!s.exact) return;
      end
    endfunction

    function void advance_line(line_state l, longint upto_seq, request seen_request, logic [3:0] seen_code);
      while (l.unresolved.size() != 0) begin
        request r = requests[l.unresolved[0]];
        if (r.seq > upto_seq) break;
        if (r == seen_request) lookup(r, 1, seen_code);
        else lookup(r, 0, 0);
      end
    endfunction

    // a result accepted at mc_res
    function request result(int stream, logic [RES_W-1:0] word);
      logic [15:0] tag = word[RES_TAG_LSB +: 16];
      logic [3:0] code = word[RES_CODE_LSB +: 4];
      request r;
      if (!by_tag[stream].exists(tag)) begin
        fail($sformatf("stream %0d result %h has no request", stream, word));
        return null;
      end
      r = requests[by_tag[stream][tag]];
      by_tag[stream].delete(tag);
      r.observed = 1;
      pending_results--;
      r.result = word;
      r.result_cycle = cycle;
      if (r.config_packet) begin
        check_config(r, word);
        return r;
      end
      if (code == RES_ERR_ADDR || code == RES_ERR_OWNER) error_count++;
      if (r.address_error) begin
        if (!(code == RES_ERR_ADDR || (phase != PHASE_ON && code == RES_UNTRACKED)))
          fail($sformatf("request %h with a[51:43] set got code %0d", r.word, code));
        check_fields(r, word, code, META_I);
        return r;
      end
      begin
        line_state l = get_line(r.line);
        if (l.waiting[stream].size() == 0 || l.waiting[stream][0] != r.id)
          fail($sformatf("stream %0d result for line %h out of request order (tag %h)", stream, r.line, tag));
        foreach (l.waiting[stream][index]) if (l.waiting[stream][index] == r.id) begin
          l.waiting[stream].delete(index);
          break;
        end
        if (r.must_untracked) begin
          r.code = RES_UNTRACKED;
          r.state = META_I;
        end else begin
          set_state s = get_set(r.slice, r.set);
          if (l.evicting && l.snooped)
            fail($sformatf("result for line %h while its BISnp is outstanding", r.line));
          if (!r.resolved && !r.held) begin
            logic [1:0] seen_state = word[RES_STATE_LSB +: 2];
            if (s.exact) advance_set(s, r.seq, cycle);
            if (!r.resolved && !r.held && !s.exact && !(r.may_untracked && code == RES_UNTRACKED)
                && !could_give(r, l, code, seen_state))
              void'(replace_behind(r, l, s, code, seen_state));
            if (!r.resolved && !r.held && !s.exact && may_go_first(r, l)
                && !(r.may_untracked && code == RES_UNTRACKED)
                && could_give(r, l, code, seen_state)) begin
              // older requests of the other stream keep the line as it was, in case they came first
              foreach (l.unresolved[index]) begin
                request other = requests[l.unresolved[index]];
                if (other.stream != r.stream && other.seq < r.seq) begin
                  if (!other.snapshot_valid) begin
                    other.snapshot_valid = 1;
                    other.snapshot_tracked = l.tracked;
                    other.snapshot_ld = l.ld;
                    other.snapshot_meta = l.meta;
                    other.jumped.delete();
                  end
                  other.jumped.push_back(r.id);
                end
              end
              lookup(r, 1, code);
            end
            if (!r.resolved && !r.held) advance_line(l, r.seq, r, code);
          end
          if (r.held) begin
            fail($sformatf("result for held request tag %h line %h", tag, r.line));
            return r;
          end
          if (r.may_untracked) begin
            if (code == RES_UNTRACKED) begin
              if (slice_ceiling > r.seq && phase == PHASE_GOING_ON)
                fail($sformatf("untracked answer after a slice result in power-on, line %h", r.line));
              if (untracked_floor < 0 || r.seq < untracked_floor) untracked_floor = r.seq;
            end else if (code != RES_ERR_ADDR) begin
              if (untracked_floor >= 0 && r.seq > untracked_floor && phase == PHASE_GOING_OFF)
                fail($sformatf("slice result after an untracked answer in power-off, line %h", r.line));
              if (r.seq > slice_ceiling) slice_ceiling = r.seq;
            end
          end
        end
        check_fields(r, word, r.code, r.state);
        update_host(r, word);
      end
      return r;
    endfunction

    function void check_fields(request r, logic [RES_W-1:0] word, logic [3:0] code, logic [1:0] state);
      logic [RES_W-1:0] expected;
      expected = '0;
      expected[RES_TAG_LSB +: 16] = r.tag;
      expected[RES_LD_LSB +: 4] = r.ld;
      expected[RES_CODE_LSB +: 4] = code;
      expected[RES_STATE_LSB +: 2] = code == RES_GRANT ? state : META_I;
      if (word !== expected)
        fail($sformatf("stream %0d line %h ld %0d meta %b: result %h, expected %h (code %0d)",
                       r.stream, r.line, r.ld, r.meta, word, expected, code));
    endfunction

    function void update_host(request r, logic [RES_W-1:0] word);
      line_state l = get_line(r.line);
      if (word[RES_CODE_LSB +: 4] != RES_GRANT) return;
      if (meta_cached(word[RES_STATE_LSB +: 2])) begin
        if (l.host_holds && l.host_ld != r.ld)
          fail($sformatf("line %h granted to LD %0d while LD %0d holds it", r.line, r.ld, l.host_ld));
        l.host_holds = 1;
        l.host_ld = r.ld;
      end else if (l.host_ld == r.ld) begin
        l.host_holds = 0;
      end
    endfunction

    function void check_config(request r, logic [RES_W-1:0] word);
      logic [3:0] code = word[RES_CODE_LSB +: 4];
      logic [31:0] data = word[RES_DATA_LSB +: 32];
      logic [31:0] mask;
      if (word[RES_TAG_LSB +: 16] !== r.tag || word[RES_LD_LSB +: 4] !== 0 || word[RES_STATE_LSB +: 8] !== 0)
        fail($sformatf("configuration result %h for tag %h", word, r.tag));
      if (r.may_refuse && (code == RES_CFG_ACK || code == RES_CFG_ERR)) begin
        if (code == RES_CFG_ACK && r.config_address == REG_LD_ENABLE) ld_enable = r.config_data[15:0];
      end else if (code != r.code) begin
        fail($sformatf("configuration %0d at %h: code %0d, expected %0d", r.config_op, r.config_address, code, r.code));
      end
      if (code != RES_CFG_DATA && data !== 0)
        fail($sformatf("configuration result %h carries data", word));
      mask = 32'hffff_ffff;
      if (code == RES_CFG_DATA && r.config_address < 8'h10) begin
        mask = 32'h1fff;
        if (data !== r.data)
          fail($sformatf("QUOTA[%0d] reads %0d, expected %0d", r.config_address, data, r.data));
      end
      if (code == RES_CFG_DATA && r.config_address == REG_LD_ENABLE && data !== r.data)
        fail($sformatf("LD_ENABLE reads %h, expected %h", data, r.data));
      r.code = code;
      r.data = data;
      if (code != RES_CFG_DATA) return;
      if (r.config_address == REG_LD_ENABLE) mask = 32'hffff;
      if (r.config_address == REG_BIST) mask = 32'hf;
      if (r.config_address == REG_STATUS) mask = 32'hf3;
      if (r.config_address == REG_STRAY_COUNT || r.config_address == REG_ERROR_COUNT) mask = 32'hffff;
      if (r.config_address >= REG_OCCUPANCY) mask = 32'hffff;
      if ((data & ~mask) != 0)
        fail($sformatf("register %h read %h, unused bits set", r.config_address, data));
    endfunction


    // a BISnp accepted at s2m_bisnp
    function void bisnp(logic [BISNP_W-1:0] word);
      logic [11:0] bitag = word[BI_TAG_LSB +: 12];
      int slice = bitag[8:6];
      int entry = bitag[5:0];
      logic [3:0] ld = word[BI_LD_LSB +: 4];
      logic [45:0] address = word[BISNP_ADDR_LSB +: 46];
      logic [LINE_W-1:0] line = address[LINE_W-1:0];
      line_state l;
      set_state s;
      int position;
      snoops_seen++;
      if (bitag[11:9] != 0 || entry >= TRACKER_DEPTH || address[45:37] != 0
          || word[BISNP_OP_LSB +: 2] != 2'b00 || word[79:64] != 0)
        fail($sformatf("malformed BISnp %h", word));
      if (hash_slice(line) != slice)
        fail($sformatf("BISnp %h: line %h belongs to slice %0d, BITag says %0d", word, line, hash_slice(line), slice));
      if (outstanding[slice][entry])
        fail($sformatf("BISnp %h reuses slice %0d entry %0d before its BIRsp", word, slice, entry));
      outstanding[slice][entry] = 1;
      pending_snoops++;
      entry_line[slice][entry] = line;
      entry_ld[slice][entry] = ld;
      l = get_line(line);
      s = get_set(hash_slice(line), hash_set(line));
      foreach (l.unresolved[index]) requests[l.unresolved[index]].snapshot_valid = 0;
      if (!l.host_holds || l.host_ld != ld)
        fail($sformatf("BISnp for line %h LD %0d, which the host does not hold (holds %0d, LD %0d)",
                       line, ld, l.host_holds, l.host_ld));
      if (s.exact) advance_set(s, seq, cycle - 8);
      position = -1;
      foreach (s.predicted[index]) if (s.predicted[index] == line) position = index;
      if (position >= 0) begin
        s.predicted.delete(position);
        l.snooped = 1;
        if (l.ld != ld) fail($sformatf("BISnp for line %h names LD %0d, owner is %0d", line, ld, l.ld));
        return;
      end
      if (s.exact && strict_victims && phase == PHASE_ON) begin
        string expected = "";
        foreach (s.predicted[index]) expected = {expected, $sformatf(" %h", s.predicted[index])};
        fail($sformatf("BISnp victim %h in slice %0d set %0d, expected one of:%s", line, slice, hash_set(line), expected));
        for (int w = 0; w < WAYS; w++)
          $display("  way %0d: valid %b line %h ld %0d recent %b", w, s.valid[w], s.line[w],
                   get_line(s.line[w]).ld, s.recent[w]);
        foreach (s.history[index]) $display("  %s", s.history[index]);
      end
      make_loose(s);
      if (!l.tracked || l.evicting) begin
        fail($sformatf("BISnp for line %h that the filter does not track", line));
        return;
      end
      if (l.ld != ld) fail($sformatf("BISnp for line %h names LD %0d, owner is %0d", line, ld, l.ld));
      if (phase == PHASE_GOING_OFF && first_sweep_snoop < 0) first_sweep_snoop = cycle;
      if (phase == PHASE_GOING_OFF) l.swept = 1;
      l.tracked = 0;
      l.evicting = 1;
      l.snooped = 1;
      count[slice][l.ld]--;
      s.tracked--;
    endfunction

    // a BIRsp accepted at m2s_birsp, giving 1 when it is dropped
    function bit birsp(logic [BIRSP_W-1:0] word);
      logic [11:0] bitag = word[BI_TAG_LSB +: 12];
      int slice = bitag[8:6];
      int entry = bitag[5:0];
      logic [3:0] ld = word[BI_LD_LSB +: 4];
      line_state l;
      set_state s;
      if (bitag[11:9] != 0 || entry >= TRACKER_DEPTH || !outstanding[slice][entry]
          || entry_ld[slice][entry] != ld || phase == PHASE_OFF) begin
        if (stray_count < 16'hffff) stray_count++;
        return 1;
      end
      outstanding[slice][entry] = 0;
      pending_snoops--;
      l = get_line(entry_line[slice][entry]);
      s = get_set(slice, hash_set(entry_line[slice][entry]));
      if (s.exact) advance_set(s, seq, cycle - 10);
      l.evicting = 0;
      l.snooped = 0;
      l.host_holds = 0;
      if (l.held.size() == 0) return 0;
      // replays of other lines in the set may interleave either way
      if (s.exact && (s.last_accept >= cycle - 10 || s.last_release >= cycle - 10
                      || s.held_count > l.held.size())) make_loose(s);
      s.held_count -= l.held.size();
      s.last_release = cycle;
      if (s.exact) begin
        int replays[$] = l.held;
        l.held.delete();
        foreach (replays[index]) begin
          request r = requests[replays[index]];
          r.held = 0;
          lookup(r, 0, 0);
        end
      end else begin
        for (int position = l.held.size() - 1; position >= 0; position--) begin
          requests[l.held[position]].held = 0;
          l.unresolved.push_front(l.held[position]);
        end
        l.held.delete();
      end
      return 0;
    endfunction

    // checks when nothing is in flight
    function void check_idle();
      foreach (requests[id]) if (!requests[id].observed)
        fail($sformatf("request %h on stream %0d never got a result", requests[id].word, requests[id].stream));
      foreach (sets[index]) begin
        if (sets[index].predicted.size() != 0)
          fail($sformatf("slice %0d set %0d: expected BISnp for line %h never came",
                         index / SETS, index % SETS, sets[index].predicted[0]));
        if (sets[index].tracked > WAYS)
          fail($sformatf("slice %0d set %0d tracks %0d lines", index / SETS, index % SETS, sets[index].tracked));
      end
      foreach (lines[line]) begin
        if (lines[line].host_holds && !(lines[line].tracked || lines[line].evicting))
          fail($sformatf("host holds line %h, which is not tracked", line));
      end
      requests.delete();
    endfunction

  endclass

endpackage
