--- a/tb/pbuf_ref.sv
+++ b/tb/pbuf_ref.sv
@@ -74,6 +74,26 @@
   int unsigned status_count [4];
   int unsigned nofree_count;
 
+  // Counter events under CTRL.HOLD, ACCEPT0 to ACCEPT3 and then NOFREE
+  // The testbench names the edge of every HOLD change once it has found it. An event that may fall on or
+  // after a change not yet named stays open until then. Open events share one queue, because the simulator
+  // loses entries pushed into an array of queues.
+  typedef struct {
+    int     index;
+    longint accept;
+    longint respond;
+  } counter_event_t;
+
+  longint hold_edges [$];
+  longint hold_open_from;
+  int unsigned counted [5];
+  counter_event_t open_list [$];
+
+  // The status-2 decision that NOFREE counts falls between acceptance and response, at an edge that the
+  // ports do not show. It is taken as acceptance plus a delay in this range, which the testbench narrows.
+  int nofree_delay_low;
+  int nofree_delay_high;
+
   // Window for the throughput figure
   longint window_start;
   longint window_end;
@@ -92,6 +112,11 @@
     window_start = NEVER;
     window_end = NEVER;
     window_lines = 0;
+    hold_open_from = NEVER;
+    nofree_delay_low = 1;
+    nofree_delay_high = 1000;
+    foreach (counted[i])
+      counted[i] = 0;
     for (int k = 0; k < 4; k++) begin
       next_seq[k] = 0;
       accepted[k] = 0;
@@ -438,6 +463,101 @@
     window_lines = 0;
   endfunction
 
+  // Tell whether HOLD is set as it stands after an edge
+  function automatic bit held_after(longint point);
+    int changes = 0;
+    foreach (hold_edges[i])
+      if (hold_edges[i] <= point)
+        changes++;
+    return changes % 2 == 1;
+  endfunction
+
+  // Count an event once HOLD is known at every edge that it may fall on
+  function automatic bit place_event(int index, longint accept, longint respond);
+    longint first = accept;
+    longint last = accept;
+    if (index == 4) begin
+      first = accept + nofree_delay_low;
+      last = accept + nofree_delay_high;
+      if (last > respond - 2)
+        last = respond - 2;
+    end
+    if (last >= hold_open_from)
+      return 1'b0;
+    foreach (hold_edges[i])
+      if (hold_edges[i] > first && hold_edges[i] <= last)
+        return 1'b0;
+    if (!held_after(first))
+      counted[index]++;
+    return 1'b1;
+  endfunction
+
+  function automatic void note_event(int index, longint accept, longint respond);
+    counter_event_t e;
+    e.index = index;
+    e.accept = accept;
+    e.respond = respond;
+    if (!place_event(index, accept, respond))
+      open_list.push_back(e);
+  endfunction
+
+  function automatic void place_open_events();
+    counter_event_t list [$] = open_list;
+    open_list.delete();
+    foreach (list[i])
+      note_event(list[i].index, list[i].accept, list[i].respond);
+  endfunction
+
+  function automatic int open_events();
+    return open_list.size();
+  endfunction
+
+  // A CTRL write that changes HOLD is under way, and takes effect at this edge or later
+  function automatic void hold_pending(longint earliest);
+    if (earliest < hold_open_from)
+      hold_open_from = earliest;
+  endfunction
+
+  function automatic void place_hold(longint change);
+    hold_edges.push_back(change);
+    hold_open_from = NEVER;
+    place_open_events();
+  endfunction
+
+  function automatic void narrow_nofree_delay(int low, int high);
+    if (low > nofree_delay_low)
+      nofree_delay_low = low;
+    if (high < nofree_delay_high)
+      nofree_delay_high = high;
+    place_open_events();
+  endfunction
+
+  // Find the edges of the pending HOLD change at which this many open ACCEPT events of a port count.
+  // low > high when no edge fits.
+  function automatic void fit_hold(int port, longint wanted, output longint low, output longint high);
+    bit held = held_after(cycle);
+    longint accepts [$];
+    int earlier = 0;
+    int size;
+    foreach (open_list[i])
+      if (open_list[i].index == port)
+        accepts.push_back(open_list[i].accept);
+    size = accepts.size();
+    low = NEVER;
+    high = -1;
+    for (longint change = hold_open_from; change <= cycle; change++) begin
+      longint count;
+      while (earlier < size && accepts[earlier] < change)
+        earlier++;
+      count = held ? size - earlier : earlier;
+      if (count == wanted) begin
+        if (change < low)
+          low = change;
+        high = change;
+      end
+    end
+  endfunction
+
   // Drop what a core reset makes void
   function automatic void core_reset();
     if (open_requests() > 0)
@@ -445,6 +565,9 @@
     skipped = skipped + unchecked.size();
     unchecked.delete();
     clear_pages();
+    hold_edges.delete();
+    hold_open_from = NEVER;
+    open_list.delete();
   endfunction
 
   // Sample the ports late in each cycle
@@ -480,8 +603,10 @@
             fail($sformatf("unknown response: %s", describe(r)));
           end else if (cycle > flush_until) begin
             status_count[r.status] = status_count[r.status] + 1;
-            if (r.opcode == 2'd1 && r.status == 2'd2)
+            if (r.opcode == 2'd1 && r.status == 2'd2) begin
               nofree_count = nofree_count + 1;
+              note_event(4, r.accept, cycle);
+            end
             if (r.opcode <= 2'd1 && r.status == 2'd0 && cycle >= window_start && cycle < window_end)
               window_lines = window_lines + 1;
             record(r);
@@ -518,6 +643,7 @@
         r.rdata = '0;
         pending[k].push_back(r);
         accepted[k] = accepted[k] + 1;
+        note_event(k, cycle, cycle);
       end
     end
 
--- a/tb/pbuf_tb.sv
+++ b/tb/pbuf_tb.sv
@@ -191,6 +191,19 @@
   always @(posedge clk)
     clk_edges++;
 
+  // Time the clk edges and count the pclk falls, to start an access at a given phase of pclk against clk
+  realtime clk_rise = 0.0;
+  realtime clk_cycle = 0.0;
+  longint pclk_falls = 0;
+
+  always @(posedge clk) begin
+    clk_cycle = $realtime - clk_rise;
+    clk_rise = $realtime;
+  end
+
+  always @(negedge pclk)
+    pclk_falls++;
+
   // Strobe the monitors late in each clk cycle, when every output has settled
   always @(negedge clk) begin
     #(clk_period / 4.0);
@@ -297,6 +310,7 @@
 
   logic shadow_power = 1'b1;
   logic shadow_isolate = 1'b0;
+  logic shadow_hold = 1'b0;
   logic ctrl_busy = 1'b0;
   longint ctrl_age = 0;
   int apb_longest = 0;
@@ -307,7 +321,7 @@
   logic [31:0] count_loaded [5] = '{0, 0, 0, 0, 0};
 
   function automatic longint model_count(int index);
-    return index < 4 ? longint'(u_ref.accepted[index]) : longint'(u_ref.nofree_count);
+    return longint'(u_ref.counted[index]);
   endfunction
 
   function automatic logic [31:0] expected_count(int index);
@@ -338,6 +352,7 @@
       ack_low_seen = 1'b0;
       shadow_power = 1'b1;
       shadow_isolate = 1'b0;
+      shadow_hold = 1'b0;
     end else begin
       since_reset = since_reset + 1;
     end
@@ -360,6 +375,12 @@
                     || (!ctrl_busy && ctrl_age >= 4 && (!shadow_power || shadow_isolate));
   end
 
+  // Edge at which pready last rose, numbered as acceptances are
+  longint pready_rise = -1;
+
+  always @(posedge pready)
+    pready_rise = now();
+
   // Edge at which the logic first sees the rail's acknowledge, numbered as acceptances are
   longint ack_rise_edge = -1;
 
@@ -492,6 +513,10 @@
       if (write && addr[11:2] == REG_CTRL[11:2])
         ctrl_busy = 1'b1;
 
+      // Hold back the counts of events that a change of HOLD may reach until its edge is found
+      if (write && addr[11:2] == REG_CTRL[11:2] && strb[0] && wdata[2] !== shadow_hold)
+        u_ref.hold_pending(now());
+
       // Setup phase
       @(negedge pclk);
       settled = preset_high >= 8;
@@ -557,6 +582,7 @@
         if (completed && strb[0]) begin
           shadow_power = wdata[0];
           shadow_isolate = wdata[1];
+          shadow_hold = wdata[2];
         end
         ctrl_busy = 1'b0;
         ctrl_age = 0;
@@ -753,6 +779,8 @@
 
     // Check the registers that count the traffic seen so far
     task automatic check_counters();
+      if (u_ref.open_events() > 0)
+        fail($sformatf("%0d counter events wait for the edge of a HOLD change", u_ref.open_events()));
       for (int k = 0; k < 4; k++)
         apb_expect(REG_ACCEPT + 12'(4 * k), expected_count(k));
       apb_expect(REG_NOFREE, expected_count(4));
@@ -1692,7 +1720,7 @@
     function automatic logic [31:0] written_value(int index, logic [31:0] base, logic [31:0] wdata, logic [3:0] strb);
       logic [31:0] value = base;
       if (index == 0)
-        return strb[0] ? {30'd0, wdata[1:0]} : base;
+        return strb[0] ? {29'd0, wdata[2:0]} : base;
       for (int b = 0; b < 4; b++)
         if (strb[b])
           value[8 * b +: 8] = wdata[8 * b +: 8];
@@ -2097,6 +2125,580 @@
           apb_expect(REG_MISS + 12'(4 * n), loaded);
       end
       wait_usable();
+      check_hold();
+    endtask
+
+    // State of the HOLD checks
+    bit hold_running = 1'b0;
+    int hold_page [4];
+    int miss_delay_low [4] = '{1, 1, 1, 1};
+    int miss_delay_high [4] = '{1000, 1000, 1000, 1000};
+
+    // Edges from psel to the edge at which a write took effect, by the phase of psel against clk
+    typedef struct {
+      real phase;
+      int  lag;
+    } lag_t;
+
+    // Requests planned at an edge, and the walks seen near a HOLD edge (split is the HOLD edge minus the walk's
+    // acceptance). Each is kept in one queue, because the simulator loses entries pushed into an array of queues.
+    typedef struct {
+      int        port;
+      longint    target;
+      stimulus_t request;
+    } planned_t;
+
+    typedef struct {
+      int counter;
+      bit clear;
+      int split;
+    } split_t;
+
+    lag_t hold_lags [$];
+    planned_t plans [$];
+    split_t walk_splits [$];
+
+    function automatic logic [11:0] counter_address(int index);
+      return index < 4 ? REG_ACCEPT + 12'(4 * index) : index < 8 ? REG_MISS + 12'(4 * (index - 4)) : REG_NOFREE;
+    endfunction
+
+    function automatic string counter_name(int index);
+      return index < 4 ? $sformatf("ACCEPT%0d", index) : index < 8 ? $sformatf("MISS%0d", index - 4) : "NOFREE";
+    endfunction
+
+    // Read ACCEPT0 to ACCEPT3, MISS0 to MISS3 and NOFREE
+    task automatic read_counters(ref logic [31:0] values [9]);
+      for (int i = 0; i < 9; i++)
+        apb_read(counter_address(i), values[i]);
+    endtask
+
+    // Compare ACCEPT0 to ACCEPT3 and NOFREE with the model
+    function automatic void compare_counters(logic [31:0] values [9], string when);
+      for (int i = 0; i < 9; i++) begin
+        int index = i < 4 ? i : 4;
+        if ((i < 4 || i == 8) && values[i] !== expected_count(index))
+          fail($sformatf("%s reads %h %s, expected %h", counter_name(i), values[i], when, expected_count(index)));
+      end
+    endfunction
+
+    task automatic expect_ctrl(logic [31:0] expected, string when);
+      logic [31:0] value;
+      apb_read(REG_CTRL, value);
+      if (value !== expected)
+        fail($sformatf("CTRL reads %h %s, expected %h (HOLD %b at bit 2, ISOLATE %b, POWER %b, bits 31:3 zero)", value,
+                       when, expected, expected[2], expected[1], expected[0]));
+    endtask
+
+    // Name the edge of a HOLD change made with the ports idle, where every edge of the write gives the same counts
+    function automatic void place_idle_hold();
+      if (u_ref.open_events() > 0)
+        fail($sformatf("%0d counter events open across a HOLD write made with the ports idle", u_ref.open_events()));
+      u_ref.place_hold(now());
+    endfunction
+
+    // Take the port's next planned request once its edge has come
+    function automatic bit take_plan(int port, output stimulus_t request);
+      foreach (plans[i])
+        if (plans[i].port == port) begin
+          if (plans[i].target > now())
+            return 1'b0;
+          request = plans[i].request;
+          plans.delete(i);
+          return 1'b1;
+        end
+      return 1'b0;
+    endfunction
+
+    // Read a cached page once a cycle on one bank per port, and send each planned request at its edge
+    // A request pushed after the model's sample with now() at X is taken at edge X if the port is ready.
+    task automatic hold_stream(int port);
+      int n = 0;
+      while (hold_running) begin
+        stimulus_t planned;
+        @(negedge sample);
+        if (stimulus[port].size() == 0) begin
+          if (take_plan(port, planned)) begin
+            stimulus[port].push_back(planned);
+            sent_total++;
+          end else if (hold_running) begin
+            send(port, OP_READ, 4'(hold_page[port] / 64), 6'(hold_page[port] % 64), 4'(4 * (n % 4) + port),
+                 random_line());
+            n++;
+          end
+        end
+      end
+    endtask
+
+    // Start the streams from drained ports, so that a planned walk waits behind no other request
+    task automatic start_streams();
+      hold_running = 1'b0;
+      wait_quiet();
+      hold_running = 1'b1;
+      fork
+        hold_stream(0);
+        hold_stream(1);
+        hold_stream(2);
+        hold_stream(3);
+      join_none
+      wait_cycles(20);
+    endtask
+
+    // Plan a walk at an edge: a read of an unmapped page, or on the NOFREE port a first write with no page free
+    function automatic logic [127:0] plan_walk(int port, longint target, bit nofree);
+      planned_t plan;
+      plan.port = port;
+      plan.target = target;
+      plan.request.opcode = nofree ? OP_WRITE : OP_READ;
+      plan.request.context_id = 4'(12 + port);
+      plan.request.vpage = nofree ? 6'd1 : 6'd0;
+      plan.request.line = 4'(port);
+      plan.request.wdata = random_line();
+      plans.push_back(plan);
+      return plan.request.wdata;
+    endfunction
+
+    // Tell whether a walk counter has had an event at this offset from a set or clear edge
+    function automatic bit walk_covered(int counter, bit clear, int offset);
+      int delay = counter < 4 ? miss_delay_low[counter] : u_ref.nofree_delay_low;
+      foreach (walk_splits[i])
+        if (walk_splits[i].counter == counter && walk_splits[i].clear == clear && delay - walk_splits[i].split == offset)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // Pick the acceptance edges of the walks near a HOLD edge. While a port's delay to its event is open, its
+    // walk goes to the middle of that range. Once it is known, the walk goes to an offset from the edge that is
+    // still missing, nearest first. Otherwise the walks sweep eight edges before the expected edge. No two walks
+    // share an edge, so none waits for another. On the NOFREE port the NOFREE delay comes first.
+    function automatic void walk_targets(int trial, longint expected, bit clear, ref longint targets [4]);
+      int wanted [4] = '{-1, 0, -2, 1};
+      for (int k = 0; k < 4; k++) begin
+        int counter = k;
+        int low = miss_delay_low[k];
+        int high = miss_delay_high[k];
+        if (k == trial % 4 && (u_ref.nofree_delay_low != u_ref.nofree_delay_high || low == high)) begin
+          counter = 4;
+          low = u_ref.nofree_delay_low;
+          high = u_ref.nofree_delay_high;
+        end
+        targets[k] = expected - 7 + (trial + 2 * k) % 8;
+        if (low < high && high < 100)
+          targets[k] = expected - (low + high + 1) / 2;
+        if (low == high)
+          foreach (wanted[i]) begin
+            longint target = expected + wanted[i] - low;
+            bit taken = 1'b0;
+            for (int j = 0; j < k; j++)
+              taken |= targets[j] == target;
+            if (!walk_covered(counter, clear, wanted[i]) && !taken) begin
+              targets[k] = target;
+              break;
+            end
+          end
+        for (int j = 0; j < k; j++)
+          if (targets[j] == targets[k])
+            targets[k] = expected + 1 + k;
+      end
+    endfunction
+
+    // Predict the lag of a write from the one seen nearest in phase
+    function automatic int predict_lag(real phase);
+      int lag = 0;
+      real nearest = clk_period;
+      foreach (hold_lags[i]) begin
+        real distance = phase > hold_lags[i].phase ? phase - hold_lags[i].phase : hold_lags[i].phase - phase;
+        if (clk_period - distance < distance)
+          distance = clk_period - distance;
+        if (distance < nearest) begin
+          nearest = distance;
+          lag = hold_lags[i].lag;
+        end
+      end
+      return lag;
+    endfunction
+
+    // Count the pclk cycles after which pclk falls again at the same phase of clk
+    function automatic int phase_repeat();
+      longint clk_ps = longint'(clk_cycle * 1000.0);
+      longint pclk_ps = longint'(pclk_period * 1000.0);
+      longint rest = pclk_ps % clk_ps;
+      longint divisor = clk_ps;
+      while (rest != 0) begin
+        longint next = divisor % rest;
+        divisor = rest;
+        rest = next;
+      end
+      return int'(clk_ps / divisor);
+    endfunction
+
+    // Return at the rise of pclk before the fall at which the next access is to start
+    task automatic wait_fall(longint fall);
+      @(posedge pclk);
+      if (pclk_falls >= fall)
+        fail($sformatf("an access meant to start at pclk fall %0d is late (fall %0d)", fall, pclk_falls + 1));
+      while (pclk_falls < fall - 1)
+        @(posedge pclk);
+    endtask
+
+    // Find the edge S at which a counter write takes effect, from ACCEPT0 under a stream on every port. The
+    // write wins over the increment at S, so exactly the events from S-1 on count after it.
+    task automatic time_counter_write(output int lag, output longint start_fall, output real phase);
+      request_t answers [$];
+      logic [31:0] value;
+      longint mark;
+      longint low = -1;
+      longint high = -1;
+      start_streams();
+      clear_results();
+      @(posedge pclk);
+      start_fall = pclk_falls + 1;
+      fork
+        apb_write(REG_ACCEPT, 32'h0);
+        begin
+          @(posedge psel);
+          mark = now();
+          phase = $realtime - clk_rise;
+        end
+      join
+      wait_cycles(40);
+      hold_running = 1'b0;
+      wait_quiet();
+      apb_read(REG_ACCEPT, value);
+      take_results(0, answers);
+      for (longint first = mark; first <= now(); first++) begin
+        int count = 0;
+        foreach (answers[i])
+          if (answers[i].accept >= first)
+            count++;
+        if (count == value) begin
+          low = low < 0 ? first : low;
+          high = first;
+        end
+      end
+      lag = int'(low + 1 - mark);
+      if (low < 0 || low != high || lag < 1)
+        fail($sformatf("ACCEPT0 reads %h after a write of 0 under a stream, which no single edge after psel at %0d fits",
+                       value, mark));
+
+      // Follow ACCEPT0 from here, since the bench takes a load to land at the pready of its write
+      count_loaded[0] = value;
+      count_base[0] = model_count(0);
+    endtask
+
+    // Change HOLD by read-modify-write, with one walk per port planned near the edge expected for it
+    task automatic hold_write(bit hold, int trial, longint start_fall, ref logic [127:0] tokens [4],
+                              output longint mark, output longint rise, output real phase);
+      logic [31:0] ctrl;
+      longint targets [4];
+      apb_read(REG_CTRL, ctrl);
+      if (start_fall >= 0)
+        wait_fall(start_fall);
+      fork
+        apb_write(REG_CTRL, {ctrl[31:3], hold, ctrl[1:0]});
+        begin
+          @(posedge psel);
+          mark = now();
+          phase = $realtime - clk_rise;
+          if (trial >= 0) begin
+            walk_targets(trial, mark + predict_lag(phase), !hold, targets);
+            for (int k = 0; k < 4; k++)
+              tokens[k] = plan_walk(k, targets[k], k == trial % 4);
+          end
+        end
+      join
+      rise = pready_rise;
+    endtask
+
+    // Find the edge of a HOLD change as the one edge that fits all of ACCEPT0 to ACCEPT3. The streams accept on
+    // every port at nearly every edge, so the edge is exact.
+    function automatic longint fit_hold_edge(logic [31:0] values [9], longint mark, longint rise, bit hold);
+      longint low = -1;
+      longint high = u_ref.NEVER;
+      string fits = "";
+      for (int k = 0; k < 4; k++) begin
+        longint port_low;
+        longint port_high;
+        u_ref.fit_hold(k, longint'(values[k] - expected_count(k)), port_low, port_high);
+        fits = {fits, port_low > port_high ? " none" : $sformatf(" %0d-%0d", port_low, port_high)};
+        low = port_low > low ? port_low : low;
+        high = port_high < high ? port_high : high;
+      end
+      if (low != high) begin
+        fail($sformatf("ACCEPT0 to ACCEPT3 fit no single edge for HOLD %0d (edges%s, write from %0d, pready at %0d)",
+                       hold, fits, mark, rise));
+        return rise;
+      end
+
+      // The last increments before HOLD, at W+1, come before pready rises, and so does the edge C that clears it
+      if (low <= mark || (hold && low + 3 > rise) || (!hold && low + 2 > rise))
+        fail($sformatf("HOLD %0d took effect at edge %0d, outside its write from %0d to pready at %0d", hold, low,
+                       mark, rise));
+      return low;
+    endfunction
+
+    // Narrow a walk counter's delay from acceptance to its event by whether the event counted at a HOLD edge.
+    // Once HOLD is set at W, an event counts when it falls before W. Once it is cleared at C, an event counts
+    // when it falls at C or later. The event comes before the response register is loaded.
+    function automatic void narrow_delay(int counter, request_t answer, longint change, bit hold, longint events,
+                                         ref int low, ref int high);
+      int split = int'(change - answer.accept);
+      string name = counter < 4 ? $sformatf("MISS%0d", counter) : "NOFREE";
+      if (answer.respond - 2 - answer.accept < high)
+        high = int'(answer.respond - 2 - answer.accept);
+      if (events > 1 || events < 0) begin
+        fail($sformatf("%s changed by %0d at HOLD %0d edge %0d, for one walk", name, events, hold, change));
+        return;
+      end
+      if ((events == 1) == hold)
+        high = split - 1 < high ? split - 1 : high;
+      else
+        low = split > low ? split : low;
+      walk_splits.push_back('{counter, !hold, split});
+      if (low > high)
+        fail($sformatf("%s: no delay from acceptance fits every count (walk accepted at %0d, HOLD %0d at edge %0d, %s)",
+                       name, answer.accept, hold, change, events == 1 ? "counted" : "lost"));
+    endfunction
+
+    // Learn from the walk planned on each port near a HOLD edge
+    task automatic count_walks(logic [127:0] tokens [4], logic [31:0] after [9], logic [31:0] earlier [9],
+                               longint change, bit hold, int nofree_port);
+      for (int k = 0; k < 4; k++) begin
+        request_t answer;
+        collect(tokens[k], answer);
+        if (answer.status != (k == nofree_port ? 2'd2 : 2'd1))
+          fail($sformatf("port %0d: planned walk answered %0d", k, answer.status));
+        narrow_delay(k, answer, change, hold, longint'(after[4 + k] - earlier[4 + k]), miss_delay_low[k],
+                     miss_delay_high[k]);
+        if (k == nofree_port) begin
+          int low = u_ref.nofree_delay_low;
+          int high = u_ref.nofree_delay_high;
+          narrow_delay(4, answer, change, hold, longint'(after[8] - earlier[8]), low, high);
+          u_ref.narrow_nofree_delay(low, high);
+        end
+      end
+    endtask
+
+    // HOLD set and cleared in mid-traffic, with one walk per port planned near each edge
+    // W and C are found where ACCEPT0 to ACCEPT3 stop and resume, and W must also be the edge at which a counter
+    // write started at the same pclk phase takes effect. An event must count exactly when it falls before W, or at
+    // C or later. The ports do not show the edge of a walk or of a status-2 decision, so MISS0 to MISS3 and NOFREE
+    // each learn one delay from acceptance, which every walk near W and C in every trial must fit.
+    task automatic hold_trial(int trial);
+      logic [31:0] start [9];
+      logic [31:0] first [9];
+      logic [31:0] second [9];
+      logic [31:0] loaded [9];
+      logic [31:0] last [9];
+      logic [127:0] set_tokens [4];
+      logic [127:0] clear_tokens [4];
+      logic [3:0] strobes [9] = '{4'hf, 4'h5, 4'ha, 4'h3, 4'hc, 4'h1, 4'h8, 4'h6, 4'h9};
+      logic [31:0] wdata = $urandom;
+      logic [31:0] value;
+      longint mark;
+      longint rise;
+      real phase;
+      longint set_edge;
+      longint clear_edge;
+      int write_lag = 0;
+      longint write_fall = -1;
+      real write_phase = 0.0;
+      int nofree_port = trial % 4;
+      int written = trial % 9;
+
+      // Start from idle ports
+      read_counters(start);
+      compare_counters(start, "before HOLD is set");
+
+      // Time a counter write at the phase that the HOLD write will start at
+      if (trial % 3 == 0) begin
+        time_counter_write(write_lag, write_fall, write_phase);
+        hold_lags.push_back('{write_phase, write_lag});
+        write_fall += phase_repeat();
+      end
+
+      // Set HOLD, and walk on every port while held
+      start_streams();
+      hold_write(1'b1, trial, write_fall, set_tokens, mark, rise, phase);
+      for (int k = 0; k < 4; k++)
+        void'(plan_walk(k, now() + 4 + 3 * k, k == nofree_port));
+      read_counters(first);
+      set_edge = fit_hold_edge(first, mark, rise, 1'b1);
+      hold_lags.push_back('{phase, int'(set_edge - mark)});
+
+      // Every register is served through the one handshake, so a write started at the same phase of pclk against
+      // clk takes effect at the same edge
+      if (write_fall >= 0) begin
+        if (phase - write_phase > 0.001 || write_phase - phase > 0.001)
+          fail($sformatf("the HOLD write started at phase %.3f ns, not at %.3f ns as the counter write", phase,
+                         write_phase));
+        else if (set_edge - mark != write_lag)
+          fail($sformatf("HOLD took effect %0d edges after psel, but a counter write at the same pclk phase took effect %0d edges after it",
+                         set_edge - mark, write_lag));
+        else
+          $display("cycle %0d: HOLD and a counter write both took effect %0d edges after psel at phase %.3f ns", now(),
+                   write_lag, phase);
+      end
+      count_walks(set_tokens, first, start, set_edge, 1'b1, nofree_port);
+      u_ref.place_hold(set_edge);
+      compare_counters(first, "after HOLD was set");
+
+      // Read again a few hundred cycles later
+      for (int k = 0; k < 4; k++)
+        void'(plan_walk(k, now() + 100 + 3 * k, k == nofree_port));
+      wait_cycles(300);
+      read_counters(second);
+      for (int i = 0; i < 9; i++)
+        if (second[i] !== first[i])
+          fail($sformatf("%s changed from %h to %h while HOLD was set", counter_name(i), first[i], second[i]));
+
+      // Load one counter while held
+      loaded = second;
+      for (int b = 0; b < 4; b++)
+        if (strobes[written][b])
+          loaded[written][8 * b +: 8] = wdata[8 * b +: 8];
+      apb_write(counter_address(written), wdata, strobes[written]);
+      wait_cycles(100);
+      apb_read(counter_address(written), value);
+      if (value !== loaded[written])
+        fail($sformatf("%s reads %h after a write of %h with pstrb %b while HOLD was set, expected %h",
+                       counter_name(written), value, wdata, strobes[written], loaded[written]));
+
+      // Clear HOLD, then stop the traffic
+      start_streams();
+      hold_write(1'b0, trial, -1, clear_tokens, mark, rise, phase);
+      wait_cycles(60);
+      hold_running = 1'b0;
+      wait_quiet();
+      read_counters(last);
+      clear_edge = fit_hold_edge(last, mark, rise, 1'b0);
+      hold_lags.push_back('{phase, int'(clear_edge - mark)});
+      count_walks(clear_tokens, last, loaded, clear_edge, 1'b0, nofree_port);
+      u_ref.place_hold(clear_edge);
+      compare_counters(last, "after HOLD was cleared");
+      if (u_ref.open_events() > 0)
+        fail($sformatf("%0d counter events left open after HOLD was cleared", u_ref.open_events()));
+      $display("cycle %0d: HOLD from edge %0d to %0d in mid-traffic, %s loaded while held", now(), set_edge,
+               clear_edge, counter_name(written));
+      clear_results();
+      u_ref.by_token.delete();
+    endtask
+
+    // Fields, read-back and strobes of CTRL with HOLD, with the ports idle
+    task automatic check_hold_fields();
+      $display("cycle %0d: CTRL.HOLD fields and strobes", now());
+      expect_ctrl(32'h1, "before HOLD is written");
+      apb_write(REG_CTRL, 32'hffff_fffd);
+      place_idle_hold();
+      expect_ctrl(32'h5, "after a write of fffffffd");
+      apb_write(REG_CTRL, 32'hffff_fffa, 4'b1110);
+      expect_ctrl(32'h5, "after a write of fffffffa with pstrb 1110");
+      apb_write(REG_CTRL, 32'h0, 4'b0000);
+      expect_ctrl(32'h5, "after a write of 00000000 with pstrb 0000");
+      apb_write(REG_CTRL, 32'h1);
+      place_idle_hold();
+      expect_ctrl(32'h1, "after a write of 00000001");
+      apb_write(REG_CTRL, 32'hffff_fffe, 4'b1110);
+      expect_ctrl(32'h1, "after a write of fffffffe with pstrb 1110");
+      apb_write(REG_CTRL, 32'h4, 4'b0000);
+      expect_ctrl(32'h1, "after a write of 00000004 with pstrb 0000");
+    endtask
+
+    // presetn alone keeps HOLD, and rst_n clears it before the first access after its release
+    task automatic check_hold_resets();
+      logic [31:0] first [9];
+      logic [31:0] after [9];
+      logic [127:0] tokens [4];
+      logic [31:0] value;
+      longint mark;
+      longint rise;
+      real phase;
+      $display("cycle %0d: presetn and rst_n with HOLD set in mid-traffic", now());
+      start_streams();
+      hold_write(1'b1, -1, -1, tokens, mark, rise, phase);
+      read_counters(first);
+      u_ref.place_hold(fit_hold_edge(first, mark, rise, 1'b1));
+
+      // presetn alone
+      apb_reset(4);
+      expect_ctrl(32'h5, "after presetn alone");
+      read_counters(after);
+      for (int i = 0; i < 9; i++)
+        if (after[i] !== first[i])
+          fail($sformatf("%s changed from %h to %h across presetn with HOLD set", counter_name(i), first[i], after[i]));
+
+      // rst_n under a CTRL read, which is served in the first cycle after the release
+      fork
+        apb_read(REG_CTRL, value);
+        begin
+          @(posedge psel);
+          core_reset(40);
+        end
+      join
+      if (value !== 32'h1)
+        fail($sformatf("CTRL reads %h in the first access after rst_n, expected 00000001 (HOLD clear, POWER 1, ISOLATE 0)",
+                       value));
+      wait_ready();
+      wait_cycles(200);
+      hold_running = 1'b0;
+      wait_quiet();
+      check_counters();
+      expect_ctrl(32'h1, "after rst_n and traffic");
+      wait_usable();
+    endtask
+
+    // CTRL.HOLD
+    task automatic check_hold();
+      int mapped [$];
+      request_t answer;
+      int low = 1000;
+      int high = -1000;
+      check_hold_fields();
+
+      // Map every page, so that a first write finds none free, and cache one page per port
+      core_reset(8);
+      wait_ready();
+      wait_usable();
+      expect_ctrl(32'h1, "after rst_n");
+      map_pages(128, mapped);
+      wait_free(0, 0);
+      for (int k = 0; k < 4; k++) begin
+        hold_page[k] = mapped[k];
+        single(k, OP_READ, hold_page[k], 4'(k), answer);
+      end
+      clear_results();
+
+      $display("cycle %0d: HOLD set and cleared in mid-traffic on four ports", now());
+      for (int trial = 0; trial < 9; trial++)
+        hold_trial(trial);
+
+      // Each delay must be pinned, and the walks must have fallen on both sides of both edges
+      for (int counter = 0; counter < 5; counter++) begin
+        int delay_low = counter < 4 ? miss_delay_low[counter] : u_ref.nofree_delay_low;
+        int delay_high = counter < 4 ? miss_delay_high[counter] : u_ref.nofree_delay_high;
+        string name = counter < 4 ? $sformatf("MISS%0d", counter) : "NOFREE";
+        if (delay_low != delay_high)
+          fail($sformatf("%s: the delay from acceptance to the event is left between %0d and %0d", name, delay_low,
+                         delay_high));
+        for (int side = 0; side < 2; side++) begin
+          bit ahead = 1'b0;
+          bit on = 1'b0;
+          foreach (walk_splits[i]) begin
+            int offset = delay_low - walk_splits[i].split;
+            if (walk_splits[i].counter != counter || walk_splits[i].clear != side)
+              continue;
+            ahead |= offset == -1;
+            on |= offset == 0;
+            low = offset < low ? offset : low;
+            high = offset > high ? offset : high;
+          end
+          if (!ahead || !on)
+            fail($sformatf("%s: no walk event at the edge before or at the %s of HOLD", name, side ? "clear" : "set"));
+        end
+      end
+      $display("cycle %0d: walks counted %0d %0d %0d %0d edges after acceptance, NOFREE decisions %0d, events %0d to %0d edges from W and C",
+               now(), miss_delay_low[0], miss_delay_low[1], miss_delay_low[2], miss_delay_low[3],
+               u_ref.nofree_delay_low, low, high);
+      check_hold_resets();
     endtask
 
     // Read one page over and over from one port
