--- a/tb/pacer_tb.sv
+++ b/tb/pacer_tb.sv
@@ -13,6 +13,10 @@
   localparam int INIT_LIMIT = 2400;
   localparam int APB_LIMIT = 64;
   localparam int RESET_PHASES = 16;      // presetn falls over one pclk cycle of an access phase
+  localparam real SHORT_WIDTH = 0.4;     // ns of a presetn pulse that holds no pclk edge
+  localparam int SHORT_FALLS = 17;       // falls from 0.5 to 4.5 ns after a pclk edge
+  localparam int SHORT_COMMANDS = 16;    // set_time commands before and after each short pulse
+  localparam int COPY_EDGE = 3;          // clk edge after a presetn fall or a CTRL request at which the main copy changes
   localparam real CAUGHT_FROM = 10.0;    // ns from the setup edge of a caught read to the first rst_n fall
   localparam real CAUGHT_STEP = 0.9;
   localparam int CAUGHT_FALLS = 51;
@@ -220,6 +224,7 @@
   bit          late_lag_watch;
   int          late_lag;                 // largest lag behind now at a pick
   longint      apb_start;                // cycle of the first pclk edge of the last APB access
+  longint      apb_request;              // cycle of the pclk edge that sends its request when the handshake is free
 
   function automatic void fail(string message);
     errors++;
@@ -513,6 +518,7 @@
     penable <= 1;
     waits = 0;
     @(posedge pclk);
+    apb_request = cycle;
     while (pready !== 1 && waits < APB_LIMIT) begin
       waits++;
       @(posedge pclk);
@@ -3700,6 +3706,103 @@
     apb_write(CTRL, 1);
   endtask
 
+  // Flows due in every slice, one set_time every third cycle
+  task automatic due_stream(int count);
+    for (int i = 0; i < count; i++) begin
+      commands.push_back(set_time(flow_in(i % 4, $urandom_range(FLOWS_PER_SLICE - 1)),
+                                  sub(current_time(), $urandom_range(4))));
+      cycles(3);
+    end
+  endtask
+
+  // Departures delivered from the fifth clk edge after a presetn fall to the given cycle
+  function automatic int late_departures(longint fall_cycle, longint last, output int first);
+    int count;
+    count = 0;
+    first = 0;
+    for (longint at = fall_cycle + COPY_EDGE + 2; at <= last; at++)
+      if (departed_history[at % HISTORY]) begin
+        if (count == 0)
+          first = at - fall_cycle;
+        count++;
+      end
+    return count;
+  endfunction
+
+  // presetn pulses that hold no pclk edge, with due flows, dep_ready high and CTRL written to 1
+  // last. The CTRL resend after each release is the first request of the handshake, so the NOW
+  // reads ahead of the write make the count odd or even. The main copy of CTRL is 0 from the
+  // third clk edge after the fall until the third after the pclk edge that sends the next write.
+  // With dep_ready high the queue holds at most the entry pushed at the last edge, so a pick is
+  // delivered at the second edge after its cycle starts, and no departure may come from the
+  // fifth clk edge after the fall to the fourth after that pclk edge.
+  task automatic short_apb_reset();
+    real       falls[$];
+    int        reads[$];
+    bit [31:0] data;
+    longint    fall_cycle;
+    longint    delivered;
+    int        late;
+    int        first;
+    int        odd;
+    int        tried[2];
+    int        picked[2];
+
+    falls = '{1.9, 1.9, 1.9};
+    reads = '{1, 3, 0};
+    for (int step = 0; step < SHORT_FALLS; step++) begin
+      falls.push_back(0.5 + 4.0 * step / (SHORT_FALLS - 1));
+      reads.push_back(1);
+      if (step % 2 == 0) begin
+        falls.push_back(0.5 + 4.0 * step / (SHORT_FALLS - 1));
+        reads.push_back(step % 4 == 0 ? 0 : 2);
+      end
+    end
+    tried = '{0, 0};
+    picked = '{0, 0};
+
+    // requests counted from an ordinary APB reset
+    @(posedge pclk);
+    presetn = 0;
+    repeat (2) @(posedge pclk);
+    presetn = 1;
+
+    for (int i = 0; i <= falls.size(); i++) begin
+      if (i < falls.size())
+        repeat (reads[i]) apb_read(NOW, data);
+      apb_write(CTRL, 1);
+
+      // the pulse before
+      if (i > 0) begin
+        late = late_departures(fall_cycle, apb_request + COPY_EDGE + 1, first);
+        odd = reads[i - 1] % 2;
+        tried[odd]++;
+        if (late > 0) begin
+          picked[odd]++;
+          fail($sformatf("presetn pulse %0.2f ns after a pclk edge, %0d requests before it: %0d departures from clk edge %0d after the fall, none allowed from edge %0d to edge %0d, the fourth after the CTRL write's request",
+                         falls[i - 1], reads[i - 1] + 2, late, first, COPY_EDGE + 2, apb_request + COPY_EDGE + 1 - fall_cycle));
+        end
+      end
+
+      delivered = delivered_count;
+      due_stream(SHORT_COMMANDS);
+      if (delivered_count == delivered)
+        fail($sformatf("no departure in %0d cycles after CTRL was written to 1", 3 * SHORT_COMMANDS));
+      if (i == falls.size())
+        break;
+
+      @(posedge pclk);
+      #(falls[i]);
+      presetn = 0;
+      fall_cycle = cycle;
+      #(SHORT_WIDTH);
+      presetn = 1;
+      due_stream(SHORT_COMMANDS);
+    end
+    $display("APB reset between two pclk edges: picks after the cut-off in %0d of %0d pulses after an odd number of requests, %0d of %0d after an even number",
+             picked[1], tried[1], picked[0], tried[0]);
+  endtask
+
   // R8 APB reset alone, main-domain reads and CTRL writes against running departures
   task automatic test_apb_reset();
     bit [31:0] data;
@@ -3750,6 +3853,9 @@
     // resets in the access phase of reads answered at once
     access_phase_reset();
 
+    // resets between two pclk edges while flows are picked
+    short_apb_reset();
+
     // picks stop while CTRL is 0 after a second APB reset, commands go on
     @(posedge pclk);
     presetn = 0;
@@ -3970,6 +4076,7 @@
     late_lag_watch = 0;
     late_lag = 0;
     apb_start = 0;
+    apb_request = 0;
     pclk_edges = 0;
     abs_now = 0;
     foreach (history[i]) begin
