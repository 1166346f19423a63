--- a/rtl/pacer_handshake.sv
+++ b/rtl/pacer_handshake.sv
@@ -67,7 +67,7 @@
   );
 
   always_ff @(posedge clk) begin
-    if (main_rst) begin
+    if (main_rst | apb_rst) begin
       waiting <= 1'b1;
     end else if (pclk_rst_seen) begin
       waiting <= 1'b0;
