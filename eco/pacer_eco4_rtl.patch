--- a/rtl/pacer.sv
+++ b/rtl/pacer.sv
@@ -352,6 +352,17 @@
   );
 
   // APB SLAVE
+  // The response registers clear at the first pclk edge in reset, so the ports are also gated
+  // with the APB reset, which asserts with presetn: no access completes at an edge while presetn
+  // is low.
+  logic [31:0] prdata_registered;
+  logic        pready_registered;
+  logic        pslverr_registered;
+
+  assign prdata = prdata_registered & {32{~apb_rst}};
+  assign pready = pready_registered & ~apb_rst;
+  assign pslverr = pslverr_registered & ~apb_rst;
+
   pacer_apb u_apb (
     .pclk          (pclk),
     .rst           (apb_rst),
@@ -364,9 +375,9 @@
     .pwrite        (pwrite),
     .paddr         (paddr),
     .pwdata        (pwdata),
-    .prdata        (prdata),
-    .pready        (pready),
-    .pslverr       (pslverr),
+    .prdata        (prdata_registered),
+    .pready        (pready_registered),
+    .pslverr       (pslverr_registered),
     .start         (start),
     .start_write   (start_write),
     .start_index   (start_index),
--- a/rtl/pacer_handshake.sv
+++ b/rtl/pacer_handshake.sv
@@ -8,7 +8,7 @@
   input  logic [1:0]  start_index,
   input  logic        start_value,
   output logic        busy,
-  output logic [31:0] read_value,      // stable while busy is low
+  output logic [31:0] read_value,      // stable while busy is low, across a main reset too
   input  logic        clk,
   input  logic        main_rst,
   input  logic        apb_rst,         // clk copy of the APB reset
@@ -76,6 +76,14 @@
 
   assign clk_rst = main_rst | apb_rst | pclk_rst_seen | waiting;
 
+  // The acknowledge and the read value clear only while the pclk end is in reset, as the main
+  // end sees it. The pclk end learns of a main reset some pclk edges after the main end, and can
+  // answer a waiting read from them until then. The main end serves no request while clk_rst is
+  // high, so both hold through a main reset.
+  logic end_rst;
+
+  assign end_rst = apb_rst | pclk_rst_seen;
+
   // MAIN END
   logic request_seen;
 
@@ -88,7 +96,7 @@
   assign request = ~clk_rst & (request_seen != acknowledge_toggle);
 
   always_ff @(posedge clk) begin
-    if (clk_rst) begin
+    if (end_rst) begin
       acknowledge_toggle <= 1'b0;
     end else if (request) begin
       acknowledge_toggle <= ~acknowledge_toggle;
@@ -97,7 +105,7 @@
 
   pacer_gated_register #(.WIDTH(32), .RESET(1'b1)) u_read_value (
     .clk     (clk),
-    .rst     (clk_rst),
+    .rst     (end_rst),
     .scan_en (scan_en),
     .load    (request & ~request_write),
     .d       (register_value),
