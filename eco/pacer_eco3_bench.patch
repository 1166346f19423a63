--- a/model/pacer_model_pkg.sv
+++ b/model/pacer_model_pkg.sv
@@ -361,8 +361,9 @@
       case (cmd[63:62])
         CMD_SCHEDULE: begin
           // A last left idle past the aging point and a whole walk has been aged behind now,
-          // even when its unaged value would by now read as ahead. A timebase jump, which only
-          // the bench makes, ends the count.
+          // even when its unaged value would by now read as ahead. No age is dropped, so this
+          // holds while the word's slice picks due flows as well. A timebase jump, which only the
+          // bench makes, ends the count.
           last_at = last_abs.exists(flow) ? last_abs[flow] : sweep_abs;
           written_at = written_abs.exists(flow) ? written_abs[flow] : sweep_written_abs;
           if (written_at > jump_abs && abs_now - last_at > longint'(AGE_THRESHOLD + WALK_LIMIT)) begin
@@ -383,7 +384,7 @@
         end
         CMD_CANCEL: begin
           supersede(flow, cycle, stall);
-          occupied[flow] = 0;
+          occupied.delete(flow);
         end
         CMD_CONFIG: begin
           interval[flow] = cmd[11:0];
@@ -502,7 +503,7 @@
           bookings[flow][i].absorbable = 1;
       end
       if (bookings[flow][$].consumed)
-        occupied[flow] = 0;
+        occupied.delete(flow);
       return 1;
     endfunction
 
--- a/tb/pacer_tb.sv
+++ b/tb/pacer_tb.sv
@@ -20,6 +20,44 @@
   localparam real DEPARTURE_LIMIT = 5.0;
   localparam int unsigned AGED_DELAY_LIMIT = 1 << 23;   // ticks from crossing AGE_THRESHOLD to the age
   localparam int SLOW_STEP = 16;         // ticks a cycle through the aging round
+  localparam int LATE_HOLD = 98304;      // AGE_THRESHOLD and one round at 256 ticks a cycle
+  localparam int LATE_MAP = 8192;        // cycles of the walk mapped after the shortest hold
+  localparam int LATE_START = 5120;      // cycles from init done to the start of a late hold
+  localparam int LATE_COMMANDS = 264;    // commands to every macro ahead of every late hold
+  localparam int LATE_SLICE = 1;         // slice of the one-address case and of the queue fillers
+  localparam int LATE_OTHER_SLICE = 2;   // slice of the one-slice case
+  localparam int LATE_CONFIGURED_SLICE = 3;
+  localparam int LATE_DROP_SLICE = 0;    // every flow booked in the drop-then-hold case
+  localparam int LATE_CONFIGURED_LAG = AGE_LAG + (1 << 22);   // lateness of a configured leaf at the mapped visit
+  localparam int LATE_DROP_COMMANDS = 520;   // commands to every macro ahead of the drop case's hold
+  localparam int LATE_DROP_START = 9216;
+  localparam int LATE_PICKS = 512;       // cycles of picks between the two holds of the drop case
+  localparam int LATE_REHOLD = 40960;    // cycles of its second hold, AGE_LAG and a quarter round
+  localparam int unsigned LATE_LAG_BOUND = AGE_THRESHOLD + AGED_DELAY_LIMIT;
+  localparam int LATE_FILLER = 2045;     // address of the fillers, in LATE_SLICE
+  localparam int LATE_PAD = 2046;        // address of the cancels that even out the commands
+  localparam int LATE_SPREAD = 192;      // addresses of the every-slice case
+  localparam int LATE_ONE_SLICE = 256;   // addresses spanned by the one-slice case
+  localparam int LATE_DRAIN = 60000;     // cycles for a release to empty its hold, at most
+  localparam int LATE_LEAD = 8;          // cycles from the first departure to the walk's first visit
+  localparam int LATE_BURST_LIMIT = 120000;   // cycles for a burst to book and drain, at most
+  localparam int LATE_SWEEP_ADDRESS = 256;    // address of the eight leaves of the release sweep
+  localparam int LATE_SWEEP_START = 64;  // cycles from init done to the start of its hold
+  localparam int LATE_SWEEP_MAP = 2048;  // cycles of the hold before the release that dates the ages
+  localparam int LATE_SWEEP_FROM = -24;  // first CTRL write of the sweep, in cycles from the first age
+  localparam int LATE_SWEEP_PASSES = 40;
+  localparam int LATE_WALK_HELD = 512;   // first address of the markers of the walk case
+  localparam int LATE_WALK_FROM = 640;   // idle words from here
+  localparam int LATE_WALK_TO = 1024;
+  localparam int LATE_WALK_END = 1152;
+  localparam int LATE_WALK_BACKLOG = 1280;
+  localparam int LATE_WALK_START = 1200; // cycles from init done to the start of now
+  localparam int LATE_WALK_ALLOW = 600;  // cycles from there to the CTRL write that allows picks
+  localparam int LATE_WALK_HOLD = 1600;  // and to the one that holds them again
+  localparam int LATE_WALK_RELEASE = 2800;
+  localparam int LATE_WALK_MARGIN = 16;  // cycles for the two dated markers, four words apart
+  localparam int LATE_SET_ADDRESS = 600; // first address of the set-at-the-pick case
+  localparam int LATE_SET_STEPS = 40;    // cycles from the start of the CTRL write to the config, one a pass
 
   localparam bit [11:0] CTRL = 12'h000;
   localparam bit [11:0] STATUS = 12'h004;
@@ -164,6 +202,21 @@
   int          lag_errors;
   int          hot_next;                 // next of the hot flows to command
 
+  // late leaves
+  bit          late_limits;
+  int          late_window;              // departures still to come before the gap window opens
+  int          lag_skip;                 // departures that waited in the queue through a hold
+  int          late_visit[int];          // cycle of the hold at which the walk last raised a mapped word
+  int          late_rise;                // cycles from the start of a CTRL write to its first departure
+  real         late_rate;                // worst over the every-slice cases
+  int          late_gap;                 // worst over every case and every first gap
+  int          late_gap_held;            // worst over the cases that the run holds to GAP_LIMIT
+  int          late_pclk_rise;           // cycles from the first pclk edge of a CTRL write to its first departure
+  int          late_first;               // worst first gap after a release through CTRL
+  bit          late_lag_watch;
+  int          late_lag;                 // largest lag behind now at a pick
+  longint      apb_start;                // cycle of the first pclk edge of the last APB access
+
   function automatic void fail(string message);
     errors++;
     if (errors <= 40)
@@ -377,9 +430,18 @@
         end
         if (record)
           delivery_cycles.push_back(cycle);
+        if (late_window > 0) begin
+          late_window--;
+          if (late_window == 0)
+            window_from = cycle;
+        end
         if (cycle >= window_from && cycle < window_to)
           window_departures++;
-        if (lag_watch)
+        if (late_lag_watch && signed_diff(time_at(cycle - 1), dep_data[33:7]) > late_lag)
+          late_lag = signed_diff(time_at(cycle - 1), dep_data[33:7]);
+        if (lag_watch && lag_skip > 0)
+          lag_skip--;
+        else if (lag_watch)
           watch_lag(dep_data);
         departed_history[cycle % HISTORY] = 1;
         held = 0;
@@ -437,6 +499,7 @@
   task automatic apb(bit write, bit [11:0] address, bit [31:0] value,
                      output bit [31:0] data, output bit error, output int waits);
     @(posedge pclk);
+    apb_start = cycle;
     psel <= 1;
     penable <= 0;
     pwrite <= write;
@@ -2191,6 +2254,7 @@
     run_time(8, 0);
     expect_drained(200000, 0, "after the aging round");
     expect_counters("after the aging round");
+    late_leaves();
   endtask
 
   // Picks and commands at full rate at 256 ticks a cycle. The walk bound shows at the ports in
@@ -2359,6 +2423,927 @@
     expect_counters("after every command on one slice");
   endtask
 
+  // LATE LEAVES
+  // Due flows held for AGE_THRESHOLD and one round at 256 ticks a cycle have been raised at every
+  // visit of the scrubber, so after the release their times follow the walk order and the walk
+  // reaches them again in that order. A slice stalls only where the walk meets late leaves that
+  // are still waiting, so the bench has to know where the walk is. Every late hold starts from
+  // the same state: a main reset with now frozen, so that the sweep gives every word the same
+  // last, leaves booked at that last, and the same number of commands to every macro before now
+  // moves. The walk then takes the same course in every hold, whichever leaves are booked. A
+  // first hold, with leaves on four addresses in every 32 of all eight macros, maps the course.
+  // Each of its leaves departs at now - AGE_LAG of its last raise, which dates the walk's last
+  // visit to that word before the release. Each case then books the addresses that the walk
+  // reaches first after the shortest hold and is released just before the walk gets there. A
+  // departure later than the mapped visit shows a leaf that the walk met while it was waiting.
+  task automatic late_hold(bit by_ready, bit configured, ref int leaves[$], input int per_macro, int start_cycles,
+                           output longint start, output int unsigned start_time);
+    int unsigned n;
+    int          count[8];
+    longint      init_cycle;
+
+    // main reset with now frozen
+    apb_write(CTRL, by_ready);
+    ready_mode = 0;
+    wait_commands();
+    settle();
+    n = time_value;
+    freeze_time(n);
+    @(posedge clk);
+    #0.3;
+    rst_n = 0;
+    cycles(20);
+    @(posedge clk);
+    #0.3;
+    rst_n = 1;
+    wait_init();
+    init_cycle = cycle;
+    if (by_ready)
+      ready_mode = 1;
+
+    // queue fillers, earlier than every leaf
+    foreach (count[m]) begin
+      commands.push_back(set_time(macro_flow(m, LATE_FILLER), sub(n, AGE_LAG + 1 + m)));
+      count[m] = 1;
+    end
+    wait_commands();
+    cycles(200);
+    if (by_ready && dep_valid !== 1)
+      fail("late hold: the fillers did not reach the departure queue");
+    if (!by_ready)
+      foreach (count[m]) begin
+        commands.push_back(cancel(macro_flow(m, LATE_FILLER)));
+        count[m]++;
+      end
+
+    // leaves at the swept last, or ahead and configured, then cancels of an empty leaf up to the
+    // same count in every macro
+    foreach (leaves[i]) begin
+      commands.push_back(set_time(leaves[i], configured ? late_configured_time(leaves[i], n) : sub(n, AGE_LAG)));
+      count[(leaves[i] >> 2) & 7]++;
+      if (configured) begin
+        commands.push_back(configure(leaves[i], 0));
+        count[(leaves[i] >> 2) & 7]++;
+      end
+    end
+    foreach (count[m]) begin
+      if (count[m] > per_macro)
+        fail($sformatf("late hold: %0d commands to macro %0d", count[m], m));
+      for (int k = count[m]; k < per_macro; k++)
+        commands.push_back(cancel(macro_flow(m, LATE_PAD)));
+    end
+    wait_commands();
+    if (cycle - init_cycle >= start_cycles)
+      fail($sformatf("late hold: the bookings took longer than %0d cycles", start_cycles));
+    while (cycle - init_cycle < start_cycles)
+      @(posedge clk);
+    start = cycle;
+    start_time = n;
+    run_time(256, 0);
+  endtask
+
+  // A configured leaf is booked ahead, so that no visit before the release raises it, and is due
+  // by LATE_CONFIGURED_LAG when the walk reaches it after the release. The config puts its last
+  // at the swept one, so the word is aged at every visit as the others are.
+  function automatic int unsigned late_configured_time(int flow, int unsigned start_time);
+    return add(start_time, 256 * late_visit[flow] - LATE_CONFIGURED_LAG);
+  endfunction
+
+  // Release at a cycle of the hold, wait for every held flow and check each one. The rise of
+  // dep_enable is bounded by the start of the CTRL write. The bench cannot see the main copy of
+  // CTRL, so the gap window of such a release opens with its second departure, and the first two
+  // departures are left to the first gap.
+  task automatic late_release(string label, bit by_ready, bit configured, ref int leaves[$], input longint start,
+                              int unsigned start_time, int release_at, output real per_departure, output int gap);
+    int unsigned booked[int];
+    bit          filler[int];
+    int          count[int];
+    longint      rise;
+    longint      last;
+    int          departed;
+    int          flow;
+    int          met;
+    int          raised;
+    int          mapped;
+    int          visit;
+    bit [47:0]   d;
+
+    foreach (leaves[i])
+      booked[leaves[i]] = configured ? late_configured_time(leaves[i], start_time) : sub(start_time, AGE_LAG);
+    if (by_ready)
+      for (int m = 0; m < 8; m++) begin
+        booked[macro_flow(m, LATE_FILLER)] = sub(start_time, AGE_LAG + 1 + m);
+        filler[macro_flow(m, LATE_FILLER)] = 1;
+      end
+    if (release_at < LATE_HOLD)
+      fail($sformatf("late %s: released %0d cycles into the hold, before %0d", label, release_at, LATE_HOLD));
+    while (cycle - start < release_at)
+      @(posedge clk);
+
+    // release
+    dep_log.delete();
+    delivery_cycles.delete();
+    logging = 1;
+    record = 1;
+    gap_run = 0;
+    gap_longest = 0;
+    window_to = cycle + LATE_DRAIN;
+    gap_watch = 1;
+    rise = cycle;
+    if (by_ready) begin
+      lag_skip = QUEUE_DEPTH;
+      ready_mode = 0;
+      rise = cycle + 1;
+      window_from = rise;
+    end
+    else begin
+      window_from = window_to;
+      late_window = 2;
+      apb_write(CTRL, 1);
+    end
+
+    // every held flow, then the gap watch catches up
+    departed = 0;
+    last = rise;
+    while (departed < booked.size() && cycle - rise < LATE_DRAIN) begin
+      @(posedge clk);
+      for (int k = departed; k < dep_log.size(); k++)
+        if (booked.exists(dep_log[k][47:34])) begin
+          departed++;
+          last = delivery_cycles[k];
+        end
+    end
+    window_to = last + 1;
+    cycles(READ_WINDOW + 4);
+    gap_watch = 0;
+    logging = 0;
+    record = 0;
+    gap = gap_longest;
+    per_departure = departed > 0 ? real'(last - rise + 1) / real'(departed) : 1.0e9;
+    if (label == "map") begin
+      late_rise = delivery_cycles.size() > 0 ? delivery_cycles[0] - rise : 0;
+      late_pclk_rise = delivery_cycles.size() > 0 ? delivery_cycles[0] - apb_start : 0;
+    end
+    else if (!by_ready)
+      late_first_gap(label);
+
+    // once each, fillers as queued, leaves aged
+    met = 0;
+    raised = 0;
+    mapped = 0;
+    foreach (dep_log[k]) begin
+      d = dep_log[k];
+      flow = d[47:34];
+      if (!booked.exists(flow))
+        continue;
+      count[flow] = count.exists(flow) ? count[flow] + 1 : 1;
+      if (filler.exists(flow)) begin
+        if (d[33:7] != booked[flow])
+          fail($sformatf("late %s: filler %0d queued at %07h departed %012h", label, flow, booked[flow], d));
+        continue;
+      end
+      if ((configured ? earlier(d[33:7], booked[flow]) : !earlier(booked[flow], d[33:7])) || d[6:0] != 127)
+        fail($sformatf("late %s: flow %0d booked at %07h departed %012h, %s", label, flow, booked[flow], d,
+                       configured ? "earlier than booked" : "not aged"));
+      visit = signed_diff(add(d[33:7], AGE_LAG), start_time) / 256;
+      if (d[33:7] != booked[flow] && visit > release_at)
+        raised++;
+      if (label == "map" && visit <= release_at)
+        late_visit[flow] = visit;
+      else if (late_visit.exists(flow) && late_visit[flow] > release_at) begin
+        mapped++;
+        if (delivery_cycles[k] - start > late_visit[flow] + 1)
+          met++;
+      end
+    end
+    foreach (booked[f])
+      if (!count.exists(f) || count[f] != 1)
+        fail($sformatf("late %s: held flow %0d departed %0d times, expected once", label, f,
+                       count.exists(f) ? count[f] : 0));
+    if (label == "map")
+      $display("late map: %0d leaves released at hold cycle %0d, %0d words dated, first departure %0d cycles after the start of the CTRL write",
+               leaves.size(), release_at, late_visit.size(), late_rise);
+    else begin
+      $display("late %s: %0d leaves and %0d fillers released at hold cycle %0d, %0d departures in %0d cycles (%0.3f a departure), longest gap %0d ending %0d cycles after the release, %0d of %0d mapped leaves met by the walk, %0d raised after the release",
+               label, leaves.size(), filler.size(), release_at, departed, last - rise + 1, per_departure, gap, gap_end - rise,
+               met, mapped, raised);
+      if (met == 0)
+        fail($sformatf("late %s: the walk met none of its leaves after the release", label));
+    end
+    expect_counters({"after late ", label});
+  endtask
+
+  // An age granted in the last held cycles can be in flight for the successor at its first pick,
+  // or queued behind that pick's clear_if and in flight at the second. The first gap is the
+  // longer of the wait for the first departure and the gap before the second. The rise is taken
+  // from the map's release, which has leaves in every slice and so a slice whose first pick is
+  // free. The pclk edges walk across the main cycle, so the wait can be off by a cycle.
+  function automatic void late_first_gap(string label);
+    int first;
+    int second;
+    if (delivery_cycles.size() < 2)
+      return;
+    first = delivery_cycles[0] - apb_start - late_pclk_rise + 1;
+    second = delivery_cycles[1] - delivery_cycles[0] - 1;
+    $display("late %s: first departure %0d cycles after the rise of dep_enable, %0d cycles without one before the second",
+             label, first, second);
+    if (second > first)
+      first = second;
+    if (first > late_first)
+      late_first = first;
+  endfunction
+
+  // Earliest mapped visit to an address over the eight macros, -1 where one is missing
+  function automatic int late_address_visit(int address);
+    int visit;
+    int flow;
+    visit = -1;
+    for (int m = 0; m < 8; m++) begin
+      flow = macro_flow(m, address & 2047);
+      if (!late_visit.exists(flow))
+        return -1;
+      if (visit < 0 || late_visit[flow] < visit)
+        visit = late_visit[flow];
+    end
+    return visit;
+  endfunction
+
+  // The mapped address that the walk reaches first at or after the earliest cycle, and from which
+  // it crosses the next span addresses in order. Slice -1 takes the first address of a group of four.
+  function automatic int late_region(int slice, int span, int earliest, output int visit);
+    int best;
+    int v;
+    int previous;
+    bit in_order;
+    best = -1;
+    visit = -1;
+    for (int a = 0; a < 2048; a++) begin
+      if (a % 32 >= 4 || (slice >= 0 && (a & 3) != slice) || (slice < 0 && a % 4 != 0))
+        continue;
+      v = late_address_visit(a);
+      if (v < earliest || (best >= 0 && v >= visit))
+        continue;
+      in_order = 1;
+      previous = v;
+      for (int r = a + 1; r < a + span; r++)
+        if ((r & 2047) % 32 < 4 && (slice < 0 || (r & 3) == slice)) begin
+          if (late_address_visit(r) < previous)
+            in_order = 0;
+          previous = late_address_visit(r);
+        end
+      if (in_order) begin
+        best = a;
+        visit = v;
+      end
+    end
+    return best;
+  endfunction
+
+  // Every flow of one slice late, picks allowed for a short while, then held again for more than
+  // AGE_LAG and released. The words aged while the slice picks must be aged again in the second
+  // hold, or their leaves fall behind the lag bound. With every flow of the slice late, the walk
+  // raises the slice's successor at nearly every age for the slice, so an age granted in the last
+  // held cycles is likely in flight at the first release.
+  task automatic late_drop_hold(output int gap);
+    int          leaves[$];
+    longint      start;
+    int unsigned start_time;
+    int unsigned booked;
+    int          count[int];
+    int          flow;
+    int          departed;
+    longint      hold_from;
+    longint      last;
+    bit          check_order;
+    bit [47:0]   d;
+
+    // The model's order check scans the slice at every departure, too slow for a whole slice
+    check_order = model.check_order;
+    model.check_order = 0;
+    for (int i = 0; i < FLOWS_PER_SLICE; i++)
+      leaves.push_back(flow_in(LATE_DROP_SLICE, i));
+    late_hold(0, 0, leaves, LATE_DROP_COMMANDS, LATE_DROP_START, start, start_time);
+    booked = sub(start_time, AGE_LAG);
+    while (cycle - start < LATE_HOLD)
+      @(posedge clk);
+
+    // short picks
+    dep_log.delete();
+    delivery_cycles.delete();
+    logging = 1;
+    record = 1;
+    late_lag = 0;
+    late_lag_watch = 1;
+    gap_run = 0;
+    gap_longest = 0;
+    window_from = cycle + LATE_DRAIN;
+    window_to = cycle + LATE_DRAIN;
+    late_window = 2;
+    gap_watch = 1;
+    apb_write(CTRL, 1);
+    cycles(LATE_PICKS);
+    late_first_gap("drop_hold first release");
+    window_to = cycle;
+    apb_write(CTRL, 0);
+    cycles(READ_WINDOW + 4);
+    gap_watch = 0;
+    departed = dep_log.size();
+    $display("late drop_hold: %0d departures in %0d cycles of picks from hold cycle %0d", departed, LATE_PICKS,
+             LATE_HOLD);
+
+    // second hold, then every flow left
+    hold_from = cycle;
+    while (cycle - hold_from < LATE_REHOLD)
+      @(posedge clk);
+    if (dep_log.size() != departed)
+      fail("late drop_hold: departures in the second hold");
+    gap_run = 0;
+    window_from = cycle + LATE_DRAIN;
+    window_to = cycle + LATE_DRAIN;
+    late_window = 2;
+    gap_watch = 1;
+    delivery_cycles.delete();
+    apb_write(CTRL, 1);
+    last = cycle;
+    while (dep_log.size() < leaves.size() && cycle - hold_from < LATE_REHOLD + LATE_DRAIN) begin
+      @(posedge clk);
+      if (delivery_cycles.size() > 0)
+        last = delivery_cycles[$];
+    end
+    late_first_gap("drop_hold second release");
+    window_to = last + 1;
+    cycles(READ_WINDOW + 4);
+    gap_watch = 0;
+    logging = 0;
+    record = 0;
+    late_lag_watch = 0;
+    gap = gap_longest;
+
+    // once each, never earlier than booked, within the bound behind now
+    foreach (dep_log[k]) begin
+      d = dep_log[k];
+      flow = d[47:34];
+      count[flow] = count.exists(flow) ? count[flow] + 1 : 1;
+      if (earlier(d[33:7], booked))
+        fail($sformatf("late drop_hold: flow %0d booked at %07h departed %012h", flow, booked, d));
+    end
+    foreach (leaves[i])
+      if (!count.exists(leaves[i]) || count[leaves[i]] != 1)
+        fail($sformatf("late drop_hold: flow %0d departed %0d times, expected once", leaves[i],
+                       count.exists(leaves[i]) ? count[leaves[i]] : 0));
+    $display("late drop_hold: %0d departures after %0d cycles held again, longest gap %0d, largest lag %0.3f x 2^24 against %0.3f",
+             dep_log.size() - departed, LATE_REHOLD, gap, real'(late_lag) / real'(1 << 24),
+             real'(LATE_LAG_BOUND) / real'(1 << 24));
+    $display("FIGURE largest_lag_drop_hold %0d", late_lag);
+    if (late_lag > int'(LATE_LAG_BOUND))
+      fail($sformatf("late drop_hold: a departure %0d ticks behind now, beyond %0d", late_lag, LATE_LAG_BOUND));
+    expect_counters("after late drop_hold");
+    model.check_order = check_order;
+  endtask
+
+  // Main reset with now frozen at its present value, the reset released shift cycles after a pclk
+  // edge, so that a later CTRL write can meet the walk at any main cycle. The pclk edge falls on a
+  // clk edge, so the count starts a little after it to be the same at every reset.
+  task automatic late_reset(bit enable, int shift, output int unsigned n);
+    apb_write(CTRL, enable);
+    ready_mode = 0;
+    wait_commands();
+    settle();
+    n = time_value;
+    freeze_time(n);
+    @(posedge pclk);
+    #0.1;
+    cycles(1 + shift);
+    #0.3;
+    rst_n = 0;
+    cycles(20);
+    @(posedge clk);
+    #0.3;
+    rst_n = 1;
+    wait_init();
+  endtask
+
+  // Clamped set_time on every flow of the first slices at 256 ticks a cycle, picks allowed
+  // throughout. A one-slice backlog falls 2,560 ticks further behind at each pick, so the walk
+  // raises many of its leaves while they wait, and the successor's own ages meet its picks. The
+  // idle words cross AGE_THRESHOLD 32,768 cycles after init, so the delay moves the aging round
+  // against the backlog.
+  task automatic late_burst(string label, int slices, int count, int delay, output int gap, output int lag);
+    int unsigned n;
+    int          flows[$];
+    int unsigned booked[int];
+    int          count_of[int];
+    longint      base_cycle;
+    int unsigned base_time;
+    longint      first_accept;
+    longint      last;
+    int          aged;
+    int          flow;
+    bit          check_order;
+    bit [47:0]   d;
+
+    check_order = model.check_order;
+    model.check_order = 0;
+    late_reset(1, 0, n);
+    run_time(256, 0);
+    cycles(READ_WINDOW + 4 + delay);
+    base_cycle = cycle;
+    base_time = time_at(cycle);
+
+    // bookings, slices in turn
+    dep_log.delete();
+    delivery_cycles.delete();
+    accept_cycles.delete();
+    logging = 1;
+    record = 1;
+    late_lag = 0;
+    late_lag_watch = 1;
+    gap_run = 0;
+    gap_longest = 0;
+    window_from = cycle;
+    window_to = cycle + LATE_BURST_LIMIT;
+    gap_watch = 1;
+    for (int i = 0; i < count; i++)
+      for (int s = 0; s < slices; s++) begin
+        while (commands.size() >= 2)
+          @(posedge clk);
+        commands.push_back(set_time(flow_in(s, i), sub(current_time(), QUARTER)));
+        flows.push_back(flow_in(s, i));
+      end
+    wait_commands();
+    if (accept_cycles.size() != flows.size()) begin
+      fail($sformatf("late %s: %0d commands accepted, %0d sent", label, accept_cycles.size(), flows.size()));
+      return;
+    end
+    foreach (flows[k])
+      booked[flows[k]] = sub(add(base_time, 256 * (accept_cycles[k] - 1 - base_cycle)), AGE_THRESHOLD);
+    first_accept = accept_cycles[0];
+
+    // drain
+    last = cycle;
+    while (dep_log.size() < flows.size() && cycle - base_cycle < LATE_BURST_LIMIT) begin
+      @(posedge clk);
+      if (delivery_cycles.size() > 0)
+        last = delivery_cycles[$];
+    end
+    window_to = last + 1;
+    cycles(READ_WINDOW + 4);
+    gap_watch = 0;
+    logging = 0;
+    record = 0;
+    late_lag_watch = 0;
+    gap = gap_longest;
+    lag = late_lag;
+    if (time_at(cycle) != add(base_time, 256 * (cycle - base_cycle)))
+      fail($sformatf("late %s: the timebase left its step of 256", label));
+
+    // once each, never before the clamped time
+    aged = 0;
+    foreach (dep_log[k]) begin
+      d = dep_log[k];
+      flow = d[47:34];
+      count_of[flow] = count_of.exists(flow) ? count_of[flow] + 1 : 1;
+      if (!booked.exists(flow)) begin
+        fail($sformatf("late %s: flow %0d departed %012h, not booked", label, flow, d));
+        continue;
+      end
+      if (earlier(d[33:7], booked[flow]) || d[6:0] != 127)
+        fail($sformatf("late %s: flow %0d booked at %07h or later departed %012h", label, flow, booked[flow], d));
+      if (signed_diff(d[33:7], booked[flow]) <= (1 << 22))
+        continue;
+      aged++;
+    end
+    foreach (flows[k])
+      if (!count_of.exists(flows[k]) || count_of[flows[k]] != 1)
+        fail($sformatf("late %s: flow %0d departed %0d times, expected once", label, flows[k],
+                       count_of.exists(flows[k]) ? count_of[flows[k]] : 0));
+    $display("INFO late %s: %0d flows in %0d slices, %0d departures in %0d cycles, longest gap %0d ending %0d cycles after the first command, largest lag %0d (%0.3f x 2^24), %0d departed aged",
+             label, flows.size(), slices, dep_log.size(), last - first_accept + 1, gap, gap_end - first_accept,
+             lag, real'(lag) / real'(1 << 24), aged);
+    if (lag > int'(LATE_LAG_BOUND))
+      fail($sformatf("late %s: a departure %0d ticks behind now, beyond %0d", label, lag, LATE_LAG_BOUND));
+    expect_drained(40000, 0, {"late ", label});
+    expect_counters({"after late ", label});
+    model.check_order = check_order;
+  endtask
+
+  // Eight clamped leaves on one address of the eight macros, held through CTRL.dep_enable = 0 and
+  // released as the walk ages them. The ages are granted some cycles apart, and one in flight for
+  // the successor delays the first pick. After a main reset with now frozen the walk takes the
+  // same course, so a first pass released late dates the ages from the aged times. A CTRL write
+  // starts on a pclk edge, eight main cycles apart, so every pass moves the reset by a cycle
+  // against pclk as well, and the release steps one cycle a pass. The edge is counted from the
+  // pclk edge before it, since apb_start can read the cycle count before or after a shared edge.
+  task automatic late_release_sweep(output int gap);
+    int unsigned n;
+    int          leaves[$];
+    int          count[int];
+    longint      start;
+    longint      last;
+    int          first_visit;
+    int          visit;
+    int          free_rise;
+    longint      edge_cycle;             // first pclk edge of the CTRL write
+    int          offset;
+    int          first;
+    int          worst;
+    int          worst_offset;
+    int          lowest;
+    int          highest;
+    int          over;
+    bit          covered[int];
+    int          flow;
+    bit [47:0]   d;
+
+    for (int m = 0; m < 8; m++)
+      leaves.push_back(macro_flow(m, LATE_SWEEP_ADDRESS));
+    first_visit = -1;
+    worst = 0;
+    worst_offset = 0;
+    lowest = 1 << 30;
+    highest = -(1 << 30);
+    over = 0;
+    late_lag = 0;
+    for (int p = -1; p < LATE_SWEEP_PASSES; p++) begin
+      late_reset(0, p < 0 ? 0 : p % 8, n);
+      start = cycle;
+      foreach (leaves[i])
+        commands.push_back(set_time(leaves[i], sub(n, QUARTER)));
+      wait_commands();
+      while (cycle - start < LATE_SWEEP_START)
+        @(posedge clk);
+      start = cycle;
+      run_time(256, 0);
+      if (p < 0)
+        cycles(LATE_SWEEP_MAP);
+      else
+        while (cycle - start < first_visit + LATE_SWEEP_FROM + 8 * (p / 8) - 8)
+          @(posedge clk);
+
+      // release
+      dep_log.delete();
+      delivery_cycles.delete();
+      logging = 1;
+      record = 1;
+      gap_run = 0;
+      gap_longest = 0;
+      window_to = cycle + LATE_DRAIN;
+      window_from = window_to;
+      late_window = 2;
+      gap_watch = 1;
+      late_lag_watch = p >= 0;
+      @(posedge pclk);
+      #0.1;
+      edge_cycle = cycle + 8;
+      apb_write(CTRL, 1);
+      offset = edge_cycle - start - first_visit;
+      last = cycle;
+      while (dep_log.size() < leaves.size() && cycle - start < LATE_SWEEP_MAP + LATE_DRAIN) begin
+        @(posedge clk);
+        if (delivery_cycles.size() > 0)
+          last = delivery_cycles[$];
+      end
+      window_to = last + 1;
+      cycles(READ_WINDOW + 4);
+      gap_watch = 0;
+      late_lag_watch = 0;
+      logging = 0;
+      record = 0;
+
+      // once each, never before the clamped time
+      count.delete();
+      foreach (dep_log[k]) begin
+        d = dep_log[k];
+        flow = d[47:34];
+        count[flow] = count.exists(flow) ? count[flow] + 1 : 1;
+        if (earlier(d[33:7], sub(n, AGE_THRESHOLD)) || d[6:0] != 127)
+          fail($sformatf("late release sweep: flow %0d booked at %07h departed %012h", flow, sub(n, AGE_THRESHOLD), d));
+        if (p < 0) begin
+          if (d[33:7] == sub(n, AGE_THRESHOLD))
+            fail($sformatf("late release sweep: flow %0d not aged in %0d cycles of the hold", flow, LATE_SWEEP_MAP));
+          visit = signed_diff(add(d[33:7], AGE_LAG), n) / 256;
+          if (first_visit < 0 || visit < first_visit)
+            first_visit = visit;
+        end
+      end
+      foreach (leaves[i])
+        if (!count.exists(leaves[i]) || count[leaves[i]] != 1)
+          fail($sformatf("late release sweep: flow %0d departed %0d times, expected once", leaves[i],
+                         count.exists(leaves[i]) ? count[leaves[i]] : 0));
+      if (delivery_cycles.size() < 2)
+        break;
+      if (p < 0) begin
+        free_rise = delivery_cycles[0] - edge_cycle;
+        $display("late release sweep: first age %0d cycles into the hold, first departure of a free release %0d cycles after the start of the CTRL write",
+                 first_visit, free_rise);
+        continue;
+      end
+
+      // the longer of the first wait and every gap after it
+      first = delivery_cycles[0] - edge_cycle - free_rise + 1;
+      if (delivery_cycles[1] - delivery_cycles[0] - 1 > first)
+        first = delivery_cycles[1] - delivery_cycles[0] - 1;
+      if (first > late_first)
+        late_first = first;
+      if (gap_longest > first)
+        first = gap_longest;
+      if (first > worst) begin
+        worst = first;
+        worst_offset = offset;
+      end
+      if (first > GAP_LIMIT)
+        over++;
+      covered[offset] = 1;
+      lowest = offset < lowest ? offset : lowest;
+      highest = offset > highest ? offset : highest;
+    end
+    gap = worst;
+    $display("INFO late release sweep: %0d releases on %0d cycles from %0d to %0d cycles after the first age, longest gap %0d at %0d, %0d above %0d, largest lag %0d (%0.3f x 2^24)",
+             LATE_SWEEP_PASSES, covered.size(), lowest, highest, worst, worst_offset, over, GAP_LIMIT, late_lag,
+             real'(late_lag) / real'(1 << 24));
+
+    // The reset shift does not map one to one onto the pclk phase, so single cycles can be missed
+    for (int k = lowest; k < highest; k++)
+      if (!covered.exists(k) && !covered.exists(k + 1))
+        fail($sformatf("late release sweep: no release %0d or %0d cycles after the first age", k, k + 1));
+    if (highest - lowest < LATE_SWEEP_PASSES - 8)
+      fail($sformatf("late release sweep: releases cover %0d to %0d cycles after the first age only", lowest, highest));
+    expect_counters("after the late release sweep");
+  endtask
+
+  // The lane must keep its pace while the slice of the words it ages picks. Macro 2 holds clamped
+  // idle words of slice 3 between leaves of slice 0, so that each age granted for slice 3 is still
+  // being written when the lane reads the next word. Slice 0 picks a backlog of earlier leaves
+  // from other macros while the lane crosses the middle of its leaves, and is held at both ends.
+  // Every leaf is aged and dates the lane's visit. The whole stretch must take no more than one
+  // read slot a word and one more for each granted age, the leaves' own included, two cycles a
+  // slot.
+  task automatic late_walk();
+    int unsigned n;
+    int unsigned marker_time;
+    int          markers[int];
+    int          count[int];
+    int          visit[int];
+    longint      start;
+    int          flow;
+    int          address;
+    int          opening;
+    int          closing;
+    int          words;
+    int          granted;
+    int          limit;
+    bit          check_order;
+    bit [47:0]   d;
+
+    check_order = model.check_order;
+    model.check_order = 0;
+    late_reset(0, 0, n);
+    start = cycle;
+
+    // idle slice 3 words, slice 0 leaves behind a backlog, all in one walk order
+    marker_time = sub(n, AGE_THRESHOLD - 256);
+    for (int a = LATE_WALK_FROM; a < LATE_WALK_TO; a += 4) begin
+      commands.push_back(set_time(macro_flow(2, a + 3), sub(n, QUARTER)));
+      commands.push_back(cancel(macro_flow(2, a + 3)));
+    end
+    for (int a = LATE_WALK_HELD; a < LATE_WALK_END; a += 4) begin
+      commands.push_back(set_time(macro_flow(2, a), marker_time));
+      markers[a] = macro_flow(2, a);
+    end
+    for (int a = LATE_WALK_BACKLOG; a < LATE_WALK_BACKLOG + 256; a += 4)
+      for (int m = 0; m < 2; m++)
+        commands.push_back(set_time(macro_flow(m, a), sub(n, QUARTER)));
+    wait_commands();
+    if (cycle - start >= LATE_WALK_START)
+      fail($sformatf("late walk: the bookings took longer than %0d cycles", LATE_WALK_START));
+    while (cycle - start < LATE_WALK_START)
+      @(posedge clk);
+    start = cycle;
+    dep_log.delete();
+    delivery_cycles.delete();
+    logging = 1;
+    record = 1;
+    run_time(256, 0);
+
+    // held, allowed, held, then every leaf
+    while (cycle - start < LATE_WALK_ALLOW)
+      @(posedge clk);
+    apb_write(CTRL, 1);
+    while (cycle - start < LATE_WALK_HOLD)
+      @(posedge clk);
+    apb_write(CTRL, 0);
+    while (cycle - start < LATE_WALK_RELEASE)
+      @(posedge clk);
+    apb_write(CTRL, 1);
+    while (dep_log.size() < markers.size() + 128 && cycle - start < LATE_WALK_RELEASE + LATE_DRAIN)
+      @(posedge clk);
+    settle();
+    logging = 0;
+    record = 0;
+
+    // markers dated by their ages, every flow once
+    foreach (dep_log[k]) begin
+      d = dep_log[k];
+      flow = d[47:34];
+      count[flow] = count.exists(flow) ? count[flow] + 1 : 1;
+      address = ((flow >> 5) << 2) | (flow & 3);
+      if (((flow >> 2) & 7) != 2 || !markers.exists(address))
+        continue;
+      if (earlier(d[33:7], marker_time))
+        fail($sformatf("late walk: flow %0d booked at %07h departed %012h", flow, marker_time, d));
+      else if (d[33:7] != marker_time)
+        visit[address] = signed_diff(add(d[33:7], AGE_LAG), n) / 256;
+    end
+    foreach (markers[a])
+      if (!count.exists(markers[a]) || count[markers[a]] != 1)
+        fail($sformatf("late walk: flow %0d departed %0d times, expected once", markers[a],
+                       count.exists(markers[a]) ? count[markers[a]] : 0));
+    for (int a = LATE_WALK_BACKLOG; a < LATE_WALK_BACKLOG + 256; a += 4)
+      for (int m = 0; m < 2; m++)
+        if (!count.exists(macro_flow(m, a)) || count[macro_flow(m, a)] != 1)
+          fail($sformatf("late walk: backlog flow %0d departed %0d times, expected once", macro_flow(m, a),
+                         count.exists(macro_flow(m, a)) ? count[macro_flow(m, a)] : 0));
+
+    // every marker dated, then the stretch from the first to the last
+    foreach (markers[a])
+      if (!visit.exists(a))
+        fail($sformatf("late walk: marker %0d departed unaged", a));
+    opening = LATE_WALK_HELD;
+    closing = LATE_WALK_END - 4;
+    if (!visit.exists(opening) || !visit.exists(closing)) begin
+      model.check_order = check_order;
+      return;
+    end
+    words = closing - opening;
+    granted = 0;
+    for (int a = LATE_WALK_FROM; a < LATE_WALK_TO; a += 4)
+      if (a + 3 > opening && a + 3 < closing)
+        granted++;
+    foreach (markers[a])
+      if (a > opening && a < closing)
+        granted++;
+    limit = 2 * (words + granted) + LATE_WALK_MARGIN;
+    $display("INFO late walk: %0d words and %0d granted ages between markers %0d and %0d in %0d cycles, at most %0d",
+             words, granted, opening, closing, visit[closing] - visit[opening], limit);
+    if (visit[closing] - visit[opening] > limit)
+      fail($sformatf("late walk: lane 2 took %0d cycles over %0d words with %0d ages, above %0d", visit[closing] - visit[opening],
+                     words, granted, limit));
+    expect_drained(20000, 0, "late walk");
+    expect_counters("after late walk");
+    model.check_order = check_order;
+  endtask
+
+  // A config and a set_time of a late flow reach its slice queue while the flow is picked. The
+  // config's age raises the leaf, and a set still held at the head of the queue must not turn the
+  // pick's clear into a clear_if, which would miss the raised leaf and let the old booking depart
+  // again. A late flow of the neighbouring slice opens with it. The commands are sent a cycle
+  // later against the CTRL write that allows picks at every pass, so one of them meets the pick.
+  task automatic late_set_pick();
+    int          flow;
+    int          other;
+    int          seen;
+    int          counts[int];
+    bit          check_order;
+    bit [47:0]   d;
+
+    check_order = model.check_order;
+    model.check_order = 1;
+    run_time(1, 0);
+    for (int s = 0; s < 4; s++)
+      for (int step = 0; step < LATE_SET_STEPS; step++) begin
+        flow = flow_in(s, LATE_SET_ADDRESS + step);
+        other = flow_in(s ^ 1, LATE_SET_ADDRESS + step);
+
+        // both flows late, picks held
+        apb_write(CTRL, 0);
+        commands.push_back(set_time(other, sub(current_time(), AGE_THRESHOLD + 5000)));
+        wait_commands();
+        cycles(20);
+        commands.push_back(set_time(flow, sub(current_time(), AGE_THRESHOLD + 5000)));
+        wait_commands();
+        settle();
+
+        // release, and the config and set_time step cycles into it
+        dep_log.delete();
+        logging = 1;
+        fork
+          apb_write(CTRL, 1);
+          begin
+            @(posedge pclk);
+            cycles(step);
+            commands.push_back(configure(flow, 0));
+            commands.push_back(set_time(flow, sub(current_time(), 1000)));
+          end
+        join
+        wait_commands();
+        cycles(READ_WINDOW + PICK_WINDOW + 200);
+        logging = 0;
+
+        // the old or aged time once, the set_time's once
+        seen = 0;
+        foreach (dep_log[k]) begin
+          d = dep_log[k];
+          if (d[47:34] == flow)
+            seen++;
+        end
+        counts[seen] = counts.exists(seen) ? counts[seen] + 1 : 1;
+        if (seen == 0 || seen > 2)
+          fail($sformatf("late set_pick: flow %0d departed %0d times, %0d cycles into the CTRL write", flow, seen, step));
+      end
+    foreach (counts[n])
+      $display("INFO late set_pick: %0d flows departed %0d times", counts[n], n);
+    expect_drained(20000, 0, "late set_pick");
+    expect_counters("after late set_pick");
+    model.check_order = check_order;
+  endtask
+
+  task automatic late_leaves();
+    string       names[5] = '{"one_address_ready", "one_slice_enable", "every_slice_ready", "every_slice_enable",
+                              "configured_enable"};
+    int          spans[5] = '{1, LATE_ONE_SLICE, LATE_SPREAD, LATE_SPREAD, LATE_ONE_SLICE};
+    int          slices[5] = '{LATE_SLICE, LATE_OTHER_SLICE, -1, -1, LATE_CONFIGURED_SLICE};
+    int          burst_delays[2][2] = '{'{0, 0}, '{24576, 8192}};   // cycles from init to a burst, one and two slices
+    int          leaves[$];
+    longint      start;
+    int unsigned start_time;
+    int          address;
+    int          visit;
+    int          gap;
+    int          lag;
+    real         per_departure;
+    bit          by_ready;
+    bit          configured;
+    int          ran;
+
+    // map the walk
+    for (int a = 0; a < 2048; a++)
+      if (a % 32 < 4)
+        for (int m = 0; m < 8; m++)
+          leaves.push_back(macro_flow(m, a));
+    late_hold(0, 0, leaves, LATE_COMMANDS, LATE_START, start, start_time);
+    late_release("map", 0, 0, leaves, start, start_time, LATE_HOLD + LATE_MAP, per_departure, gap);
+
+    // C2's eight leaves on one address, leaves in one slice only, several hundred in every slice
+    // held both ways, and configured leaves on the mapped words of one slice
+    ran = 0;
+    foreach (names[c]) begin
+      by_ready = c % 2 == 0 && c < 4;
+      configured = c == 4;
+      address = late_region(slices[c], spans[c], LATE_HOLD + LATE_LEAD + (by_ready ? 1 : late_rise), visit);
+      if (address < 0) begin
+        fail($sformatf("late %s: no mapped address that the walk reaches after hold cycle %0d", names[c], LATE_HOLD));
+        continue;
+      end
+      leaves.delete();
+      for (int r = address; r < address + spans[c]; r++)
+        if (slices[c] < 0 || (r & 3) == slices[c])
+          for (int m = 0; m < 8; m++)
+            if (!configured || late_visit.exists(macro_flow(m, r & 2047)))
+              leaves.push_back(macro_flow(m, r & 2047));
+      late_hold(by_ready, configured, leaves, LATE_COMMANDS, LATE_START, start, start_time);
+      late_release(names[c], by_ready, configured, leaves, start, start_time,
+                   visit - LATE_LEAD - (by_ready ? 1 : late_rise), per_departure, gap);
+      ran++;
+      if (slices[c] < 0 && per_departure > late_rate)
+        late_rate = per_departure;
+      if (gap > late_gap_held)
+        late_gap_held = gap;
+    end
+
+    late_drop_hold(gap);
+    if (gap > late_gap_held)
+      late_gap_held = gap;
+    late_gap = late_gap_held;
+
+    // Bursts and the release sweep count into the figure only. Their gaps are judged against the
+    // limit at sign-off, so that the run still reports every other check when they exceed it.
+    foreach (burst_delays[k]) begin
+      late_burst($sformatf("burst_one_slice_%0d", burst_delays[k][0]), 1, FLOWS_PER_SLICE, burst_delays[k][0], gap, lag);
+      late_gap = gap > late_gap ? gap : late_gap;
+      late_burst($sformatf("burst_two_slices_%0d", burst_delays[k][1]), 2, FLOWS_PER_SLICE, burst_delays[k][1], gap, lag);
+      late_gap = gap > late_gap ? gap : late_gap;
+    end
+    late_burst("burst_1500", 1, 1500, 0, gap, lag);
+    late_gap = gap > late_gap ? gap : late_gap;
+    late_release_sweep(gap);
+    late_gap = gap > late_gap ? gap : late_gap;
+    late_walk();
+    late_set_pick();
+    late_gap = late_first > late_gap ? late_first : late_gap;
+
+    if (ran < $size(names)) begin
+      fail($sformatf("late leaves: %0d of %0d cases could be arranged, no figures", ran, $size(names)));
+      return;
+    end
+    $display("FIGURE cycles_per_departure_late %0.3f", late_rate);
+    $display("FIGURE longest_departure_gap_late %0d", late_gap);
+    $display("FIGURE longest_first_gap_late %0d", late_first);
+    if (late_limits && late_rate > DEPARTURE_LIMIT)
+      fail($sformatf("cycles_per_departure_late %0.3f above %0.1f", late_rate, DEPARTURE_LIMIT));
+    if (late_limits && late_gap_held > GAP_LIMIT)
+      fail($sformatf("longest_departure_gap_late %0d cycles in the held cases, above %0d", late_gap_held, GAP_LIMIT));
+  endtask
+
   // One schedule on each idle word must depart at now + gap, which a stale last would move
   task automatic idle_schedules(int idle[$], int unsigned code[int], string label);
     int          length[int];
@@ -2813,6 +3798,17 @@
     lag_largest = 0;
     lag_errors = 0;
     hot_next = 0;
+    late_window = 0;
+    lag_skip = 0;
+    late_rise = 0;
+    late_rate = 0.0;
+    late_gap = 0;
+    late_gap_held = 0;
+    late_pclk_rise = 0;
+    late_first = 0;
+    late_lag_watch = 0;
+    late_lag = 0;
+    apb_start = 0;
     pclk_edges = 0;
     abs_now = 0;
     foreach (history[i]) begin
@@ -2826,6 +3822,10 @@
       test = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    // +late_limits=0 turns off the two late-leaf targets and nothing else, so that a release that
+    // misses them, such as 1.1, can still be measured. The default keeps them in sign-off's runs.
+    if (!$value$plusargs("late_limits=%d", late_limits))
+      late_limits = 1;
     void'($urandom(seed));
     time_value = (test == "sweep") ? 27'h612_3456 : $urandom & TIME_MASK;
     // The order run starts in the upper half and at least 2^20 ticks short of the wrap, so that
