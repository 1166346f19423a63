`timescale 1ns/1ps

package pacer_model_pkg;

  // CONSTANTS
  localparam int unsigned TIME_MASK     = 32'h07ff_ffff;
  localparam int unsigned QUARTER       = 32'h0200_0000;
  localparam int unsigned AGE_THRESHOLD = 32'h0100_0000;
  localparam int unsigned AGE_LAG       = 32'h0080_0000;
  localparam int unsigned WALK_LIMIT    = 32'h0100_0000;   // ticks between two visits of a word, at most
  localparam int          SHIFT         = 8;

  localparam bit [1:0] OP_SET      = 2'd0;
  localparam bit [1:0] OP_CLEAR    = 2'd1;
  localparam bit [1:0] OP_CLEAR_IF = 2'd2;
  localparam bit [1:0] OP_AGE      = 2'd3;

  localparam bit [1:0] CMD_SCHEDULE = 2'd0;
  localparam bit [1:0] CMD_CANCEL   = 2'd1;
  localparam bit [1:0] CMD_CONFIG   = 2'd2;
  localparam bit [1:0] CMD_SET_TIME = 2'd3;

  // TIME ARITHMETIC
  function automatic int unsigned wrap(longint value);
    return int'(value) & TIME_MASK;
  endfunction

  function automatic int unsigned add(int unsigned a, longint b);
    return wrap(longint'(a) + b);
  endfunction

  function automatic int unsigned sub(int unsigned a, int unsigned b);
    return (a - b) & TIME_MASK;
  endfunction

  // a is earlier than b when bit 26 of (a - b) is set
  function automatic bit earlier(int unsigned a, int unsigned b);
    return sub(a, b) >> 26;
  endfunction

  function automatic int unsigned later_of(int unsigned a, int unsigned b);
    return earlier(b, a) ? a : b;
  endfunction

  // signed 27-bit difference a - b
  function automatic int signed_diff(int unsigned a, int unsigned b);
    int unsigned d;
    d = sub(a, b);
    return (d >> 26) ? int'(d) - (1 << 27) : int'(d);
  endfunction

  // COMMAND EFFECTS
  // A last that reads more than a quarter wrap ahead of now can only be a
  // stale one that the scrubber would have pulled behind now, so it counts as past.
  function automatic int unsigned schedule_base(int unsigned last, int unsigned now);
    if (earlier(now, last) && sub(last, now) <= QUARTER)
      return last;
    return now;
  endfunction

  function automatic int unsigned schedule_next(int unsigned last, int unsigned interval,
                                                int unsigned length, int unsigned now);
    int unsigned next;
    longint product;
    product = (longint'(length) * longint'(interval)) >> SHIFT;
    next = add(schedule_base(last, now), product);
    if (sub(next, now) > QUARTER)
      next = add(now, QUARTER);
    return next;
  endfunction

  function automatic int unsigned set_time_clamp(int unsigned t, int unsigned now);
    int d;
    d = signed_diff(t, now);
    if (d > int'(QUARTER))
      return add(now, QUARTER);
    if (d < -int'(AGE_THRESHOLD))
      return sub(now, AGE_THRESHOLD);
    return t;
  endfunction

  function automatic int unsigned config_last(int unsigned now);
    return sub(now, AGE_LAG);
  endfunction

  // DEPARTURE RULES
  function automatic int unsigned lateness(int unsigned now, int unsigned t);
    int d;
    d = signed_diff(now, t);
    if (d <= 0)
      return 0;
    if (d > 127)
      return 127;
    return d;
  endfunction

  function automatic bit eligible(bit valid, int unsigned t, int unsigned now);
    return valid && !earlier(now, t);
  endfunction

  // Reserved bits by opcode: schedule uses [47:32], cancel none,
  // config [11:0], set_time [26:0].
  function automatic bit command_rejected(bit [63:0] cmd, int flows_per_slice);
    bit reserved;
    case (cmd[63:62])
      CMD_SCHEDULE: reserved = cmd[31:0] != 0;
      CMD_CANCEL:   reserved = cmd[47:0] != 0;
      CMD_CONFIG:   reserved = cmd[47:12] != 0;
      default:      reserved = cmd[47:27] != 0;
    endcase
    if (flows_per_slice == 2048 && cmd[61])
      return 1;
    return reserved;
  endfunction

  // SLICE TREE
  class slice_model;
    int entries;
    int unsigned leaf_time[int];  // occupied leaves only

    function new(int entries = 4096);
      this.entries = entries;
    endfunction

    bit          cache_valid;
    bit          cache_found;
    int          cache_index;
    int unsigned cache_time;

    function void reset();
      leaf_time.delete();
      cache_valid = 0;
    endfunction

    function void apply(bit [1:0] kind, int index, int unsigned t);
      bit          was_occupied;
      int unsigned was_time;
      t = t & TIME_MASK;
      was_occupied = leaf_time.exists(index);
      was_time = was_occupied ? leaf_time[index] : 0;
      case (kind)
        OP_SET:
          leaf_time[index] = t;
        OP_CLEAR:
          leaf_time.delete(index);
        OP_CLEAR_IF:
          if (leaf_time.exists(index) && leaf_time[index] == t)
            leaf_time.delete(index);
        OP_AGE:
          if (leaf_time.exists(index) && earlier(leaf_time[index], t))
            leaf_time[index] = t;
      endcase
      update_cache(index, was_occupied, was_time);
    endfunction

    // Keep the cached successor when another leaf changed, rescan when the
    // successor's own leaf changed.
    function void update_cache(int index, bit was_occupied, int unsigned was_time);
      bit          now_occupied;
      int unsigned now_time;
      now_occupied = leaf_time.exists(index);
      now_time = now_occupied ? leaf_time[index] : 0;
      if (!cache_valid || (now_occupied == was_occupied && now_time == was_time))
        return;
      if (cache_found && cache_index == index)
        cache_valid = 0;
      else if (now_occupied && (!cache_found || earlier(now_time, cache_time)
                                || (now_time == cache_time && index < cache_index))) begin
        cache_found = 1;
        cache_index = index;
        cache_time = now_time;
      end
    endfunction

    // Earliest occupied leaf, lowest index on ties. Indices are visited in
    // ascending order, so only a strictly earlier time replaces the best.
    function bit successor(output int index, output int unsigned t);
      int i;
      bit found;
      if (cache_valid) begin
        index = cache_index;
        t = cache_time;
        return cache_found;
      end
      found = 0;
      index = 0;
      t = 0;
      if (leaf_time.first(i)) begin
        do begin
          if (!found || earlier(leaf_time[i], t)) begin
            found = 1;
            index = i;
            t = leaf_time[i];
          end
        end while (leaf_time.next(i));
      end
      cache_valid = 1;
      cache_found = found;
      cache_index = index;
      cache_time = t;
      return found;
    endfunction

    function bit occupied(int index);
      return leaf_time.exists(index);
    endfunction

    function int count();
      return leaf_time.num();
    endfunction
  endclass

  // TOP SCOREBOARD
  // The bench cannot see which cycle's now a command used, so every time that
  // depends on now is kept as a range from the earliest to the latest
  // candidate. The effects are monotone in now, so applying them to both
  // ends gives the range of the result.
  typedef struct {
    int unsigned lo;
    int unsigned hi;
  } time_range_t;

  // One booking is one time written into a leaf by set, or raised by age.
  // Absolute times count ticks without the wrap, so a booking held for more
  // than half a wrap keeps its order against now.
  typedef struct {
    time_range_t when;
    longint abs_lo;          // when.lo without the wrap
    longint abs_hi;
    longint abs_last;        // last in the flow table when booked, the scrubber ages from it
    longint accepted;        // cycle of the command
    longint superseded;      // cycle of the next command on the flow, -1 while current
    longint stall_at_supersede;
    int lineage;             // bookings raised by age share the lineage of their set
    bit consumed;
    bit absorbable;          // same time as a consumed booking, may go with it
  } booking_t;

  class pacer_model;
    int flows_per_slice;
    int flow_count;
    int grace_cycles = 96;

    int unsigned interval[int];
    time_range_t last[int];
    time_range_t sweep_last;
    longint last_abs[int];                                  // latest unwrapped time of each last
    longint written_abs[int];                               // unwrapped now when it was written
    longint sweep_abs;
    longint sweep_written_abs;
    longint jump_abs;                                       // unwrapped time of the last timebase jump
    booking_t bookings[int][$];
    bit occupied[int];
    int next_lineage;

    longint accepted_commands;
    longint rejected_commands;
    longint departures;
    string last_error;

    function new(int flows_per_slice = 4096);
      this.flows_per_slice = flows_per_slice;
      flow_count = 4 * flows_per_slice;
      jump_abs = 0;
      main_reset(0, 0);
    endfunction

    function bit in_range(time_range_t r, int unsigned t);
      return sub(t, r.lo) <= sub(r.hi, r.lo);
    endfunction

    function time_range_t exact(int unsigned t);
      time_range_t r;
      r.lo = t;
      r.hi = t;
      return r;
    endfunction

    // Trees cleared, table swept to last = now - AGE_LAG during init
    function void main_reset(int unsigned now_lo, int unsigned now_hi);
      interval.delete();
      last.delete();
      last_abs.delete();
      written_abs.delete();
      sweep_abs = 0;
      sweep_written_abs = 0;
      bookings.delete();
      occupied.delete();
      sweep_last.lo = config_last(now_lo);
      sweep_last.hi = config_last(now_hi);
      accepted_commands = 0;
      rejected_commands = 0;
      departures = 0;
    endfunction

    function time_range_t flow_last(int flow);
      return last.exists(flow) ? last[flow] : sweep_last;
    endfunction

    function int unsigned flow_interval(int flow);
      return interval.exists(flow) ? interval[flow] : 0;
    endfunction

    function bit flow_occupied(int flow);
      return occupied.exists(flow) && occupied[flow];
    endfunction

    function void supersede(int flow, longint cycle, longint stall);
      if (bookings.exists(flow))
        for (int i = 0; i < bookings[flow].size(); i++)
          if (bookings[flow][i].superseded < 0) begin
            bookings[flow][i].superseded = cycle;
            bookings[flow][i].stall_at_supersede = stall;
          end
    endfunction

    function void book(int flow, time_range_t when, longint abs_lo, longint abs_hi, longint abs_last,
                       longint cycle, int lineage);
      booking_t b;
      b.when = when;
      b.abs_lo = abs_lo;
      b.abs_hi = abs_hi;
      b.abs_last = abs_last;
      b.accepted = cycle;
      b.superseded = -1;
      b.stall_at_supersede = 0;
      b.lineage = lineage;
      b.consumed = 0;
      b.absorbable = 0;
      bookings[flow].push_back(b);
      occupied[flow] = 1;
      // keep the lists short
      while (bookings[flow].size() > 16)
        void'(bookings[flow].pop_front());
    endfunction

    // Apply one accepted command with now somewhere in [now.lo, now.hi], and
    // abs_now the unwrapped now.lo. Returns 1 when the command is rejected.
    function bit command(bit [63:0] cmd, time_range_t now, longint abs_now, longint cycle, longint stall);
      int flow;
      time_range_t old_last;
      time_range_t r;
      int unsigned code;
      booking_t current;
      longint abs_now_hi;
      longint last_at;
      longint written_at;
      longint abs_lo;
      longint abs_hi;

      accepted_commands++;
      if (command_rejected(cmd, flows_per_slice)) begin
        rejected_commands++;
        return 1;
      end

      flow = cmd[61:48];
      old_last = flow_last(flow);
      abs_now_hi = abs_now + sub(now.hi, now.lo);
      case (cmd[63:62])
        CMD_SCHEDULE: begin
          // A last left idle past the aging point and a whole walk has been aged behind now,
          // even when its unaged value would by now read as ahead. A timebase jump, which only
          // the bench makes, ends the count.
          last_at = last_abs.exists(flow) ? last_abs[flow] : sweep_abs;
          written_at = written_abs.exists(flow) ? written_abs[flow] : sweep_written_abs;
          if (written_at > jump_abs && abs_now - last_at > longint'(AGE_THRESHOLD + WALK_LIMIT)) begin
            old_last.lo = sub(now.lo, AGE_LAG);
            old_last.hi = sub(now.hi, AGE_LAG);
          end
          code = flow_interval(flow);
          r.lo = schedule_next(old_last.lo, code, cmd[47:32], now.lo);
          r.hi = schedule_next(old_last.hi, code, cmd[47:32], now.hi);
          last[flow] = r;
          supersede(flow, cycle, stall);
          next_lineage = next_lineage + 1;
          abs_lo = abs_now + signed_diff(r.lo, now.lo);
          abs_hi = abs_now_hi + signed_diff(r.hi, now.hi);
          last_abs[flow] = abs_hi;
          written_abs[flow] = abs_now;
          book(flow, r, abs_lo, abs_hi, abs_lo, cycle, next_lineage);
        end
        CMD_CANCEL: begin
          supersede(flow, cycle, stall);
          occupied[flow] = 0;
        end
        CMD_CONFIG: begin
          interval[flow] = cmd[11:0];
          r.lo = config_last(now.lo);
          r.hi = config_last(now.hi);
          last[flow] = r;
          last_abs[flow] = abs_now_hi - longint'(AGE_LAG);
          written_abs[flow] = abs_now;
          if (flow_occupied(flow)) begin
            current = bookings[flow][$];
            supersede(flow, cycle, stall);
            abs_lo = current.abs_lo > abs_now - AGE_LAG ? current.abs_lo : abs_now - AGE_LAG;
            abs_hi = current.abs_hi > abs_now_hi - AGE_LAG ? current.abs_hi : abs_now_hi - AGE_LAG;
            r.lo = wrap(abs_lo);
            r.hi = wrap(abs_hi);
            book(flow, r, abs_lo, abs_hi, abs_now - AGE_LAG, cycle, current.lineage);
          end
        end
        CMD_SET_TIME: begin
          r.lo = set_time_clamp(cmd[26:0], now.lo);
          r.hi = set_time_clamp(cmd[26:0], now.hi);
          last[flow] = r;
          supersede(flow, cycle, stall);
          next_lineage = next_lineage + 1;
          abs_lo = abs_now + signed_diff(r.lo, now.lo);
          abs_hi = abs_now_hi + signed_diff(r.hi, now.hi);
          last_abs[flow] = abs_hi;
          written_abs[flow] = abs_now;
          book(flow, r, abs_lo, abs_hi, abs_lo, cycle, next_lineage);
        end
      endcase
      return 0;
    endfunction

    // Check one delivered departure. now_pick is the range the pick can have
    // seen and abs_pick the unwrapped now_pick.hi. stall counts the cycles so
    // far with dep_valid high and dep_ready low, which stretch the grace after
    // a superseding command.
    function bit departure(int flow, int unsigned t, int unsigned late,
                           time_range_t now_pick, longint abs_pick, longint cycle, longint stall);
      int pick;
      int unsigned pick_now;
      bit aged;
      booking_t b;
      longint abs_t;

      last_error = "";
      departures++;

      if (flow >= flow_count) begin
        last_error = $sformatf("flow %0d out of range", flow);
        return 0;
      end

      // time not later than now at the pick, lateness as specified
      if (earlier(now_pick.hi, t)) begin
        last_error = $sformatf("flow %0d time %07h later than now %07h", flow, t, now_pick.hi);
        return 0;
      end
      if (late < 127) begin
        pick_now = add(t, late);
        if (!in_range(now_pick, pick_now)) begin
          last_error = $sformatf("flow %0d time %07h lateness %0d gives now %07h outside %07h..%07h",
                                 flow, t, late, pick_now, now_pick.lo, now_pick.hi);
          return 0;
        end
      end
      else if (signed_diff(now_pick.hi, t) < 127) begin
        last_error = $sformatf("flow %0d time %07h lateness 127 but now is at most %07h",
                               flow, t, now_pick.hi);
        return 0;
      end

      // a due leaf is never more than a quarter wrap behind now, judged only
      // when the pick is known to within a few cycles
      abs_t = abs_pick - sub(now_pick.hi, t);
      if (sub(now_pick.hi, now_pick.lo) < QUARTER && abs_pick - abs_t >= QUARTER) begin
        last_error = $sformatf("flow %0d time %07h is %0d ticks behind now", flow, t, abs_pick - abs_t);
        return 0;
      end

      // the oldest unconsumed booking that can still be in the tree
      pick = -1;
      aged = 0;
      if (bookings.exists(flow))
        for (int i = 0; i < bookings[flow].size(); i++) begin
          b = bookings[flow][i];
          if (pick < 0 && !b.consumed && b.accepted < cycle
              && (b.superseded < 0 || cycle - b.superseded <= grace_cycles + (stall - b.stall_at_supersede))) begin
            if (abs_t >= b.abs_lo && abs_t <= b.abs_hi)
              pick = i;
            // raised by the scrubber: a stale last is pulled to now - AGE_LAG
            else if (abs_t > b.abs_lo && abs_t + AGE_LAG <= abs_pick
                     && abs_t + AGE_LAG > b.abs_last + AGE_THRESHOLD) begin
              pick = i;
              aged = 1;
            end
          end
        end
      if (pick < 0) begin
        last_error = $sformatf("flow %0d time %07h not scheduled in the model (duplicate, cancelled or never set)",
                               flow, t);
        return 0;
      end

      b = bookings[flow][pick];
      for (int i = 0; i < bookings[flow].size(); i++) begin
        if (bookings[flow][i].lineage == b.lineage && !bookings[flow][i].consumed)
          bookings[flow][i].consumed = 1;
        else if (i > pick && abs_t >= bookings[flow][i].abs_lo && abs_t <= bookings[flow][i].abs_hi)
          bookings[flow][i].absorbable = 1;
      end
      if (bookings[flow][$].consumed)
        occupied[flow] = 0;
      return 1;
    endfunction

    // Flows still booked at a time that is due at abs_due, unwrapped
    function int missing(longint abs_due, ref string report);
      int count;
      booking_t b;
      count = 0;
      report = "";
      foreach (occupied[flow])
        if (occupied[flow]) begin
          b = bookings[flow][$];
          if (!b.consumed && !b.absorbable && b.abs_hi <= abs_due) begin
            count++;
            if (count <= 8)
              report = {report, $sformatf(" flow %0d time %07h..%07h;", flow, b.when.lo, b.when.hi)};
          end
        end
      return count;
    endfunction

    function int booked();
      int count;
      count = 0;
      foreach (occupied[flow])
        if (occupied[flow])
          count++;
      return count;
    endfunction
  endclass

endpackage
