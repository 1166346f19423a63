--- a/tb/pacer_tb.sv
+++ b/tb/pacer_tb.sv
@@ -12,6 +12,10 @@
   localparam int SWEEP_CYCLES = 2048;
   localparam int INIT_LIMIT = 2400;
   localparam int APB_LIMIT = 64;
+  localparam int RESET_PHASES = 16;      // presetn falls over one pclk cycle of an access phase
+  localparam real CAUGHT_FROM = 10.0;    // ns from the setup edge of a caught read to the first rst_n fall
+  localparam real CAUGHT_STEP = 0.9;
+  localparam int CAUGHT_FALLS = 51;
   localparam int QUEUE_DEPTH = 8;
   localparam int PICKS_IN_FLIGHT = 4;    // one a slice, which is blocked until its clear_if is done
   localparam int ROUND_CYCLES = 32768;   // every idle word aged, one age a read slot
@@ -3390,6 +3394,104 @@
       commands.push_back(random_command($urandom_range(FLOWS - 1), add(current_time(), 2 * i)));
   endtask
 
+  // A main-domain read caught by a main reset that falls the given ns after the setup edge and
+  // is held for 12 clk cycles. The read must complete, and pslverr comes with prdata 0.
+  task automatic read_in_main_reset(bit [11:0] address, real fall, output bit [31:0] data, output bit error,
+                                    output longint setup_cycle, output longint fall_cycle);
+    int waits;
+    fork
+      apb(0, address, 0, data, error, waits);
+      begin
+        @(posedge pclk);
+        setup_cycle = cycle;
+        #(fall);
+        rst_n = 0;
+        fall_cycle = cycle;
+        cycles(12);
+        #0.3;
+        rst_n = 1;
+      end
+    join
+    if (error && data !== 0)
+      fail($sformatf("read of %03h, rst_n fell %0.1f ns after its setup edge: pslverr with prdata %08h",
+                     address, fall, data));
+    repeat (16) @(posedge pclk);
+  endtask
+
+  // Reads of NOW with rst_n falling at every phase of the handshake, from the setup phase to the
+  // completing edge, so before and after the main end has answered. The 0.9 ns steps walk
+  // across the clk cycle. On every second pass a read ahead flips the request toggle, so that
+  // the reset meets both of its values. A read without pslverr must return a now of the cycles
+  // between its setup edge and the fall.
+  task automatic main_reset_reads();
+    bit [31:0]   data;
+    bit          error;
+    longint      setup_cycle;
+    longint      fall_cycle;
+    real         fall;
+    int unsigned lo;
+    int unsigned hi;
+    int          valued;
+    int          refused;
+    int          wrong;
+    bit [31:0]   expected;
+    string       ahead;
+
+    run_time(3, 0);
+    valued = 0;
+    refused = 0;
+    wrong = 0;
+    for (int pass = 0; pass < 2 * CAUGHT_FALLS; pass++) begin
+      fall = CAUGHT_FROM + CAUGHT_STEP * (pass / 2);
+      ahead = "no read ahead";
+      if (pass % 2) begin
+        ahead = "a read ahead";
+        apb_read(CMD_COUNT, data);
+      end
+      read_in_main_reset(NOW, fall, data, error, setup_cycle, fall_cycle);
+      lo = time_at(setup_cycle - 2);
+      hi = time_at(fall_cycle + 1);
+      if (error)
+        refused++;
+      else if (data[31:27] == 0 && sub(data[26:0], lo) <= sub(hi, lo))
+        valued++;
+      else begin
+        wrong++;
+        fail($sformatf("NOW read, rst_n fell %0.1f ns after its setup edge (%0s): prdata %08h without pslverr, now was %07h..%07h",
+                       fall, ahead, data, lo, hi));
+      end
+    end
+    $display("main reset in a NOW read: %0d of %0d with a sampled now, %0d with pslverr, %0d wrong",
+             valued, 2 * CAUGHT_FALLS, refused, wrong);
+
+    // CMD_COUNT the same way, with a count of rejected commands behind it and falls from 24
+    // to 42.5 ns, around the main end's answer
+    valued = 0;
+    refused = 0;
+    wrong = 0;
+    wait_init();
+    for (int pass = 0; pass < 6; pass++) begin
+      for (int i = 0; i <= pass; i++)
+        commands.push_back(rejected_command($urandom_range(FLOWS - 1)));
+      wait_commands();
+      settle();
+      expected = model.accepted_commands;
+      fall = 24.0 + 3.7 * pass;
+      read_in_main_reset(CMD_COUNT, fall, data, error, setup_cycle, fall_cycle);
+      if (error)
+        refused++;
+      else if (data === expected)
+        valued++;
+      else begin
+        wrong++;
+        fail($sformatf("CMD_COUNT read, rst_n fell %0.1f ns after its setup edge: prdata %08h without pslverr, expected %08h",
+                       fall, data, expected));
+      end
+      wait_init();
+    end
+    $display("main reset in a CMD_COUNT read: %0d of 6 with the count, %0d with pslverr, %0d wrong", valued, refused, wrong);
+  endtask
+
   // R8 main reset alone, second review case 3
   task automatic test_main_reset();
     bit [31:0] data;
@@ -3535,6 +3637,9 @@
     logging = 0;
     expect_drained(20000, 0, "after the third main reset");
     expect_counters("after the third main reset");
+
+    // reads caught by the reset
+    main_reset_reads();
   endtask
 
   task automatic book_due(int count);
@@ -3542,6 +3647,59 @@
       commands.push_back(set_time($urandom_range(FLOWS - 1), sub(current_time(), 1000 + $urandom_range(1 << 16))));
   endtask
 
+  // An APB reset in the access phase of a read answered at once, the fall swept over the pclk
+  // cycle. The master holds the access through two edges of the reset and then drops it, and
+  // nothing is acknowledged at any edge in reset or after the release.
+  task automatic access_phase_reset();
+    bit [11:0] addresses[3] = '{CTRL, STATUS, 12'h018};
+    real       fall;
+    int        acknowledged;
+    bit        seen;
+
+    acknowledged = 0;
+    foreach (addresses[i])
+      for (int phase = 0; phase < RESET_PHASES; phase++) begin
+        if (addresses[i] == CTRL)
+          apb_write(CTRL, 1);
+        fall = period_ns * 8.0125 * (phase + 0.5) / RESET_PHASES;
+        seen = 0;
+        @(posedge pclk);
+        psel <= 1;
+        penable <= 0;
+        pwrite <= 0;
+        paddr <= addresses[i];
+        @(posedge pclk);
+        penable <= 1;
+        #(fall);
+        presetn = 0;
+        for (int count = 1; count <= 4; count++) begin
+          @(posedge pclk);
+          if (pready !== 0 || pslverr !== 0 || prdata !== 0) begin
+            seen = 1;
+            fail($sformatf("read of %03h, presetn fell %0.2f ns into the access phase: pready %b pslverr %b prdata %08h at edge %0d of the reset",
+                           addresses[i], fall, pready, pslverr, prdata, count));
+          end
+          if (count == 2) begin
+            psel <= 0;
+            penable <= 0;
+          end
+        end
+        #0.9;
+        presetn = 1;
+        repeat (6) begin
+          @(posedge pclk);
+          if (pready !== 0) begin
+            seen = 1;
+            fail($sformatf("read of %03h, presetn fell %0.2f ns into the access phase: acknowledged after the release",
+                           addresses[i], fall));
+          end
+        end
+        acknowledged += seen;
+      end
+    $display("APB reset in the access phase: %0d of %0d reads acknowledged", acknowledged, 3 * RESET_PHASES);
+    apb_write(CTRL, 1);
+  endtask
+
   // R8 APB reset alone, main-domain reads and CTRL writes against running departures
   task automatic test_apb_reset();
     bit [31:0] data;
@@ -3589,6 +3747,9 @@
       fail("CTRL write right after the APB reset acknowledged at once");
     expect_register(CTRL, 1, "CTRL after the write");
 
+    // resets in the access phase of reads answered at once
+    access_phase_reset();
+
     // picks stop while CTRL is 0 after a second APB reset, commands go on
     @(posedge pclk);
     presetn = 0;
