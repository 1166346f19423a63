--- a/rtl/pacer.sv
+++ b/rtl/pacer.sv
@@ -177,6 +177,7 @@
   logic [3:0]            succ_valid;
   logic [4*27-1:0]       succ_time;
   logic [4*IW-1:0]       succ_flow;
+  logic [3:0]            open_slice;
 
   pacer_issue #(.OP_WIDTH(OP_WIDTH), .DEPTH(QUEUE_DEPTH)) u_issue (
     .clk        (clk),
@@ -201,6 +202,7 @@
     .op_done    (op_done),
     .succ_flow  (succ_flow),
     .hold_commands (hold_commands),
+    .open_slice (open_slice),
     .room_ok    (room_ok),
     .busy       (busy)
   );
@@ -261,7 +263,8 @@
     .pick_slice    (pick_slice),
     .pick_index    (pick_index),
     .pick_time     (pick_time),
-    .pick_lateness (pick_lateness)
+    .pick_lateness (pick_lateness),
+    .open_slice    (open_slice)
   );
 
   // DEPARTURE QUEUE
--- a/rtl/pacer_issue.sv
+++ b/rtl/pacer_issue.sv
@@ -25,6 +25,7 @@
   input  logic [3:0]            op_done,
   input  logic [4*(OP_WIDTH-29)-1:0] succ_flow,
   input  logic                  hold_commands,
+  input  logic [3:0]            open_slice,     // the slice may be picked in this cycle
   output logic                  room_ok,
   output logic [3:0]            busy
 );
@@ -90,6 +91,7 @@
         .command_data (push_data),
         .age_data    (age_data),
         .next_index  (succ_flow[q*IW +: IW]),
+        .open        (open_slice[q]),
         .pop         (pop[q]),
         .busy        (busy[q])
       );
--- a/rtl/pacer_slice_queue.sv
+++ b/rtl/pacer_slice_queue.sv
@@ -19,6 +19,7 @@
   input  logic [OP_WIDTH-1:0] command_data,
   input  logic [OP_WIDTH-1:0] age_data,
   input  logic [OP_WIDTH-30:0] next_index,    // slice successor, registered by the top next
+  input  logic                open,           // the slice may be picked in this cycle
   output logic                pop,
   output logic                busy            // no pick may be taken from this slice
 );
@@ -27,7 +28,8 @@
   localparam int CW = $clog2(DEPTH + 1);
   localparam int IW = OP_WIDTH - 29;
   localparam int FLIGHT = 8;              // ops in flight, at most 7 at a latency of 13
-  localparam logic [1:0] OP_AGE = 2'd3;
+  localparam logic [1:0] OP_SET = 2'd0;
+  localparam logic [1:0] OP_CLEAR = 2'd1;
 
   // QUEUE
   logic [OP_WIDTH-1:0] entries [DEPTH];
@@ -87,6 +89,7 @@
   logic                delete_valid;
   logic [OP_WIDTH-1:0] delete_op;
   logic                transfer;
+  logic [OP_WIDTH-1:0] delete_word;
 
   assign transfer = op_valid & op_ready;
   assign pop = transfer & ~delete_valid;
@@ -106,11 +109,13 @@
     .rst     (rst),
     .scan_en (scan_en),
     .load    (delete_load),
-    .d       (delete_data),
+    .d       (delete_word),
     .q       (delete_op)
   );
 
-  assign op_valid = delete_valid | count != '0;
+  // A queued op is held while the slice may be picked. Issued in the pick cycle it would keep the
+  // slice busy in the next one, and the clear and the slice's next pick would come a cycle late.
+  assign op_valid = delete_valid | count != '0 & ~open;
   assign op_data = delete_valid ? delete_op : head;
 
   // OPS IN FLIGHT
@@ -142,9 +147,9 @@
     end
   end
 
-  // AGES IN FLIGHT
+  // SETS IN FLIGHT
   // Every issued op takes the next slot and its op_done frees the oldest one. A slot is live
-  // while its op is an age that has not reached op_done.
+  // while its op is a set that has not reached op_done.
   logic [2:0]        issue_slot;
   logic [2:0]        done_slot;
   logic [FLIGHT-1:0] age_live;
@@ -153,7 +158,7 @@
   logic              age_issue;
   logic [FLIGHT-1:0] age_match;
 
-  assign head_age = ~delete_valid & count != '0 & head[OP_WIDTH-1 -: 2] == OP_AGE;
+  assign head_age = ~delete_valid & count != '0 & head[OP_WIDTH-1 -: 2] == OP_SET;
   assign age_issue = transfer & head_age;
 
   always_ff @(posedge clk) begin
@@ -183,37 +188,21 @@
     end
   end
 
-  // PICK BLOCKING
-  // A pick is blocked while the successor's flow has an age issuing in the pick cycle or in
-  // flight, since that age can raise its leaf under the clear_if. A queued age is harmless,
-  // because the clear_if goes ahead of it. The check is registered to keep it off the pick
-  // path, so it is made one cycle early on the index that the top registers next, against
-  // every age that can be in flight or at the head in the next cycle: those in flight now,
-  // the head, the entry behind it, and an age pushed or offered now.
-  logic [PW-1:0] second_pointer;
-  logic [OP_WIDTH-1:0] second;
-  logic [3:0]    candidate_match;
-  logic          age_blocked;
-
-  assign second_pointer = read_pointer == PW'(DEPTH - 1) ? '0 : read_pointer + PW'(1);
-
-  always_comb begin
-    second = '0;
-    for (int e = 0; e < DEPTH; e++) begin
-      if (second_pointer == PW'(e)) begin
-        second = entries[e];
-      end
-    end
-  end
-
-  assign candidate_match[0] = count != '0 & head[OP_WIDTH-1 -: 2] == OP_AGE & head[27 +: IW] == next_index;
-  assign candidate_match[1] = count > CW'(1) & second[OP_WIDTH-1 -: 2] == OP_AGE & second[27 +: IW] == next_index;
-  assign candidate_match[2] = command_push & command_data[OP_WIDTH-1 -: 2] == OP_AGE & command_data[27 +: IW] == next_index;
-  assign candidate_match[3] = age_offer & age_data[27 +: IW] == next_index;
+  // KIND OF THE PICK'S CLEAR
+  // The pick's clear is unconditional, so that an age that raises the leaf between the pick and
+  // the clear cannot make it miss. Only a set of the picked flow that is ahead of the clear and
+  // not yet in the successor makes it a clear_if, which then leaves the set's new time. The check
+  // is registered, so it is made one cycle early on the index that the top registers next,
+  // against the sets in flight and a set at the head that issues now. The head is held while the
+  // slice may be picked, so no other queued op can go before the clear. A set whose op_done comes
+  // in the check cycle is already in the successor and is left out, and so is a set at the head
+  // that does not issue, which stays behind the clear: either would make the clear a clear_if that
+  // misses a leaf that an age ahead of it has raised.
+  logic age_blocked;                    // a set of the successor's flow may be ahead
 
   always_comb begin
     for (int k = 0; k < FLIGHT; k++) begin
-      age_match[k] = age_live[k] & age_index[k] == next_index;
+      age_match[k] = age_live[k] & ~(op_done & done_slot == 3'(k)) & age_index[k] == next_index;
     end
   end
 
@@ -221,10 +210,12 @@
     if (rst) begin
       age_blocked <= 1'b0;
     end else begin
-      age_blocked <= candidate_match != '0 | age_match != '0;
+      age_blocked <= age_issue & head[27 +: IW] == next_index | age_match != '0;
     end
   end
 
-  assign busy = delete_valid | barrier != 4'd0 | age_blocked;
+  assign delete_word = {age_blocked ? delete_data[OP_WIDTH-1 -: 2] : OP_CLEAR, delete_data[OP_WIDTH-3:0]};
+
+  assign busy = delete_valid | barrier != 4'd0;
 
 endmodule
--- a/rtl/pacer_successor.sv
+++ b/rtl/pacer_successor.sv
@@ -15,7 +15,8 @@
   output logic [1:0]               pick_slice,
   output logic [INDEX_WIDTH-1:0]   pick_index,
   output logic [26:0]              pick_time,
-  output logic [6:0]               pick_lateness
+  output logic [6:0]               pick_lateness,
+  output logic [3:0]               open_slice      // the slice may be picked in this cycle
 );
 
   localparam int IW = INDEX_WIDTH;
@@ -88,6 +89,7 @@
   logic [3:0] win;
 
   assign open = candidate & ~blocked & {4{enable & room}};
+  assign open_slice = open;
 
   always_comb begin
     for (int a = 0; a < 4; a = a + 1) begin
