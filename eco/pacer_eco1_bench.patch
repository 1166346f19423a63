--- a/design.json
+++ b/design.json
@@ -77,7 +77,9 @@
       "+test=apb_reset",
       "+test=order",
       "+test=flood",
-      "+test=table"
+      "+test=table",
+      "+test=aging",
+      "+test=aging_fast"
     ],
     "timescale": "1ns/1ps"
   },
--- a/model/pacer_model_pkg.sv
+++ b/model/pacer_model_pkg.sv
@@ -240,6 +240,7 @@
     int flows_per_slice;
     int flow_count;
     int grace_cycles = 96;
+    bit check_order;                                        // earliest first inside a slice, for few booked flows
 
     int unsigned interval[int];
     time_range_t last[int];
@@ -399,6 +400,8 @@
             r.lo = wrap(abs_lo);
             r.hi = wrap(abs_hi);
             book(flow, r, abs_lo, abs_hi, abs_now - AGE_LAG, cycle, current.lineage);
+            // a leaf that may already have gone with an equal time stays optional after the age
+            bookings[flow][$].absorbable = current.absorbable;
           end
         end
         CMD_SET_TIME: begin
@@ -488,6 +491,9 @@
         return 0;
       end
 
+      if (check_order && !order_kept(flow, abs_t, abs_pick, cycle))
+        return 0;
+
       b = bookings[flow][pick];
       for (int i = 0; i < bookings[flow].size(); i++) begin
         if (bookings[flow][i].lineage == b.lineage && !bookings[flow][i].consumed)
@@ -500,6 +506,41 @@
       return 1;
     endfunction
 
+    // No other flow of the slice may hold an earlier time that has surely reached the tree and
+    // that no age can have raised. Ties are left out, and only the latest booking of a flow counts.
+    function bit order_kept(int flow, longint abs_t, longint abs_pick, longint cycle);
+      booking_t b;
+      foreach (occupied[other])
+        if (occupied[other] && other != flow && (other & 3) == (flow & 3)) begin
+          b = bookings[other][$];
+          if (!b.consumed && !b.absorbable && b.accepted <= cycle - 2 * grace_cycles && b.abs_hi < abs_t
+              && abs_pick - b.abs_last <= longint'(AGE_THRESHOLD)) begin
+            last_error = $sformatf("flow %0d departed at %07h while flow %0d of its slice waited at %07h, booked %0d cycles before",
+                                   flow, wrap(abs_t), other, b.when.hi, cycle - b.accepted);
+            return 0;
+          end
+        end
+      return 1;
+    endfunction
+
+    // Flows due at abs_due whose latest booking was accepted by accepted_by, in one slice or in
+    // all of them (slice -1), counted up to limit
+    function int due_flows(longint abs_due, longint accepted_by, int slice, int limit);
+      int count;
+      booking_t b;
+      count = 0;
+      foreach (occupied[flow])
+        if (occupied[flow] && (slice < 0 || (flow & 3) == slice)) begin
+          b = bookings[flow][$];
+          if (!b.consumed && !b.absorbable && b.accepted <= accepted_by && b.abs_hi <= abs_due) begin
+            count++;
+            if (count >= limit)
+              return count;
+          end
+        end
+      return count;
+    endfunction
+
     // Flows still booked at a time that is due at abs_due, unwrapped
     function int missing(longint abs_due, ref string report);
       int count;
--- a/tb/pacer_tb.sv
+++ b/tb/pacer_tb.sv
@@ -14,6 +14,12 @@
   localparam int APB_LIMIT = 64;
   localparam int QUEUE_DEPTH = 8;
   localparam int PICKS_IN_FLIGHT = 4;    // one a slice, which is blocked until its clear_if is done
+  localparam int ROUND_CYCLES = 32768;   // every idle word aged, one age a read slot
+  localparam int OP_LATENCY = 9;
+  localparam int GAP_LIMIT = OP_LATENCY + 2;
+  localparam real DEPARTURE_LIMIT = 5.0;
+  localparam int unsigned AGED_DELAY_LIMIT = 1 << 23;   // ticks from crossing AGE_THRESHOLD to the age
+  localparam int SLOW_STEP = 16;         // ticks a cycle through the aging round
 
   localparam bit [11:0] CTRL = 12'h000;
   localparam bit [11:0] STATUS = 12'h004;
@@ -139,6 +145,25 @@
   bit          logging;
   bit [47:0]   dep_log[$];               // departures in order while logging
 
+  // aging window
+  bit          crossing_watch;
+  longint      crossing_abs;             // first now at which the swept words are aged
+  longint      crossing_cycle;
+  int          window_length;
+  longint      window_from;
+  longint      window_to;
+  longint      window_departures;
+  bit          gap_watch;
+  int          gap_run;
+  int          gap_longest;
+  longint      gap_end;
+  bit          departed_history[HISTORY];
+  bit          ready_history[HISTORY];
+  bit          lag_watch;
+  int          lag_largest;
+  int          lag_errors;
+  int          hot_next;                 // next of the hot flows to command
+
   function automatic void fail(string message);
     errors++;
     if (errors <= 40)
@@ -182,6 +207,43 @@
     return (index << 2) | slice;
   endfunction
 
+  // A cycle counts towards a gap when nothing departed in it, dep_ready was high and the model
+  // held a due flow whose booking is old enough to have reached its slice. It is judged once the
+  // model has taken every event of that cycle.
+  function automatic void watch_gap(longint at);
+    if (at < window_from || at >= window_to)
+      return;
+    if (departed_history[at % HISTORY])
+      gap_run = 0;
+    else if (ready_history[at % HISTORY] && model.due_flows(abs_at(at), at - model.grace_cycles, -1, 1) > 0) begin
+      gap_run++;
+      if (gap_run > gap_longest) begin
+        gap_longest = gap_run;
+        gap_end = at;
+      end
+    end
+    else
+      gap_run = 0;
+  endfunction
+
+  // The pick was at least one cycle before delivery, so now a cycle before is an upper bound
+  function automatic void watch_lag(bit [47:0] d);
+    int    lag;
+    string bound;
+    lag = signed_diff(time_at(cycle - 1), d[33:7]);
+    if (lag > lag_largest)
+      lag_largest = lag;
+    if (lag > int'(AGE_THRESHOLD + AGED_DELAY_LIMIT)) begin
+      bound = "2^23";
+      if (lag > int'(AGE_THRESHOLD + WALK_LIMIT))
+        bound = "the walk bound";
+      lag_errors++;
+      if (lag_errors <= 8)
+        fail($sformatf("flow %0d departed at %07h, %0d ticks behind now (%0.3f x 2^24), beyond AGE_THRESHOLD + %s",
+                       d[47:34], d[33:7], lag, real'(lag) / real'(1 << 24), bound));
+    end
+  endfunction
+
   // EVENT PROCESSING
   // The model runs READ_WINDOW cycles behind the ports, so the whole range
   // of now that a command can have read is known when it is applied.
@@ -238,6 +300,16 @@
       model.jump_abs = abs_now;
     history[cycle % HISTORY] = timebase;
     abs_history[cycle % HISTORY] = abs_now;
+    departed_history[cycle % HISTORY] = 0;
+    ready_history[cycle % HISTORY] = dep_ready;
+    if (crossing_watch && crossing_cycle < 0 && abs_now > crossing_abs) begin
+      crossing_cycle = cycle;
+      window_from = cycle;
+      window_to = cycle + window_length;
+      window_departures = 0;
+      gap_run = 0;
+      gap_longest = 0;
+    end
 
     // reset and init
     // The power-up reset has acted on the outputs only from the fourth edge on, because
@@ -305,6 +377,11 @@
         end
         if (record)
           delivery_cycles.push_back(cycle);
+        if (cycle >= window_from && cycle < window_to)
+          window_departures++;
+        if (lag_watch)
+          watch_lag(dep_data);
+        departed_history[cycle % HISTORY] = 1;
         held = 0;
       end
       else begin
@@ -322,6 +399,8 @@
 
     while (events.size() > 0 && events[0].cycle <= cycle - READ_WINDOW - 1)
       process(events.pop_front());
+    if (gap_watch)
+      watch_gap(cycle - READ_WINDOW - 1);
 
     // drive
     cmd_valid <= commands.size() > 0 && !hold_commands;
@@ -883,6 +962,14 @@
     int          spacing;
     int          closest;
     int          widest;
+    int          lead;
+    int unsigned lead_time;
+    int          pushed;
+    int          set_index;
+    int          config_index;
+    int          flow_seen;
+    int          lead_seen;
+    string       label;
 
     // R11: now in the upper half since reset, schedule before any config
     t = time_value;
@@ -989,55 +1076,94 @@
     // config against a pick of the same flow: the age op lands at every offset around the
     // pick, in each slice, with now frozen, slow and fast. With now moving, the set_time
     // goes 5000 ticks behind now - AGE_LAG instead of to the clamp, so that the scrubber
-    // finds the word fresh and the only aged time is the config's.
+    // finds the word fresh and the only aged time is the config's. Two more variants run
+    // with now frozen and slow. In one, cancels of empty leaves keep the slice's queue busy,
+    // so that the pick's clear_if goes in ahead of a queued age. In the other, an earlier
+    // flow of the slice is picked first, so that the age can be in flight or at the head
+    // when the flow becomes the successor.
     picked_first = 0;
     aged_first = 0;
     closest = 1000;
     widest = 0;
     record = 1;
     logging = 1;
-    for (int step = 0; step < 3; step++) begin
-      case (step)
-        0: run_time(0, 0);
-        1: run_time(2, 2);
-        default: run_time(256, 0);
-      endcase
-      for (int s = 0; s < 4; s++)
-        for (int gap = 0; gap <= 38; gap++) begin
-          flow = flow_in(s, 1600 + 40 * step + gap);
-          value = step == 0 ? sub(current_time(), AGE_THRESHOLD) : sub(current_time(), AGE_LAG + 5000);
-          accept_cycles.delete();
-          dep_log.delete();
-          commands.push_back(set_time(flow, step == 0 ? sub(value, 1000) : value));
-          wait_commands();
-          cycles(gap);
-          commands.push_back(configure(flow, gap));
-          wait_commands();
-          cycles(READ_WINDOW + PICK_WINDOW + 24);
-          config_cycle = accept_cycles[$];
-          spacing = config_cycle - accept_cycles[0];
-          closest = spacing < closest ? spacing : closest;
-          widest = spacing > widest ? spacing : widest;
-          aged_lo = sub(time_at(config_cycle - 1), AGE_LAG);
-          aged_hi = sub(time_at(config_cycle + READ_WINDOW), AGE_LAG);
-          if (dep_log.size() != 1) begin
-            fail($sformatf("config %0d cycles after set_time on flow %0d: %0d departures, expected one",
-                           spacing, flow, dep_log.size()));
-            continue;
+    for (int variant = 0; variant < 3; variant++)
+      for (int step = 0; step < 3; step++) begin
+        if (variant > 0 && step == 2)
+          continue;
+        case (step)
+          0: run_time(0, 0);
+          1: run_time(2, 2);
+          default: run_time(256, 0);
+        endcase
+        cycles(4);
+        for (int s = 0; s < 4; s++)
+          for (int gap = 0; gap <= 38; gap++) begin
+            flow = flow_in(s, 1600 + 40 * (3 * variant + step) + gap);
+            lead = flow_in(s, 1300 + 40 * step + gap);
+            value = step == 0 ? sub(current_time(), AGE_THRESHOLD) : sub(current_time(), AGE_LAG + 5000);
+            lead_time = step == 0 ? value : sub(value, 50);
+            accept_cycles.delete();
+            dep_log.delete();
+            pushed = 0;
+            if (variant == 2) begin
+              commands.push_back(set_time(lead, step == 0 ? sub(value, 2000) : lead_time));
+              pushed++;
+            end
+            set_index = pushed;
+            commands.push_back(set_time(flow, step == 0 ? sub(value, 1000) : value));
+            pushed++;
+            wait_commands();
+            for (int c = 0; c < gap; c++) begin
+              if (variant == 1 && commands.size() == 0) begin
+                commands.push_back(cancel(flow_in(s, FLOWS_PER_SLICE - 64 + pushed % 64)));
+                pushed++;
+              end
+              @(posedge clk);
+            end
+            config_index = pushed;
+            commands.push_back(configure(flow, gap));
+            wait_commands();
+            cycles(READ_WINDOW + PICK_WINDOW + 24);
+            config_cycle = accept_cycles[config_index];
+            spacing = config_cycle - accept_cycles[set_index];
+            closest = spacing < closest ? spacing : closest;
+            widest = spacing > widest ? spacing : widest;
+            aged_lo = sub(time_at(config_cycle - 1), AGE_LAG);
+            aged_hi = sub(time_at(config_cycle + READ_WINDOW), AGE_LAG);
+            label = $sformatf("config %0d cycles after set_time on flow %0d%s", spacing, flow,
+                              variant == 1 ? ", slice queue busy" : variant == 2 ? ", behind an earlier flow" : "");
+            flow_seen = 0;
+            lead_seen = 0;
+            foreach (dep_log[k]) begin
+              d = dep_log[k];
+              if (variant == 2 && d[47:34] == lead) begin
+                lead_seen++;
+                if (k != 0 || d[33:7] != lead_time || d[6:0] != 127)
+                  fail($sformatf("%s: earlier flow %0d departed %012h as departure %0d, expected first at %07h",
+                                 label, lead, d, k, lead_time));
+              end
+              else if (d[47:34] == flow) begin
+                flow_seen++;
+                if (d[33:7] == value && d[6:0] == 127)
+                  picked_first++;
+                else if (sub(d[33:7], aged_lo) <= sub(aged_hi, aged_lo) && d[6:0] == 127)
+                  aged_first++;
+                else
+                  fail($sformatf("%s: departure %012h, expected time %07h or %07h..%07h with lateness 127",
+                                 label, d, value, aged_lo, aged_hi));
+              end
+              else
+                fail($sformatf("%s: departure %012h of another flow", label, d));
+            end
+            if (flow_seen != 1 || (variant == 2 && lead_seen != 1))
+              fail($sformatf("%s: %0d departures of the flow and %0d of the earlier one, expected one each",
+                             label, flow_seen, lead_seen));
           end
-          d = dep_log[0];
-          if (d[47:34] == flow && d[33:7] == value && d[6:0] == 127)
-            picked_first++;
-          else if (d[47:34] == flow && sub(d[33:7], aged_lo) <= sub(aged_hi, aged_lo) && d[6:0] == 127)
-            aged_first++;
-          else
-            fail($sformatf("config %0d cycles after set_time on flow %0d: departure %012h, expected time %07h or %07h..%07h with lateness 127",
-                           spacing, flow, d, value, aged_lo, aged_hi));
-        end
-    end
+      end
     cycles(200);
-    if (dep_log.size() > 1)
-      fail($sformatf("config against a pick: %0d departures after the last flow", dep_log.size() - 1));
+    if (dep_log.size() > flow_seen + lead_seen)
+      fail($sformatf("config against a pick: %0d departures after the last flow", dep_log.size() - flow_seen - lead_seen));
     record = 0;
     logging = 0;
     $display("config against a pick, %0d to %0d cycles apart: %0d departed at the set_time value, %0d at the aged time",
@@ -1155,10 +1281,14 @@
 
   // R7: every command to one flow-table macro for more than twice 2^14 cycles
   task automatic test_starve();
-    longint forced[$];
-    int  idle;
-    int  flow;
-    real per_command;
+    longint      forced[$];
+    int          idle;
+    int          flow;
+    real         per_command;
+    int unsigned booked[int];
+    int          count[int];
+    int          other_addresses[3] = '{6, 1029, 2045};
+    longint      longest;
 
     apb_write(CTRL, 0);
     run_time(0, 0);
@@ -1166,22 +1296,7 @@
     commands.push_back(set_time(idle, sub(current_time(), AGE_THRESHOLD)));
     wait_commands();
     run_time(64, 0);
-    record = 1;
-    for (int i = 0; i < 17000; i++) begin
-      flow = ($urandom_range(511) << 5) | (5 << 2) | $urandom_range(3);
-      if (flow == idle)
-        flow = flow ^ 32'h20;
-      commands.push_back(random_command(flow, add(current_time(), i * 128), 0));
-    end
-    wait_commands();
-    record = 0;
-    per_command = real'(accept_cycles[$] - accept_cycles[0]) / real'(accept_cycles.size() - 1);
-    $display("one macro: %0d commands at %0.4f cycles each over %0d cycles", accept_cycles.size(), per_command,
-             accept_cycles[$] - accept_cycles[0]);
-    if (accept_cycles[$] - accept_cycles[0] <= (1 << 14))
-      fail("one-macro traffic shorter than 2^14 cycles");
-    if (per_command > 2.01)
-      fail($sformatf("one-macro traffic at %0.4f cycles per command", per_command));
+    one_macro(idle, 64);
     // forced slots: a command waits one slot after 2^14 cycles without a free one
     forced.delete();
     for (int i = 1; i < accept_cycles.size(); i++)
@@ -1207,9 +1322,83 @@
     if (!flow_departures.exists(idle) || flow_departures[idle] != 2)
       fail("the idle flow's next schedule did not depart once");
     expect_counters("after one-macro traffic");
+    // The same traffic in the round that ages the words swept at power-up. Ages can hold
+    // cmd_ready low for a cycle, and the slot that this frees resets the starvation count,
+    // so the check is that no more than 2^14 cycles pass without a free slot. Leaves booked
+    // in the other macros at the swept last are raised in the round and depart after it.
+    apb_write(CTRL, 0);
+    for (int m = 0; m < 8; m++)
+      foreach (other_addresses[a])
+        if (m != 5) begin
+          flow = macro_flow(m, other_addresses[a]);
+          booked[flow] = model.sweep_last.lo;
+          commands.push_back(set_time(flow, booked[flow]));
+        end
+    wait_commands();
+    settle();
+    run_time(256, 0);
+    while (abs_now < model.sweep_abs + longint'(AGE_THRESHOLD) - 512 * 64)
+      @(posedge clk);
+    run_time(64, 0);
+    logging = 1;
+    dep_log.delete();
+    one_macro(idle, 64);
+    forced.delete();
+    longest = 0;
+    for (int i = 1; i < accept_cycles.size(); i++)
+      if (accept_cycles[i] - accept_cycles[i - 1] > 2)
+        forced.push_back(accept_cycles[i - 1]);
+    forced.push_front(accept_cycles[0]);
+    forced.push_back(accept_cycles[$]);
+    for (int i = 1; i < forced.size(); i++)
+      longest = forced[i] - forced[i - 1] > longest ? forced[i] - forced[i - 1] : longest;
+    $display("one macro in the round: %0d slots given up, at most %0d cycles apart", forced.size() - 2, longest);
+    if (longest > (1 << 14) + 64)
+      fail($sformatf("one macro in the round: %0d cycles without a slot for the walker", longest));
+    apb_write(CTRL, 1);
+    run_time(4, 0);
+    expect_drained(20000, 0, "after one-macro traffic in the round");
+    logging = 0;
+    foreach (dep_log[k])
+      if (booked.exists(dep_log[k][47:34])) begin
+        flow = dep_log[k][47:34];
+        count[flow] = count.exists(flow) ? count[flow] + 1 : 1;
+        if (!earlier(booked[flow], dep_log[k][33:7]) || dep_log[k][6:0] != 127)
+          fail($sformatf("one macro in the round: flow %0d of macro %0d booked at %07h departed %012h, not aged",
+                         flow, (flow >> 2) & 7, booked[flow], dep_log[k]));
+      end
+    foreach (booked[f])
+      if (!count.exists(f) || count[f] != 1)
+        fail($sformatf("one macro in the round: flow %0d departed %0d times, expected once", f,
+                       count.exists(f) ? count[f] : 0));
+    expect_counters("after one-macro traffic in the round");
+
     starve_chains();
   endtask
 
+  // 17,000 commands to macro 5, flow idle left out, at full rate
+  task automatic one_macro(int idle, int ticks);
+    int  flow;
+    real per_command;
+    accept_cycles.delete();
+    record = 1;
+    for (int i = 0; i < 17000; i++) begin
+      flow = ($urandom_range(511) << 5) | (5 << 2) | $urandom_range(3);
+      if (flow == idle)
+        flow = flow ^ 32'h20;
+      commands.push_back(random_command(flow, add(current_time(), 2 * ticks * i), 0));
+    end
+    wait_commands();
+    record = 0;
+    per_command = real'(accept_cycles[$] - accept_cycles[0]) / real'(accept_cycles.size() - 1);
+    $display("one macro: %0d commands at %0.4f cycles each over %0d cycles", accept_cycles.size(), per_command,
+             accept_cycles[$] - accept_cycles[0]);
+    if (accept_cycles[$] - accept_cycles[0] <= (1 << 14))
+      fail("one-macro traffic shorter than 2^14 cycles");
+    if (per_command > 2.01)
+      fail($sformatf("one-macro traffic at %0.4f cycles per command", per_command));
+  endtask
+
   // Schedule chains on one macro at full rate for more than 2^14 cycles, with now frozen. The
   // forced slot keeps one command waiting in the command stage, and every chain ends at an
   // exact time, so a command lost there leaves its flow one gap short.
@@ -1897,6 +2086,319 @@
     expect_counters("after scrubber visits");
   endtask
 
+  // AGING ROUNDS
+  // 32 booked flows in every flow-table macro, eight in each slice, so that every other word
+  // stays idle and is aged in the same round
+  function automatic void hot_set(ref int flows[$]);
+    flows.delete();
+    for (int m = 0; m < 8; m++)
+      for (int k = 0; k < 32; k++)
+        flows.push_back(macro_flow(m, 64 * k + 32 + k % 4));
+    flows.shuffle();
+    hot_next = 0;
+  endfunction
+
+  // A stale set_time is clamped to now - AGE_THRESHOLD, so its word is aged on the next visit
+  function automatic bit [63:0] hot_command(int flow, int unsigned now, bit stale);
+    int pick;
+    if (stale)
+      return set_time(flow, sub(now, AGE_THRESHOLD + 1000));
+    pick = $urandom_range(99);
+    if (pick < 65)
+      return set_time(flow, sub(now, $urandom_range(1, 4000)));
+    if (pick < 90)
+      return schedule(flow, $urandom_range(1500));
+    return configure(flow, $urandom_range(8));
+  endfunction
+
+  // Commands at full rate for a number of cycles, one in stale_share of them stale (0 for none).
+  // The flows are taken in turn, so that each is booked again only after a whole pass and a
+  // backlog of due flows builds up in every slice.
+  task automatic hot_traffic(ref int flows[$], input int count, int stale_share);
+    for (int i = 0; i < count; i++) begin
+      while (commands.size() < 2) begin
+        commands.push_back(hot_command(flows[hot_next], current_time(),
+                                       stale_share > 0 && $urandom_range(stale_share - 1) == 0));
+        hot_next = (hot_next + 1) % flows.size();
+      end
+      @(posedge clk);
+    end
+  endtask
+
+  // The window opens at the first now at which the words swept at power-up are aged. now was
+  // frozen through that sweep, so every idle word crosses AGE_THRESHOLD in the same cycle.
+  task automatic watch_crossing(int length);
+    crossing_abs = model.sweep_abs + longint'(AGE_THRESHOLD);
+    crossing_cycle = -1;
+    window_length = length;
+    crossing_watch = 1;
+    gap_watch = 1;
+  endtask
+
+  // Departure rate and the longest gap while every idle word is aged
+  task automatic test_aging();
+    int     flows[$];
+    int     fewest[4];
+    int     due;
+    longint at;
+    real    per_departure;
+
+    hot_set(flows);
+    model.check_order = 1;
+    lag_watch = 1;
+    apb_write(CTRL, 1);
+    settle();
+
+    // fast up to 4,096 slow cycles short of the crossing, then warm up with traffic
+    run_time(256, 0);
+    while (abs_now < model.sweep_abs + longint'(AGE_THRESHOLD) - 4096 * SLOW_STEP)
+      @(posedge clk);
+    run_time(SLOW_STEP, 0);
+    hot_traffic(flows, 2048, 0);
+    watch_crossing(ROUND_CYCLES);
+    while (crossing_cycle < 0)
+      hot_traffic(flows, 1, 0);
+
+    // due flows must wait in every slice throughout, sampled on the model's delayed view
+    foreach (fewest[s])
+      fewest[s] = 1 << 30;
+    while (cycle < window_to + READ_WINDOW + 2) begin
+      hot_traffic(flows, 1, 0);
+      at = cycle - READ_WINDOW - 2;
+      if (at >= window_from && at < window_to && (at - window_from) % 512 == 0)
+        foreach (fewest[s]) begin
+          due = model.due_flows(abs_at(at), at - model.grace_cycles, s, 1 << 30);
+          fewest[s] = due < fewest[s] ? due : fewest[s];
+        end
+    end
+    gap_watch = 0;
+    crossing_watch = 0;
+
+    per_departure = window_departures > 0 ? real'(ROUND_CYCLES) / real'(window_departures) : 1.0e9;
+    $display("aging: window from cycle %0d, %0d departures, longest gap ends at cycle %0d, fewest due flows %0d %0d %0d %0d",
+             window_from, window_departures, gap_end, fewest[0], fewest[1], fewest[2], fewest[3]);
+    $display("FIGURE cycles_per_departure_aging %0.3f", per_departure);
+    $display("FIGURE longest_departure_gap_aging %0d", gap_longest);
+    if (per_departure > DEPARTURE_LIMIT)
+      fail($sformatf("cycles_per_departure_aging %0.3f above %0.1f", per_departure, DEPARTURE_LIMIT));
+    if (gap_longest > GAP_LIMIT)
+      fail($sformatf("longest_departure_gap_aging %0d cycles, above %0d", gap_longest, GAP_LIMIT));
+    foreach (fewest[s])
+      if (fewest[s] == 0)
+        fail($sformatf("aging window: slice %0d had no due flow waiting at some sample", s));
+
+    wait_commands();
+    run_time(8, 0);
+    expect_drained(200000, 0, "after the aging round");
+    expect_counters("after the aging round");
+  endtask
+
+  // Picks and commands at full rate at 256 ticks a cycle. The walk bound shows at the ports in
+  // the base of a schedule on an idle word and in the time of a held leaf raised by ages.
+  task automatic test_aging_fast();
+    int          flows[$];
+    int          idle[$];
+    int          held[$];
+    int          idle_addresses[4] = '{4, 701, 1402, 2047};
+    int          held_addresses[8] = '{9, 510, 1027, 1536, 2040, 2041, 2042, 2046};
+    int          stale_addresses[4] = '{13, 1030, 2043, 2044};
+    int unsigned code[int];
+    int unsigned booked[int];
+    int          count[int];
+    int          flow;
+    longint      hold_start;
+    int unsigned release_now;
+    int          lag;
+    int          held_lag;
+
+    hot_set(flows);
+    foreach (idle_addresses[a])
+      for (int m = 0; m < 8; m++)
+        idle.push_back(macro_flow(m, idle_addresses[a]));
+    model.check_order = 1;
+    lag_watch = 1;
+    apb_write(CTRL, 1);
+    run_time(256, 0);
+
+    // half of the idle words get an interval, and a last a few cycles after the swept one
+    foreach (idle[i]) begin
+      code[idle[i]] = i % 2 ? 40 + i : 0;
+      if (i % 2)
+        commands.push_back(configure(idle[i], code[idle[i]]));
+    end
+    wait_commands();
+
+    // three rounds after the crossing, picks at full rate
+    watch_crossing(3 * ROUND_CYCLES);
+    hot_traffic(flows, 4 * ROUND_CYCLES, 8);
+    gap_watch = 0;
+    crossing_watch = 0;
+    $display("aging_fast: crossing at cycle %0d, %0d departures in three rounds, longest gap %0d cycles ending at %0d",
+             window_from, window_departures, gap_longest, gap_end);
+    $display("FIGURE longest_departure_gap_aging_fast %0d", gap_longest);
+    wait_commands();
+    settle();
+    idle_schedules(idle, code, "idle words after three rounds");
+
+    // departures held for more than two rounds, leaves behind in every macro
+    apb_write(CTRL, 0);
+    foreach (held_addresses[a])
+      for (int m = 0; m < 8; m++) begin
+        flow = macro_flow(m, held_addresses[a]);
+        held.push_back(flow);
+        booked[flow] = sub(current_time(), AGE_LAG + $urandom_range(1, 4096));
+        commands.push_back(set_time(flow, booked[flow]));
+      end
+    wait_commands();
+    hold_start = cycle;
+    hot_traffic(flows, 2 * ROUND_CYCLES + 4096, 8);
+    wait_commands();
+    logging = 1;
+    dep_log.delete();
+    apb_write(CTRL, 1);
+    release_now = current_time();
+    expect_drained(20000, 0, "released after two rounds");
+    logging = 0;
+
+    // every held leaf once, aged, and within the bounds behind now at the release
+    held_lag = 0;
+    foreach (dep_log[k]) begin
+      flow = dep_log[k][47:34];
+      if (booked.exists(flow)) begin
+        count[flow] = count.exists(flow) ? count[flow] + 1 : 1;
+        lag = signed_diff(release_now, dep_log[k][33:7]);
+        held_lag = lag > held_lag ? lag : held_lag;
+        if (!earlier(booked[flow], dep_log[k][33:7]) || dep_log[k][6:0] != 127)
+          fail($sformatf("held %0d cycles: flow %0d booked at %07h departed %012h, not aged", cycle - hold_start,
+                         flow, booked[flow], dep_log[k]));
+        if (lag > int'(AGE_THRESHOLD + AGED_DELAY_LIMIT))
+          fail($sformatf("held leaf of flow %0d in macro %0d departed at %07h, %0.3f x 2^24 behind now at the release",
+                         flow, (flow >> 2) & 7, dep_log[k][33:7], real'(lag) / real'(1 << 24)));
+      end
+    end
+    foreach (held[i])
+      if (!count.exists(held[i]) || count[held[i]] != 1)
+        fail($sformatf("held leaf of flow %0d departed %0d times, expected once", held[i],
+                       count.exists(held[i]) ? count[held[i]] : 0));
+    $display("FIGURE largest_lag_aging_fast %0d", held_lag);
+    $display("aging_fast: held leaves at most %0.3f x 2^24 ticks behind now at the release, any departure at most %0.3f x 2^24 behind its pick",
+             real'(held_lag) / real'(1 << 24), real'(lag_largest) / real'(1 << 24));
+    expect_counters("after the held round");
+
+    // main reset in the middle of a round, with traffic and picks running
+    hot_traffic(flows, 6000, 8);
+    @(posedge clk);
+    #0.3;
+    rst_n = 0;
+    cycles(20);
+    commands.delete();
+    logging = 1;
+    dep_log.delete();
+    @(posedge clk);
+    #0.3;
+    rst_n = 1;
+    wait_init();
+    cycles(3000);
+    if (dep_log.size() != 0)
+      fail($sformatf("%0d departures after a main reset in mid-round with nothing booked since, first %012h",
+                     dep_log.size(), dep_log[0]));
+    logging = 0;
+    foreach (idle[i])
+      code[idle[i]] = 0;
+    idle_schedules(idle, code, "idle words after a main reset in mid-round");
+
+    // the walk goes on after the reset: stale leaves in every macro are raised before they depart
+    apb_write(CTRL, 0);
+    booked.delete();
+    foreach (stale_addresses[a])
+      for (int m = 0; m < 8; m++) begin
+        flow = macro_flow(m, stale_addresses[a]);
+        booked[flow] = sub(current_time(), AGE_THRESHOLD);
+        commands.push_back(set_time(flow, sub(current_time(), AGE_THRESHOLD + 1000)));
+      end
+    wait_commands();
+    cycles(3 * 4096);
+    logging = 1;
+    dep_log.delete();
+    apb_write(CTRL, 1);
+    expect_drained(4000, 0, "stale leaves after the main reset");
+    logging = 0;
+    count.delete();
+    foreach (dep_log[k]) begin
+      flow = dep_log[k][47:34];
+      if (!booked.exists(flow))
+        continue;
+      count[flow] = count.exists(flow) ? count[flow] + 1 : 1;
+      if (sub(dep_log[k][33:7], booked[flow]) < AGE_LAG || dep_log[k][6:0] != 127)
+        fail($sformatf("after the main reset: flow %0d booked by %07h departed %012h, not aged", flow,
+                       booked[flow], dep_log[k]));
+    end
+    foreach (booked[f])
+      if (!count.exists(f) || count[f] != 1)
+        fail($sformatf("after the main reset: stale flow %0d departed %0d times, expected once", f,
+                       count.exists(f) ? count[f] : 0));
+    expect_counters("after the main reset in mid-round");
+
+    // every command on slice 0 at full rate for more than half a wrap: the slice takes as many
+    // ops as it can serve, and the idle words of every macro must still be aged
+    flows.delete();
+    for (int m = 0; m < 8; m++)
+      for (int k = 0; k < 8; k++)
+        flows.push_back(macro_flow(m, 256 * k + 32));
+    hot_next = 0;
+    for (int i = 0; i < 420000; i++) begin
+      while (commands.size() < 2) begin
+        commands.push_back(schedule(flows[hot_next], 0));
+        hot_next = (hot_next + 1) % flows.size();
+      end
+      @(posedge clk);
+    end
+    wait_commands();
+    settle();
+    idle_schedules(idle, code, "idle words after every command on one slice");
+    expect_counters("after every command on one slice");
+  endtask
+
+  // One schedule on each idle word must depart at now + gap, which a stale last would move
+  task automatic idle_schedules(int idle[$], int unsigned code[int], string label);
+    int          length[int];
+    int          count;
+    int unsigned gap;
+    int unsigned lo;
+    int unsigned hi;
+    bit [47:0]   d;
+
+    expect_drained(20000, 0, {label, ", backlog ahead"});
+    accept_cycles.delete();
+    dep_log.delete();
+    record = 1;
+    logging = 1;
+    foreach (idle[i]) begin
+      length[idle[i]] = 256 + 64 * i;
+      commands.push_back(schedule(idle[i], length[idle[i]]));
+    end
+    wait_commands();
+    record = 0;
+    expect_drained(4000, 0, label);
+    logging = 0;
+    foreach (idle[i]) begin
+      gap = (length[idle[i]] * code[idle[i]]) >> SHIFT;
+      lo = add(time_at(accept_cycles[i] - 1), gap);
+      hi = add(time_at(accept_cycles[i] + READ_WINDOW), gap);
+      count = 0;
+      foreach (dep_log[k])
+        if (dep_log[k][47:34] == idle[i]) begin
+          count++;
+          d = dep_log[k];
+          if (sub(d[33:7], lo) > sub(hi, lo))
+            fail($sformatf("%s: flow %0d departed at %07h, expected now + %0d in %07h..%07h", label, idle[i],
+                           d[33:7], gap, lo, hi));
+        end
+      if (count != 1)
+        fail($sformatf("%s: flow %0d departed %0d times, expected once", label, idle[i], count));
+    end
+  endtask
+
   // traffic for the reset runs
   task automatic start_traffic(int count);
     for (int i = 0; i < count; i++)
@@ -2296,11 +2798,28 @@
     watch_first = 0;
     logging = 0;
     first_departure = '0;
+    crossing_watch = 0;
+    crossing_abs = 0;
+    crossing_cycle = -1;
+    window_length = 0;
+    window_from = -1;
+    window_to = -1;
+    window_departures = 0;
+    gap_watch = 0;
+    gap_run = 0;
+    gap_longest = 0;
+    gap_end = 0;
+    lag_watch = 0;
+    lag_largest = 0;
+    lag_errors = 0;
+    hot_next = 0;
     pclk_edges = 0;
     abs_now = 0;
     foreach (history[i]) begin
       history[i] = 0;
       abs_history[i] = 0;
+      departed_history[i] = 0;
+      ready_history[i] = 0;
     end
     model = new(FLOWS_PER_SLICE);
     if (!$value$plusargs("test=%s", test))
@@ -2333,6 +2852,8 @@
       "order":      test_order();
       "flood":      test_flood();
       "table":      test_table();
+      "aging":      test_aging();
+      "aging_fast": test_aging_fast();
       default:      fail($sformatf("unknown test %s", test));
     endcase
     settle();
