--- a/rtl/pbuf_regs.sv
+++ b/rtl/pbuf_regs.sv
@@ -74,8 +74,11 @@
   assign serve = rst_n && apb_alive && req_sync && !ack_q;
   assign write_en = serve && xfer_write;
 
+  // Hold the acknowledge through a core reset
+  // It is cleared by the APB side's reset instead, so that a request that is still raised after a core reset
+  // is not served a second time.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!apb_alive) begin
       ack_q <= 1'b0;
     end else if (serve) begin
       ack_q <= 1'b1;
