--- a/rtl/pacer.sv
+++ b/rtl/pacer.sv
@@ -141,6 +141,7 @@
   logic [OP_WIDTH-1:0] age_data;
   logic                age_grant;
   logic                hold_commands;
+  logic [3:0]          drop_slice;
 
   pacer_flow_table #(.FLOW_WIDTH(FW)) u_flow_table (
     .clk           (clk),
@@ -160,6 +161,7 @@
     .age_slice     (age_slice),
     .age_data      (age_data),
     .age_grant     (age_grant),
+    .drop_slice    (drop_slice),
     .hold_commands (hold_commands)
   );
 
@@ -261,7 +263,8 @@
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
@@ -21,6 +21,7 @@
   output logic [1:0]             age_slice,
   output logic [FLOW_WIDTH+26:0] age_data,
   input  logic                   age_grant,
+  input  logic [3:0]             drop_slice,
   output logic                   hold_commands
 );
 
@@ -221,6 +222,7 @@
     .age_slice       (age_slice),
     .age_data        (age_data),
     .age_grant       (age_grant),
+    .drop_slice      (drop_slice),
     .hold_commands   (hold_commands)
   );
 
--- a/rtl/pacer_scrubber.sv
+++ b/rtl/pacer_scrubber.sv
@@ -27,6 +27,7 @@
   output logic [1:0]              age_slice,
   output logic [FLOW_WIDTH+26:0]  age_data,       // {kind, index, time}
   input  logic                    age_grant,
+  input  logic [3:0]              drop_slice,     // ages for the slice are dropped
   output logic                    hold_commands   // a refused age waits for its slice
 );
 
@@ -146,6 +147,13 @@
       logic        replay;
       logic [26:0] behind;
       logic [2:0]  match;
+      (* keep *) logic past_quarter;
+      logic [10:0] fetched_address;
+      logic        dropped;
+      (* keep *) logic released_offer; // try_age and retry as released
+      (* keep *) logic released_retry;
+      (* keep *) logic offer;
+      (* keep *) logic again;
 
       // in-flight commands on this word
       for (genvar k = 0; k < 3; k = k + 1) begin : g_match
@@ -162,6 +170,17 @@
       // signed (now - last) above AGE_THRESHOLD
       assign behind = now - read_data[39*m +: 27];
       assign aged = ~behind[26] & (behind[25] | behind[24] & behind[23:0] != 24'd0);
+
+      // An aged word of a slice that picks its due flows is neither offered nor written, and the
+      // lane moves on, since an age would block one of those picks. Only a word less than QUARTER
+      // behind is dropped, so it is aged at a later visit.
+      assign past_quarter = behind[25];
+      assign fetched_address = walker - 11'd1;
+      assign dropped = ~past_quarter & drop_slice[fetched_address[1:0]];
+      assign released_offer = ~rst & fetched & aged & loadable;
+      assign released_retry = ~rst & fetched & aged & ~loadable;
+      assign offer = released_offer & ~dropped;
+      assign again = released_retry & ~dropped;
       assign loadable = ~pending_valid[m] | pending_write[m];
       assign replay = retry | try_age & ~granted[m];
       assign trying[m] = try_age;
@@ -171,8 +190,6 @@
         if (rst) begin
           walker <= 11'd0;
           fetched <= 1'b0;
-          try_age <= 1'b0;
-          retry <= 1'b0;
         end else begin
           if (replay) begin
             walker <= walker - 11'd1;
@@ -180,11 +197,15 @@
             walker <= walker + 11'd1;
           end
           fetched <= scrub_read[m] & ~replay;
-          try_age <= fetched & aged & loadable;
-          retry <= fetched & aged & ~loadable;
         end
       end
 
+      // Reset is in the offer terms, as the released netlist has it.
+      always_ff @(posedge clk) begin
+        try_age <= offer;
+        retry <= again;
+      end
+
       // PENDING WRITE
       // The word is written on the write slot seven cycles after its read, the slot that a
       // command would have used, so it never meets a command write.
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
@@ -71,23 +77,52 @@
   // LATENESS AT THE PICK (stage B)
   // Taken from the registered times, off the late slice outputs, and with now of the pick cycle.
   logic [6:0] lateness [4];
+  logic [3:0] near_successor;
 
   generate
     for (i = 0; i < 4; i = i + 1) begin : g_late
-      logic [26:0] late;
+      (* keep *) logic [26:0] late;
+      logic            bit23;
 
       assign late = now - time_q[i];
       assign lateness[i] = late[25:7] != 19'd0 ? 7'd127 : late[6:0];
+
+      // A due successor lies less than QUARTER behind now (Thresholds), so bits 25 to 22 tell
+      // one no more than AGE_THRESHOLD + 2^22 late. The released netlist has no net for bit 23
+      // of slice 2, and slice 1's is a weak adder output on the lateness path into the departure
+      // queue, so these two slices form the bit again from the borrow into it.
+      if (i == 1 || i == 2) begin : g_borrow
+        (* keep *) logic borrow;
+        logic [23:0]     low;
+
+        assign low = {1'b0, now[22:0]} - {1'b0, time_q[i][22:0]};
+        assign borrow = low[23];
+        assign bit23 = now[23] ^ time_q[i][23] ^ borrow;
+      end else begin : g_difference
+        assign bit23 = late[23];
+      end
+
+      assign near_successor[i] = candidate[i] & ~late[25] & ~(late[24] & (bit23 | late[22]));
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
