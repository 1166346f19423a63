--- a/rtl/pacer.sv
+++ b/rtl/pacer.sv
@@ -136,11 +136,11 @@
   logic                push_valid;
   logic [1:0]          push_slice;
   logic [OP_WIDTH-1:0] push_data;
-  logic [3:0]          config_near;
   logic                age_valid;
   logic [1:0]          age_slice;
   logic [OP_WIDTH-1:0] age_data;
   logic                age_grant;
+  logic                hold_commands;
 
   pacer_flow_table #(.FLOW_WIDTH(FW)) u_flow_table (
     .clk           (clk),
@@ -156,11 +156,11 @@
     .push_valid    (push_valid),
     .push_slice    (push_slice),
     .push_data     (push_data),
-    .config_near   (config_near),
     .age_valid     (age_valid),
     .age_slice     (age_slice),
     .age_data      (age_data),
-    .age_grant     (age_grant)
+    .age_grant     (age_grant),
+    .hold_commands (hold_commands)
   );
 
   // SLICE ISSUE
@@ -174,7 +174,9 @@
   logic [4*OP_WIDTH-1:0] op_data;
   logic [3:0]            op_done;
   logic [3:0]            busy;
-  logic [3:0]            scrub_push;
+  logic [3:0]            succ_valid;
+  logic [4*27-1:0]       succ_time;
+  logic [4*IW-1:0]       succ_flow;
 
   pacer_issue #(.OP_WIDTH(OP_WIDTH), .DEPTH(QUEUE_DEPTH)) u_issue (
     .clk        (clk),
@@ -197,16 +199,13 @@
     .op_ready   (op_ready),
     .op_data    (op_data),
     .op_done    (op_done),
+    .succ_flow  (succ_flow),
+    .hold_commands (hold_commands),
     .room_ok    (room_ok),
-    .busy       (busy),
-    .scrub_push (scrub_push)
+    .busy       (busy)
   );
 
   // SLICES
-  logic [3:0]      succ_valid;
-  logic [4*27-1:0] succ_time;
-  logic [4*IW-1:0] succ_flow;
-
   genvar q;
   generate
     for (q = 0; q < 4; q = q + 1) begin : g_slice
@@ -257,7 +256,7 @@
     .succ_flow     (succ_flow),
     .enable        (dep_enable & init_done),
     .room          (departure_room),
-    .blocked       (busy | config_near | scrub_push),
+    .blocked       (busy),
     .pick_valid    (pick_valid),
     .pick_slice    (pick_slice),
     .pick_index    (pick_index),
--- a/rtl/pacer_flow_table.sv
+++ b/rtl/pacer_flow_table.sv
@@ -17,11 +17,11 @@
   output logic                   push_valid,
   output logic [1:0]             push_slice,
   output logic [FLOW_WIDTH+26:0] push_data,       // {kind, index, time}
-  output logic [3:0]             config_near,
   output logic                   age_valid,
   output logic [1:0]             age_slice,
   output logic [FLOW_WIDTH+26:0] age_data,
-  input  logic                   age_grant
+  input  logic                   age_grant,
+  output logic                   hold_commands
 );
 
   localparam logic [1:0] CANCEL = 2'd1;
@@ -220,7 +220,8 @@
     .age_valid       (age_valid),
     .age_slice       (age_slice),
     .age_data        (age_data),
-    .age_grant       (age_grant)
+    .age_grant       (age_grant),
+    .hold_commands   (hold_commands)
   );
 
   // FORWARDING
@@ -399,21 +400,4 @@
   assign push_slice = s7_flow[1:0];
   assign push_data = {s7_kind, s7_flow[FW-1:2], s7_word[26:0]};
 
-  // CONFIG AGE OPS ABOUT TO QUEUE
-  always_comb begin
-    config_near = '0;
-    if (valid[4] && s4_op == CONFIG) begin
-      config_near[s4_flow[1:0]] = 1'b1;
-    end
-    if (valid[5] && s5_op == CONFIG) begin
-      config_near[s5_flow[1:0]] = 1'b1;
-    end
-    if (valid[6] && s6_op == CONFIG) begin
-      config_near[s6_flow[1:0]] = 1'b1;
-    end
-    if (valid[7] && s7_op == CONFIG) begin
-      config_near[s7_flow[1:0]] = 1'b1;
-    end
-  end
-
 endmodule
--- a/rtl/pacer_issue.sv
+++ b/rtl/pacer_issue.sv
@@ -23,12 +23,14 @@
   input  logic [3:0]            op_ready,
   output logic [4*OP_WIDTH-1:0] op_data,
   input  logic [3:0]            op_done,
+  input  logic [4*(OP_WIDTH-29)-1:0] succ_flow,
+  input  logic                  hold_commands,
   output logic                  room_ok,
-  output logic [3:0]            busy,
-  output logic [3:0]            scrub_push
+  output logic [3:0]            busy
 );
 
   localparam int SW = $clog2(DEPTH + 1);
+  localparam int IW = OP_WIDTH - 29;
 
   // SLACK
   // Free entries minus commands in flight. Every command in flight counts against every
@@ -37,12 +39,12 @@
   logic [SW-1:0] slack_kept [4];
   logic [SW-1:0] slack_next [4];
   logic [3:0]    pop;
-  logic [3:0]    deleting;
   logic [3:0]    room;
+  logic [3:0]    scrub_push;
 
+  // An age may join a queue behind a pick's clear_if, since the delete register goes first.
   assign age_grant = age_valid
                    & slack[age_slice] > SW'(cmd_ready)
-                   & ~deleting[age_slice]
                    & ~(push_valid & push_slice == age_slice);
 
   genvar q;
@@ -83,13 +85,17 @@
         .op_ready    (op_ready[q]),
         .op_data     (op_data[q*OP_WIDTH +: OP_WIDTH]),
         .op_done     (op_done[q]),
+        .command_push (push_valid & push_slice == 2'(q)),
+        .age_offer   (age_valid & age_slice == 2'(q)),
+        .command_data (push_data),
+        .age_data    (age_data),
+        .next_index  (succ_flow[q*IW +: IW]),
         .pop         (pop[q]),
-        .deleting    (deleting[q]),
         .busy        (busy[q])
       );
     end
   endgenerate
 
-  assign room_ok = &room;
+  assign room_ok = &room & ~hold_commands;
 
 endmodule
--- a/rtl/pacer_scrubber.sv
+++ b/rtl/pacer_scrubber.sv
@@ -26,7 +26,8 @@
   output logic                    age_valid,
   output logic [1:0]              age_slice,
   output logic [FLOW_WIDTH+26:0]  age_data,       // {kind, index, time}
-  input  logic                    age_grant
+  input  logic                    age_grant,
+  output logic                    hold_commands   // a refused age waits for its slice
 );
 
   localparam logic [1:0] AGE = 2'd3;
@@ -38,10 +39,16 @@
   assign lagged_now = now - AGE_LAG;
 
   // AGE REQUEST SELECT
-  // The lowest lane with an aged word asks, and every other one replays its word.
+  // Lanes with an aged word take turns. The first trying lane at or after the pointer asks,
+  // the pointer moves past a granted lane, and every other lane replays its word.
   logic [MACROS-1:0] trying;
   logic [MACROS-1:0] granted;
   logic [MB-1:0]     chosen;
+  logic [MB-1:0]     pointer;
+  logic              claim_valid;
+  logic [MB-1:0]     claim_lane;
+  logic [4:0]        claim_wait;
+  logic [MACROS-1:0] refused;      // the lane's last offer was refused
 
   always_comb begin
     chosen = '0;
@@ -50,8 +57,55 @@
         chosen = MB'(m);
       end
     end
+    for (int m = MACROS - 1; m >= 0; m = m - 1) begin
+      if (trying[m] && MB'(m) >= pointer) begin
+        chosen = MB'(m);
+      end
+    end
+    if (claim_valid && trying[claim_lane]) begin
+      chosen = claim_lane;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      pointer <= '0;
+    end else if (age_grant && age_valid) begin
+      pointer <= chosen + MB'(1);
+    end
   end
 
+  // REFUSED AGE
+  // A slice queue that commands keep full would refuse every age for it, and its words would
+  // fall behind without bound. A lane refused twice in a row therefore holds commands off and
+  // keeps the port until it is granted. A single refusal is common under normal traffic and
+  // makes no claim, so that commands keep their rate. The lane retries within a few read slots,
+  // and the claim ends after 31 cycles in case the lane has moved on from the word.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      refused <= '0;
+    end else if (age_valid) begin
+      refused[chosen] <= ~age_grant;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      claim_valid <= 1'b0;
+      claim_lane <= '0;
+      claim_wait <= 5'd0;
+    end else if (!claim_valid) begin
+      claim_valid <= age_valid & ~age_grant & refused[chosen];
+      claim_lane <= chosen;
+      claim_wait <= 5'd0;
+    end else begin
+      claim_valid <= ~(age_grant & age_valid & chosen == claim_lane) & claim_wait != 5'd31;
+      claim_wait <= claim_wait + 5'd1;
+    end
+  end
+
+  assign hold_commands = claim_valid;
+
   // Constant indices avoid a shift cell that a netlist simulator computes wrongly.
   logic [10:0] chosen_address;
   logic [26:0] chosen_time;
--- a/rtl/pacer_slice_queue.sv
+++ b/rtl/pacer_slice_queue.sv
@@ -14,13 +14,19 @@
   input  logic                op_ready,
   output logic [OP_WIDTH-1:0] op_data,
   input  logic                op_done,
+  input  logic                command_push,   // a command op for this slice
+  input  logic                age_offer,      // a scrubber age offered to this slice
+  input  logic [OP_WIDTH-1:0] command_data,
+  input  logic [OP_WIDTH-1:0] age_data,
+  input  logic [OP_WIDTH-30:0] next_index,    // slice successor, registered by the top next
   output logic                pop,
-  output logic                deleting,
   output logic                busy            // no pick may be taken from this slice
 );
 
   localparam int PW = $clog2(DEPTH);
   localparam int CW = $clog2(DEPTH + 1);
+  localparam int IW = OP_WIDTH - 29;
+  localparam int FLIGHT = 8;              // ops in flight, at most 7 at a latency of 13
   localparam logic [1:0] OP_AGE = 2'd3;
 
   // QUEUE
@@ -110,18 +116,16 @@
   // OPS IN FLIGHT
   // op_done returns in issue order, so the wait for one op is the number of ops in flight
   // when it was issued.
-  logic [3:0]    in_flight;
-  logic [3:0]    barrier;
-  logic [CW-1:0] ages_queued;
-  logic          barrier_issue;
+  logic [3:0] in_flight;
+  logic [3:0] barrier;
+  logic       barrier_issue;
 
-  assign barrier_issue = transfer & (delete_valid | head[OP_WIDTH-1 -: 2] == OP_AGE);
+  assign barrier_issue = transfer & delete_valid;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       in_flight <= 4'd0;
       barrier <= 4'd0;
-      ages_queued <= '0;
     end else begin
       in_flight <= in_flight + 4'(transfer) - 4'(op_done);
       if (barrier_issue) begin
@@ -129,12 +133,98 @@
       end else if (op_done && barrier != 4'd0) begin
         barrier <= barrier - 4'd1;
       end
-      ages_queued <= ages_queued + CW'(push & push_data[OP_WIDTH-1 -: 2] == OP_AGE)
-                                 - CW'(pop & head[OP_WIDTH-1 -: 2] == OP_AGE);
     end
   end
 
-  assign deleting = delete_valid;
-  assign busy = delete_valid | barrier != 4'd0 | ages_queued != '0;
+  always_ff @(posedge clk) begin
+    if (!rst) begin
+      assert (in_flight < 4'(FLIGHT));
+    end
+  end
+
+  // AGES IN FLIGHT
+  // Every issued op takes the next slot and its op_done frees the oldest one. A slot is live
+  // while its op is an age that has not reached op_done.
+  logic [2:0]        issue_slot;
+  logic [2:0]        done_slot;
+  logic [FLIGHT-1:0] age_live;
+  logic [IW-1:0]     age_index [FLIGHT];
+  logic              head_age;
+  logic              age_issue;
+  logic [FLIGHT-1:0] age_match;
+
+  assign head_age = ~delete_valid & count != '0 & head[OP_WIDTH-1 -: 2] == OP_AGE;
+  assign age_issue = transfer & head_age;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      issue_slot <= 3'd0;
+      done_slot <= 3'd0;
+      age_live <= '0;
+    end else begin
+      issue_slot <= issue_slot + 3'(transfer);
+      done_slot <= done_slot + 3'(op_done);
+      for (int k = 0; k < FLIGHT; k++) begin
+        if (transfer && issue_slot == 3'(k)) begin
+          age_live[k] <= head_age;
+        end else if (op_done && done_slot == 3'(k)) begin
+          age_live[k] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  // The indices have no clock gate, so that the change adds no branch to the clock tree.
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < FLIGHT; k++) begin
+      if (age_issue && issue_slot == 3'(k)) begin
+        age_index[k] <= head[27 +: IW];
+      end
+    end
+  end
+
+  // PICK BLOCKING
+  // A pick is blocked while the successor's flow has an age issuing in the pick cycle or in
+  // flight, since that age can raise its leaf under the clear_if. A queued age is harmless,
+  // because the clear_if goes ahead of it. The check is registered to keep it off the pick
+  // path, so it is made one cycle early on the index that the top registers next, against
+  // every age that can be in flight or at the head in the next cycle: those in flight now,
+  // the head, the entry behind it, and an age pushed or offered now.
+  logic [PW-1:0] second_pointer;
+  logic [OP_WIDTH-1:0] second;
+  logic [3:0]    candidate_match;
+  logic          age_blocked;
+
+  assign second_pointer = read_pointer == PW'(DEPTH - 1) ? '0 : read_pointer + PW'(1);
+
+  always_comb begin
+    second = '0;
+    for (int e = 0; e < DEPTH; e++) begin
+      if (second_pointer == PW'(e)) begin
+        second = entries[e];
+      end
+    end
+  end
+
+  assign candidate_match[0] = count != '0 & head[OP_WIDTH-1 -: 2] == OP_AGE & head[27 +: IW] == next_index;
+  assign candidate_match[1] = count > CW'(1) & second[OP_WIDTH-1 -: 2] == OP_AGE & second[27 +: IW] == next_index;
+  assign candidate_match[2] = command_push & command_data[OP_WIDTH-1 -: 2] == OP_AGE & command_data[27 +: IW] == next_index;
+  assign candidate_match[3] = age_offer & age_data[27 +: IW] == next_index;
+
+  always_comb begin
+    for (int k = 0; k < FLIGHT; k++) begin
+      age_match[k] = age_live[k] & age_index[k] == next_index;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      age_blocked <= 1'b0;
+    end else begin
+      age_blocked <= candidate_match != '0 | age_match != '0;
+    end
+  end
+
+  assign busy = delete_valid | barrier != 4'd0 | age_blocked;
 
 endmodule
