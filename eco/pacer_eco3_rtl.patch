--- a/rtl/pacer.sv
+++ b/rtl/pacer.sv
@@ -177,6 +177,7 @@
   logic [3:0]            succ_valid;
   logic [4*27-1:0]       succ_time;
   logic [4*IW-1:0]       succ_flow;
+  logic [3:0]            late_successor;
 
   pacer_issue #(.OP_WIDTH(OP_WIDTH), .DEPTH(QUEUE_DEPTH)) u_issue (
     .clk        (clk),
@@ -201,6 +202,7 @@
     .op_done    (op_done),
     .succ_flow  (succ_flow),
     .hold_commands (hold_commands),
+    .late_successor (late_successor),
     .room_ok    (room_ok),
     .busy       (busy)
   );
@@ -261,7 +263,8 @@
     .pick_slice    (pick_slice),
     .pick_index    (pick_index),
     .pick_time     (pick_time),
-    .pick_lateness (pick_lateness)
+    .pick_lateness (pick_lateness),
+    .late_successor (late_successor)
   );
 
   // DEPARTURE QUEUE
--- a/rtl/pacer_issue.sv
+++ b/rtl/pacer_issue.sv
@@ -25,6 +25,7 @@
   input  logic [3:0]            op_done,
   input  logic [4*(OP_WIDTH-29)-1:0] succ_flow,
   input  logic                  hold_commands,
+  input  logic [3:0]            late_successor,
   output logic                  room_ok,
   output logic [3:0]            busy
 );
@@ -40,7 +41,7 @@
   logic [SW-1:0] slack_next [4];
   logic [3:0]    pop;
   logic [3:0]    room;
-  logic [3:0]    scrub_push;
+  (* keep *) logic [3:0] scrub_push;
 
   // An age may join a queue behind a pick's clear_if, since the delete register goes first.
   assign age_grant = age_valid
@@ -52,7 +53,14 @@
     for (q = 0; q < 4; q = q + 1) begin : g_slice
       logic push;
 
-      assign scrub_push[q] = age_grant & age_slice == 2'(q);
+      // A slice whose pickable successor lies AGE_THRESHOLD or more behind now takes no age op:
+      // its due leaves depart in time order, and an age in flight would block their picks. The
+      // scrubber still writes the word, so the walk goes on. The grant is kept as a net of its
+      // own for the metal-only change.
+      (* keep *) logic age_to_slice;
+
+      assign age_to_slice = age_grant & age_slice == 2'(q);
+      assign scrub_push[q] = age_to_slice & ~late_successor[q];
       assign push = push_valid & push_slice == 2'(q) | scrub_push[q];
 
       assign slack_kept[q] = slack[q]
--- a/rtl/pacer_successor.sv
+++ b/rtl/pacer_successor.sv
@@ -15,11 +15,17 @@
   output logic [1:0]               pick_slice,
   output logic [INDEX_WIDTH-1:0]   pick_index,
   output logic [26:0]              pick_time,
-  output logic [6:0]               pick_lateness
+  output logic [6:0]               pick_lateness,
+  output logic [3:0]               late_successor  // a pickable successor at least AGE_THRESHOLD late
 );
 
   localparam int IW = INDEX_WIDTH;
 
+  // Kept as nets of their own for the metal-only change of release 1.3
+  (* keep *) logic pickable;
+
+  assign pickable = enable & room;
+
   // ELIGIBILITY AND ORDER (stage A)
   logic [3:0]    eligible;
   logic [3:0]    earlier [4];    // earlier[i][j]: slice i strictly earlier than slice j
@@ -71,23 +77,37 @@
   // LATENESS AT THE PICK (stage B)
   // Taken from the registered times, off the late slice outputs, and with now of the pick cycle.
   logic [6:0] lateness [4];
+  logic [3:0] beyond;
 
   generate
     for (i = 0; i < 4; i = i + 1) begin : g_late
-      logic [26:0] late;
+      (* keep *) logic [26:0] late;
 
       assign late = now - time_q[i];
       assign lateness[i] = late[25:7] != 19'd0 ? 7'd127 : late[6:0];
+      // A due successor lies less than QUARTER behind now (Thresholds), so bit 24 alone marks
+      // one at least AGE_THRESHOLD late.
+      assign beyond[i] = candidate[i] & late[24];
     end
   endgenerate
 
+  // SUCCESSORS FAR BEHIND
+  // Registered to keep the 27-bit difference off the age ops' push.
+  logic [3:0] beyond_q;
+
+  always_ff @(posedge clk) begin
+    beyond_q <= beyond;
+  end
+
+  assign late_successor = beyond_q & {4{pickable}};
+
   // PICK (stage B)
   // A slice wins over a lower one only when strictly earlier, and over a higher one unless
   // that one is strictly earlier.
   logic [3:0] open;
   logic [3:0] win;
 
-  assign open = candidate & ~blocked & {4{enable & room}};
+  assign open = candidate & ~blocked & {4{pickable}};
 
   always_comb begin
     for (int a = 0; a < 4; a = a + 1) begin
