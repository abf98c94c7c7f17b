--- a/rtl/pbuf_regs.sv
+++ b/rtl/pbuf_regs.sv
@@ -46,6 +46,7 @@
   logic        write_en;
   logic        power_q;
   logic        isolate_q;
+  logic        hold_q;
   logic [31:0] rdata_q;
   logic        error_q;
   logic [NUM_COUNTERS-1:0] pulse_q;
@@ -100,9 +101,11 @@
     if (!rst_n) begin
       power_q <= 1'b1;
       isolate_q <= 1'b0;
+      hold_q <= 1'b0;
     end else if (write_en && xfer_addr == ADDR_CTRL && xfer_strb[0]) begin
       power_q <= xfer_wdata[0];
       isolate_q <= xfer_wdata[1];
+      hold_q <= xfer_wdata[2];
     end
   end
 
@@ -110,8 +113,9 @@
   assign ctrl_isolate = isolate_q;
 
   // Register the count pulses
+  // While HOLD is set no event is taken, so that every counter stops at the same edge.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || hold_q) begin
       pulse_q <= '0;
     end else begin
       pulse_q <= {count_nofree, count_miss, count_accept};
@@ -151,7 +155,7 @@
     read_error = 1'b0;
     case (xfer_addr)
       ADDR_ID: read_value = ID_VALUE;
-      ADDR_CTRL: read_value = {30'd0, isolate_q, power_q};
+      ADDR_CTRL: read_value = {29'd0, hold_q, isolate_q, power_q};
       ADDR_STATUS: read_value = {25'd0, sw_pwr_ack, sw_pwr_req, clearing, 1'b0, pwr_state};
       ADDR_FREE: read_value = {17'd0, free_upper, 1'b0, free_lower};
       default: begin
