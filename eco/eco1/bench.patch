--- a/tb/pbuf_tb.sv
+++ b/tb/pbuf_tb.sv
@@ -29,6 +29,7 @@
   real clk_period = 1.0;
   real pclk_period = 10.0;
   real pclk_phase = 0.0;
+  real pclk_slip = 0.0;
   logic clk = 1'b0;
   logic pclk = 1'b0;
   logic sample = 1'b0;
@@ -178,11 +179,18 @@
     pclk_phase = real'((seed * 37) % 97) / 10.0 + 0.05;
     #(pclk_phase);
     forever begin
-      #(pclk_period / 2.0);
+      #(pclk_period / 2.0 + pclk_slip);
+      pclk_slip = 0.0;
       pclk = ~pclk;
     end
   end
 
+  // Count rising clk edges, to place a core reset against an APB access
+  longint clk_edges = 0;
+
+  always @(posedge clk)
+    clk_edges++;
+
   // Strobe the monitors late in each clk cycle, when every output has settled
   always @(negedge clk) begin
     #(clk_period / 4.0);
@@ -367,6 +375,8 @@
   int preset_low = 0;
   int preset_high = 0;
 
+  typedef enum int {SERVED_BEFORE, NOT_SERVED_BEFORE, BOUNDARY} reset_class_t;
+
   // Check that no port accepts while its logic is in reset or clearing
   always @(posedge sample) begin
     if (!rst_n) begin
@@ -1657,6 +1667,218 @@
       check_counters();
     endtask
 
+    // Name a register that a core reset sets: CTRL, ACCEPT0 to ACCEPT3, MISS0 to MISS3 and NOFREE
+    function automatic logic [11:0] reset_register(int index);
+      if (index == 0)
+        return REG_CTRL;
+      if (index <= 4)
+        return REG_ACCEPT + 12'(4 * (index - 1));
+      if (index <= 8)
+        return REG_MISS + 12'(4 * (index - 5));
+      return REG_NOFREE;
+    endfunction
+
+    // Pick a value unlike the reset value, with no zero byte in a counter, so that a mix of two answers shows
+    function automatic logic [31:0] fresh_value(int index);
+      logic [31:0] value;
+      if (index == 0)
+        return $urandom % 3 == 0 ? 32'h0 : $urandom % 2 ? 32'h2 : 32'h3;
+      for (int b = 0; b < 4; b++)
+        value[8 * b +: 8] = 8'(1 + $urandom % 255);
+      return value;
+    endfunction
+
+    // Apply a write over a register value
+    function automatic logic [31:0] written_value(int index, logic [31:0] base, logic [31:0] wdata, logic [3:0] strb);
+      logic [31:0] value = base;
+      if (index == 0)
+        return strb[0] ? {30'd0, wdata[1:0]} : base;
+      for (int b = 0; b < 4; b++)
+        if (strb[b])
+          value[8 * b +: 8] = wdata[8 * b +: 8];
+      return value;
+    endfunction
+
+    function automatic string class_name(reset_class_t kind);
+      case (kind)
+        SERVED_BEFORE: return "served before the reset";
+        NOT_SERVED_BEFORE: return "not served before the reset";
+        default: return "boundary";
+      endcase
+    endfunction
+
+    // Make one read or write of a random register
+    task automatic random_access();
+      logic [31:0] value;
+      int index = $urandom % 10;
+      case ($urandom % 3)
+        0: apb_write(reset_register(index), fresh_value(index));
+        1: apb_read(reset_register(index), value);
+        default: apb_read(12'(4 * ($urandom % 4)), value);
+      endcase
+    endtask
+
+    int class_runs [3] = '{0, 0, 0};
+    int boundary_served = 0;
+    int boundary_waited = 0;
+    int lowest_position = 1000;
+    int highest_position = -1000;
+    int latest_pready = 0;
+
+    // Assert rst_n at one clk edge against a read or write, and check that access and the next one
+    task automatic reset_against_access(int offset, int length, bit write);
+      int target = $urandom % 10;
+      int other = (target + 1 + $urandom % 9) % 10;
+      logic [11:0] addr = reset_register(target);
+      logic [31:0] reset_value = target == 0 ? 32'h1 : 32'h0;
+      logic [31:0] old_value = fresh_value(target);
+      logic [31:0] new_value = fresh_value(target);
+      logic [31:0] other_value = fresh_value(other);
+      logic [3:0] strb = target == 0 ? 4'hf : 4'(1 + $urandom % 15);
+      logic [31:0] answer;
+      logic [31:0] value;
+      logic [31:0] served_value;
+      logic [31:0] waited_value;
+      logic error;
+      bit completed;
+      bit fits;
+      longint access_edge;
+      longint fall_edge;
+      realtime access_time;
+      realtime settled_time;
+      realtime latest;
+      realtime pclk_times [$];
+      int position;
+      int late_edges;
+      reset_class_t kind;
+      string expected;
+
+      // Shift pclk against clk and vary the state ahead of the access
+      pclk_slip = clk_period * real'($urandom % 10) / 10.0;
+      wait_cycles($urandom % 24);
+      repeat ($urandom % 3)
+        random_access();
+      apb_write(addr, old_value);
+
+      // Run the access with rst_n asserted at the offset, and note the pclk edges until pready
+      fork
+        apb_transfer(write, addr, new_value, strb, answer, error, completed);
+        begin
+          @(posedge psel);
+          repeat (offset + 1)
+            @(negedge clk);
+          rst_n = 1'b0;
+          fall_edge = clk_edges;
+          repeat (length)
+            @(negedge clk);
+          rst_n = 1'b1;
+          repeat (6)
+            @(posedge clk);
+          settled_time = $realtime;
+        end
+        begin
+          @(posedge psel);
+          repeat (2)
+            @(posedge pclk);
+          access_edge = clk_edges;
+          access_time = $realtime;
+          pclk_times.push_back($realtime);
+          forever begin
+            @(negedge pclk);
+            if (pready === 1'b1)
+              break;
+            @(posedge pclk);
+            pclk_times.push_back($realtime);
+          end
+        end
+      join
+
+      // Classify by the rising clk edges from the access phase to the fall of rst_n
+      // The logic is reset at the third edge after the fall, and the request is served 3 or 4 edges after the
+      // access phase starts. One edge of uncertainty either way leaves offsets 0 to 2 to either outcome.
+      position = int'(fall_edge - access_edge);
+      kind = position < 0 ? NOT_SERVED_BEFORE : position <= 2 ? BOUNDARY : SERVED_BEFORE;
+      class_runs[kind]++;
+      lowest_position = position < lowest_position ? position : lowest_position;
+      highest_position = position > highest_position ? position : highest_position;
+      served_value = write ? reset_value : old_value;
+      waited_value = write ? written_value(target, reset_value, new_value, strb) : reset_value;
+
+      // Check the answer, and for a write read back its effect
+      if (!completed || error !== 1'b0)
+        fail($sformatf("rst_n at offset %0d for %0d cycles, %s: %s of %h ended with pslverr %b", position, length,
+                       class_name(kind), write ? "write" : "read", addr, error));
+      if (write)
+        apb_read(addr, value);
+      else
+        value = answer;
+      fits = kind == SERVED_BEFORE ? value === served_value : kind == NOT_SERVED_BEFORE ? value === waited_value
+             : value === served_value || value === waited_value;
+      expected = kind == BOUNDARY ? $sformatf("%h or %h", served_value, waited_value)
+                 : $sformatf("%h", kind == SERVED_BEFORE ? served_value : waited_value);
+      if (!fits && write)
+        fail($sformatf("rst_n at offset %0d for %0d cycles, %s: write of %h (strobes %b) over %h to %h reads back %h, expected %s",
+                       position, length, class_name(kind), new_value, strb, old_value, addr, value, expected));
+      if (!fits && !write)
+        fail($sformatf("rst_n at offset %0d for %0d cycles, %s: read of %h returned %h, expected %s", position, length,
+                       class_name(kind), addr, value, expected));
+      if (kind == BOUNDARY && value === served_value)
+        boundary_served++;
+      if (kind == BOUNDARY && value === waited_value)
+        boundary_waited++;
+      if (!write) begin
+        apb_read(addr, value);
+        if (value !== reset_value)
+          fail($sformatf("rst_n at offset %0d for %0d cycles, %s: %h reads %h after a read, expected %h", position,
+                         length, class_name(kind), addr, value, reset_value));
+      end
+
+      // Count the pclk edges up to pready from the later of the access phase and the sixth clk edge after the release
+      latest = settled_time > access_time ? settled_time : access_time;
+      late_edges = 0;
+      foreach (pclk_times[i])
+        if (pclk_times[i] > latest)
+          late_edges++;
+      latest_pready = late_edges > latest_pready ? late_edges : latest_pready;
+      if (late_edges > 4)
+        fail($sformatf("rst_n at offset %0d for %0d cycles, %s: pready rose at pclk edge %0d after the access or the release, expected at most 4",
+                       position, length, class_name(kind), late_edges));
+
+      // Check that the next write and read of another register work
+      apb_write(reset_register(other), other_value);
+      apb_read(reset_register(other), value);
+      if (value !== other_value)
+        fail($sformatf("rst_n at offset %0d for %0d cycles, %s: %h reads %h after the reset, written %h", position,
+                       length, class_name(kind), reset_register(other), value, other_value));
+    endtask
+
+    task automatic run_apb_core_reset();
+      longint start;
+      int span;
+      power_on();
+
+      // Measure one write transfer in clk cycles
+      start = clk_edges;
+      apb_write(REG_NOFREE, 32'h0);
+      span = int'(clk_edges - start);
+      $display("cycle %0d: one APB write takes %0d clk cycles", now(), span);
+
+      // Sweep rst_n over every clk cycle of a read and a write, at the minimum length and at a random longer one
+      for (int offset = 0; offset <= span; offset++) begin
+        for (int write = 0; write < 2; write++) begin
+          reset_against_access(offset, 8, write[0]);
+          reset_against_access(offset, 9 + $urandom % 56, write[0]);
+        end
+        if (offset % 10 == 9 || offset == span)
+          $display("cycle %0d: rst_n swept to %0d clk cycles after psel rose", now(), offset + 1);
+      end
+      $display("cycle %0d: resets served before %0d, not served before %0d, boundary %0d (served outcome %0d, waited outcome %0d)",
+               now(), class_runs[SERVED_BEFORE], class_runs[NOT_SERVED_BEFORE], class_runs[BOUNDARY], boundary_served,
+               boundary_waited);
+      $display("cycle %0d: offsets %0d to %0d clk edges from the access phase, pready at most %0d pclk edges after its bound point", now(),
+               lowest_position, highest_position, latest_pready);
+    endtask
+
     // Read one page on a port and follow that port's cache, oldest fill first
     task automatic touch_page(int port, int page, ref int cached [$], ref int misses);
       request_t answer;
@@ -2449,7 +2671,11 @@
       "random": steps.run_random();
       "exhaust": steps.run_exhaust();
       "power": steps.run_power();
-      "resets": steps.run_resets();
+      "resets": begin
+        steps.run_resets();
+        steps.run_apb_core_reset();
+      end
+      "apb_core_reset": steps.run_apb_core_reset();
       "apb": steps.run_apb();
       "free_race": steps.run_free_race();
       "races": steps.run_races();
