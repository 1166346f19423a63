--- a/rtl/pacer.sv
+++ b/rtl/pacer.sv
@@ -137,9 +137,11 @@
   logic [1:0]          push_slice;
   logic [OP_WIDTH-1:0] push_data;
   logic                age_valid;
-  logic [1:0]          age_slice;
+  (* keep *) logic [1:0] age_slice;
   logic [OP_WIDTH-1:0] age_data;
   logic                age_grant;
+  logic                age_drop;
+  logic                age_droppable;
   logic                hold_commands;
 
   pacer_flow_table #(.FLOW_WIDTH(FW)) u_flow_table (
@@ -160,6 +162,8 @@
     .age_slice     (age_slice),
     .age_data      (age_data),
     .age_grant     (age_grant),
+    .age_drop      (age_drop),
+    .age_droppable (age_droppable),
     .hold_commands (hold_commands)
   );
 
@@ -177,6 +181,7 @@
   logic [3:0]            succ_valid;
   logic [4*27-1:0]       succ_time;
   logic [4*IW-1:0]       succ_flow;
+  logic [3:0]            drop_slice;
 
   pacer_issue #(.OP_WIDTH(OP_WIDTH), .DEPTH(QUEUE_DEPTH)) u_issue (
     .clk        (clk),
@@ -192,6 +197,9 @@
     .age_slice  (age_slice),
     .age_data   (age_data),
     .age_grant  (age_grant),
+    .age_drop   (age_drop),
+    .age_droppable (age_droppable),
+    .drop_slice (drop_slice),
     .pick_valid (pick_valid),
     .pick_slice (pick_slice),
     .pick_data  ({OP_CLEAR_IF, pick_index, pick_time}),
@@ -261,7 +269,8 @@
     .pick_slice    (pick_slice),
     .pick_index    (pick_index),
     .pick_time     (pick_time),
-    .pick_lateness (pick_lateness)
+    .pick_lateness (pick_lateness),
+    .drop_slice    (drop_slice)
   );
 
   // DEPARTURE QUEUE
--- a/rtl/pacer_flow_table.sv
+++ b/rtl/pacer_flow_table.sv
@@ -21,6 +21,8 @@
   output logic [1:0]             age_slice,
   output logic [FLOW_WIDTH+26:0] age_data,
   input  logic                   age_grant,
+  input  logic                   age_drop,
+  output logic                   age_droppable,
   output logic                   hold_commands
 );
 
@@ -221,6 +223,8 @@
     .age_slice       (age_slice),
     .age_data        (age_data),
     .age_grant       (age_grant),
+    .age_drop        (age_drop),
+    .age_droppable   (age_droppable),
     .hold_commands   (hold_commands)
   );
 
--- a/rtl/pacer_issue.sv
+++ b/rtl/pacer_issue.sv
@@ -16,6 +16,9 @@
   input  logic [1:0]            age_slice,
   input  logic [OP_WIDTH-1:0]   age_data,
   output logic                  age_grant,
+  output logic                  age_drop,
+  input  logic                  age_droppable,
+  input  logic [3:0]            drop_slice,
   input  logic                  pick_valid,
   input  logic [1:0]            pick_slice,
   input  logic [OP_WIDTH-1:0]   pick_data,
@@ -40,7 +43,8 @@
   logic [SW-1:0] slack_next [4];
   logic [3:0]    pop;
   logic [3:0]    room;
-  logic [3:0]    scrub_push;
+  (* keep *) logic [3:0] scrub_push;
+  logic [3:0]    dropped;
 
   // An age may join a queue behind a pick's clear_if, since the delete register goes first.
   assign age_grant = age_valid
@@ -52,7 +56,14 @@
     for (q = 0; q < 4; q = q + 1) begin : g_slice
       logic push;
 
-      assign scrub_push[q] = age_grant & age_slice == 2'(q);
+      // An age for a slice that picks its due flows would block them. It is granted and dropped,
+      // and its word stays as it was, so that the word is aged at a later visit. The grant is kept
+      // as a net of its own for the metal-only change.
+      (* keep *) logic age_to_slice;
+
+      assign age_to_slice = age_grant & age_slice == 2'(q);
+      assign dropped[q] = age_to_slice & drop_slice[q] & age_droppable;
+      assign scrub_push[q] = age_to_slice & ~dropped[q];
       assign push = push_valid & push_slice == 2'(q) | scrub_push[q];
 
       assign slack_kept[q] = slack[q]
@@ -96,6 +107,7 @@
     end
   endgenerate
 
+  assign age_drop = |dropped;
   assign room_ok = &room & ~hold_commands;
 
 endmodule
--- a/rtl/pacer_scrubber.sv
+++ b/rtl/pacer_scrubber.sv
@@ -27,6 +27,8 @@
   output logic [1:0]              age_slice,
   output logic [FLOW_WIDTH+26:0]  age_data,       // {kind, index, time}
   input  logic                    age_grant,
+  input  logic                    age_drop,       // the granted age goes to no slice and its word is not written
+  output logic                    age_droppable,  // the offered word lay less than QUARTER behind now
   output logic                    hold_commands   // a refused age waits for its slice
 );
 
@@ -42,13 +44,14 @@
   // Lanes with an aged word take turns. The first trying lane at or after the pointer asks,
   // the pointer moves past a granted lane, and every other lane replays its word.
   logic [MACROS-1:0] trying;
-  logic [MACROS-1:0] granted;
-  logic [MB-1:0]     chosen;
+  (* keep *) logic [MACROS-1:0] granted;
+  (* keep *) logic [MB-1:0] chosen;
   logic [MB-1:0]     pointer;
   logic              claim_valid;
   logic [MB-1:0]     claim_lane;
   logic [4:0]        claim_wait;
   logic [MACROS-1:0] refused;      // the lane's last offer was refused
+  logic [MACROS-1:0] droppable;    // the word on offer lay less than QUARTER behind now
 
   always_comb begin
     chosen = '0;
@@ -113,10 +116,12 @@
   always_comb begin
     chosen_address = '0;
     chosen_time = '0;
+    age_droppable = 1'b0;
     for (int m = 0; m < MACROS; m = m + 1) begin
       if (chosen == MB'(m)) begin
         chosen_address = pending_address[11*m +: 11];
         chosen_time = pending_word[39*m +: 27];
+        age_droppable = droppable[m];
       end
     end
   end
@@ -146,6 +151,7 @@
       logic        replay;
       logic [26:0] behind;
       logic [2:0]  match;
+      (* keep *) logic past_quarter;
 
       // in-flight commands on this word
       for (genvar k = 0; k < 3; k = k + 1) begin : g_match
@@ -162,6 +168,12 @@
       // signed (now - last) above AGE_THRESHOLD
       assign behind = now - read_data[39*m +: 27];
       assign aged = ~behind[26] & (behind[25] | behind[24] & behind[23:0] != 24'd0);
+      assign past_quarter = behind[25];
+
+      // Taken with try_age, so it belongs to the word that the lane offers
+      always_ff @(posedge clk) begin
+        droppable[m] <= ~past_quarter;
+      end
       assign loadable = ~pending_valid[m] | pending_write[m];
       assign replay = retry | try_age & ~granted[m];
       assign trying[m] = try_age;
@@ -188,16 +200,23 @@
       // PENDING WRITE
       // The word is written on the write slot seven cycles after its read, the slot that a
       // command would have used, so it never meets a command write.
+      // A dropped age sets no pending word, so its word is not written.
       always_ff @(posedge clk) begin
         if (rst) begin
           pending_valid[m] <= 1'b0;
-          wait_slots <= 2'd0;
-        end else if (granted[m]) begin
+        end else if (granted[m] && !age_drop) begin
           pending_valid[m] <= 1'b1;
-          wait_slots <= 2'd2;
         end else if (pending_write[m]) begin
           pending_valid[m] <= 1'b0;
-        end else if (~read_slot & pending_valid[m]) begin
+        end
+      end
+
+      always_ff @(posedge clk) begin
+        if (rst) begin
+          wait_slots <= 2'd0;
+        end else if (granted[m]) begin
+          wait_slots <= 2'd2;
+        end else if (!pending_write[m] && ~read_slot & pending_valid[m]) begin
           wait_slots <= wait_slots - 2'd1;
         end
       end
--- a/rtl/pacer_successor.sv
+++ b/rtl/pacer_successor.sv
@@ -15,11 +15,17 @@
   output logic [1:0]               pick_slice,
   output logic [INDEX_WIDTH-1:0]   pick_index,
   output logic [26:0]              pick_time,
-  output logic [6:0]               pick_lateness
+  output logic [6:0]               pick_lateness,
+  output logic [3:0]               drop_slice      // scrubber ages for the slice are dropped
 );
 
   localparam int IW = INDEX_WIDTH;
 
+  // Kept as a net of its own for the metal-only change of release 1.3
+  (* keep *) logic pickable;
+
+  assign pickable = enable & room;
+
   // ELIGIBILITY AND ORDER (stage A)
   logic [3:0]    eligible;
   logic [3:0]    earlier [4];    // earlier[i][j]: slice i strictly earlier than slice j
@@ -71,23 +77,44 @@
   // LATENESS AT THE PICK (stage B)
   // Taken from the registered times, off the late slice outputs, and with now of the pick cycle.
   logic [6:0] lateness [4];
+  logic [3:0] near_successor;
 
   generate
     for (i = 0; i < 4; i = i + 1) begin : g_late
-      logic [26:0] late;
+      (* keep *) logic [26:0] late;
+      (* keep *) logic borrow;       // into bit 23
+      logic [23:0]     low;
 
       assign late = now - time_q[i];
       assign lateness[i] = late[25:7] != 19'd0 ? 7'd127 : late[6:0];
+
+      // A due successor lies less than QUARTER behind now (Thresholds), so bits 25 to 22 tell
+      // one no more than AGE_THRESHOLD + 2^22 late. Bit 23 is formed again from the borrow into
+      // it, because the released netlist of one slice has no net for it.
+      assign low = {1'b0, now[22:0]} - {1'b0, time_q[i][22:0]};
+      assign borrow = low[23];
+      assign near_successor[i] = candidate[i] & ~late[25]
+                               & ~(late[24] & (now[23] ^ time_q[i][23] ^ borrow | late[22]));
     end
   endgenerate
 
+  // SLICES THAT DROP AGES
+  // Registered to keep the 27-bit difference off the age ops' push.
+  logic [3:0] near_successor_q;
+
+  always_ff @(posedge clk) begin
+    near_successor_q <= near_successor;
+  end
+
+  assign drop_slice = near_successor_q & {4{pickable}};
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
