// Packet buffer testbench

`timescale 1ns / 1ps

module pbuf_tb;

  import pbuf_tb_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h5042_5546;
  localparam int CLEAR_CYCLES = 261;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FREE = 12'h00c;
  localparam logic [11:0] REG_ACCEPT = 12'h010;
  localparam logic [11:0] REG_MISS = 12'h020;
  localparam logic [11:0] REG_NOFREE = 12'h030;

  localparam logic [2:0] STATE_OFF = 3'd0;
  localparam logic [2:0] STATE_UP = 3'd1;
  localparam logic [2:0] STATE_RESET = 3'd2;
  localparam logic [2:0] STATE_ON = 3'd3;
  localparam logic [2:0] STATE_DRAIN = 3'd4;
  localparam logic [2:0] STATE_ISOLATED = 3'd5;
  localparam logic [2:0] STATE_DOWN = 3'd6;

  // Clocks
  real clk_period = 1.0;
  real pclk_period = 10.0;
  real pclk_phase = 0.0;
  real pclk_slip = 0.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic sample = 1'b0;

  // Top ports
  logic rst_n;
  logic presetn;
  logic [3:0] req_valid;
  logic [3:0] req_ready;
  logic [3:0][1:0] req_opcode;
  logic [3:0][3:0] req_context;
  logic [3:0][9:0] req_offset;
  logic [3:0][127:0] req_wdata;
  logic [3:0] rsp_valid;
  logic [3:0][1:0] rsp_status;
  logic [3:0][127:0] rsp_rdata;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [3:0] pstrb;
  logic [2:0] pprot;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic sw_pwr_req;
  logic sw_pwr_ack;
  logic test_mode;
  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  // Bench state
  logic judge = 1'b0;
  logic pjudge = 1'b0;
  logic usable_sure = 1'b0;
  logic unusable_sure = 1'b1;
  logic rail_dropped;
  string test_name;
  int unsigned seed = 1;
  int unsigned errors = 0;
  longint watchdog_cycles = 200000;

  stimulus_t stimulus [4][$];
  longint sent_total = 0;

  jessamine_pbuf dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .eng0_req_valid(req_valid[0]),
    .eng0_req_ready(req_ready[0]),
    .eng0_req_opcode(req_opcode[0]),
    .eng0_req_context(req_context[0]),
    .eng0_req_offset(req_offset[0]),
    .eng0_req_wdata(req_wdata[0]),
    .eng0_rsp_valid(rsp_valid[0]),
    .eng0_rsp_status(rsp_status[0]),
    .eng0_rsp_rdata(rsp_rdata[0]),
    .eng1_req_valid(req_valid[1]),
    .eng1_req_ready(req_ready[1]),
    .eng1_req_opcode(req_opcode[1]),
    .eng1_req_context(req_context[1]),
    .eng1_req_offset(req_offset[1]),
    .eng1_req_wdata(req_wdata[1]),
    .eng1_rsp_valid(rsp_valid[1]),
    .eng1_rsp_status(rsp_status[1]),
    .eng1_rsp_rdata(rsp_rdata[1]),
    .eng2_req_valid(req_valid[2]),
    .eng2_req_ready(req_ready[2]),
    .eng2_req_opcode(req_opcode[2]),
    .eng2_req_context(req_context[2]),
    .eng2_req_offset(req_offset[2]),
    .eng2_req_wdata(req_wdata[2]),
    .eng2_rsp_valid(rsp_valid[2]),
    .eng2_rsp_status(rsp_status[2]),
    .eng2_rsp_rdata(rsp_rdata[2]),
    .eng3_req_valid(req_valid[3]),
    .eng3_req_ready(req_ready[3]),
    .eng3_req_opcode(req_opcode[3]),
    .eng3_req_context(req_context[3]),
    .eng3_req_offset(req_offset[3]),
    .eng3_req_wdata(req_wdata[3]),
    .eng3_rsp_valid(rsp_valid[3]),
    .eng3_rsp_status(rsp_status[3]),
    .eng3_rsp_rdata(rsp_rdata[3]),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .pprot(pprot),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .sw_pwr_req(sw_pwr_req),
    .sw_pwr_ack(sw_pwr_ack),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  pbuf_ref u_ref (
    .sample(sample),
    .rst_n(rst_n),
    .judge(judge),
    .usable_sure(usable_sure),
    .unusable_sure(unusable_sure),
    .rail_dropped(rail_dropped),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_opcode(req_opcode),
    .req_context(req_context),
    .req_offset(req_offset),
    .req_wdata(req_wdata),
    .rsp_valid(rsp_valid),
    .rsp_status(rsp_status),
    .rsp_rdata(rsp_rdata)
  );

  pbuf_power_ctl u_power (
    .sample(sample),
    .rst_n(rst_n),
    .judge(judge),
    .sw_pwr_req(sw_pwr_req),
    .sw_pwr_ack(sw_pwr_ack),
    .rail_dropped(rail_dropped)
  );

  // Generate the clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    pclk_phase = real'((seed * 37) % 97) / 10.0 + 0.05;
    #(pclk_phase);
    forever begin
      #(pclk_period / 2.0 + pclk_slip);
      pclk_slip = 0.0;
      pclk = ~pclk;
    end
  end

  // Count rising clk edges, to place a core reset against an APB access
  longint clk_edges = 0;

  always @(posedge clk)
    clk_edges++;

  // Time the clk edges and count the pclk falls, to start an access at a given phase of pclk against clk
  realtime clk_rise = 0.0;
  realtime clk_cycle = 0.0;
  longint pclk_falls = 0;

  always @(posedge clk) begin
    clk_cycle = $realtime - clk_rise;
    clk_rise = $realtime;
  end

  always @(negedge pclk)
    pclk_falls++;

  // Strobe the monitors late in each clk cycle, when every output has settled
  always @(negedge clk) begin
    #(clk_period / 4.0);
    sample = 1'b1;
    #(clk_period / 8.0);
    sample = 1'b0;
  end

  function automatic longint now();
    return u_ref.cycle;
  endfunction

  // Report a bench failure
  function automatic void fail(string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", now(), text);
  endfunction

  function automatic int total_errors();
    return errors + u_ref.errors + u_power.rule_breaks + monitor_errors;
  endfunction

  // Engine port driver

  function automatic logic [127:0] random_line();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Drive the head of each queue, and fill idle fields with noise
  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (stimulus[k].size() > 0) begin
        req_valid[k] = 1'b1;
        req_opcode[k] = stimulus[k][0].opcode;
        req_context[k] = stimulus[k][0].context_id;
        req_offset[k] = {stimulus[k][0].vpage, stimulus[k][0].line};
        req_wdata[k] = stimulus[k][0].wdata;

        // Ready comes from a flip-flop, so it already tells whether the next edge takes the request
        if (req_ready[k] === 1'b1)
          void'(stimulus[k].pop_front());
      end else begin
        req_valid[k] = 1'b0;
        req_opcode[k] = 2'($urandom);
        req_context[k] = 4'($urandom);
        req_offset[k] = 10'($urandom);
        req_wdata[k] = random_line();
      end
    end
  end

  function automatic bit ports_idle();
    longint taken = 0;
    for (int k = 0; k < 4; k++) begin
      if (stimulus[k].size() > 0)
        return 1'b0;
      taken += u_ref.accepted[k];
    end
    return taken == sent_total && u_ref.open_requests() == 0;
  endfunction

  // Tell the SRAM model when no request has been open for a few cycles
  int quiet_samples = 0;

  always @(posedge sample) begin
    quiet_samples = judge && rst_n === 1'b1 && ports_idle() ? quiet_samples + 1 : 0;
    quiet = quiet_samples >= 4;
  end

  function automatic void clear_results();
    for (int k = 0; k < 4; k++)
      u_ref.results[k].delete();
  endfunction

  // Take the answers of one port, oldest first
  function automatic void take_results(int port, ref request_t list [$]);
    list = u_ref.results[port];
    u_ref.results[port].delete();
  endfunction

  // APB master

  // Pin values that the steps set, copied to the pins by module code
  logic pin_sel = 1'b0;
  logic pin_enable = 1'b0;
  logic pin_write = 1'b0;
  logic [11:0] pin_addr = '0;
  logic [31:0] pin_wdata = '0;
  logic [3:0] pin_strb = '0;
  logic [2:0] pin_prot = '0;
  event pin_drive;

  // Copy from a module process, because the simulator does not settle logic behind a pin that a class writes
  always @(pin_drive) begin
    psel = pin_sel;
    penable = pin_enable;
    pwrite = pin_write;
    paddr = pin_addr;
    pwdata = pin_wdata;
    pstrb = pin_strb;
    pprot = pin_prot;
  end

  logic shadow_power = 1'b1;
  logic shadow_isolate = 1'b0;
  logic shadow_hold = 1'b0;
  logic ctrl_busy = 1'b0;
  longint ctrl_age = 0;
  int apb_longest = 0;
  int apb_shortest = 1000;

  // Counter values expected from the model's counts since the last load or reset
  longint count_base [5] = '{0, 0, 0, 0, 0};
  logic [31:0] count_loaded [5] = '{0, 0, 0, 0, 0};

  function automatic longint model_count(int index);
    return longint'(u_ref.counted[index]);
  endfunction

  function automatic logic [31:0] expected_count(int index);
    return count_loaded[index] + 32'(model_count(index) - count_base[index]);
  endfunction

  function automatic logic [31:0] free_pages_word(int lower, int upper);
    return {17'd0, 7'(upper), 1'b0, 7'(lower)};
  endfunction

  // Power knowledge for the model

  bit ack_low_seen = 1'b0;
  longint ack_high_cycles = 0;
  longint ack_low_cycles = 0;
  longint req_low_cycles = 0;
  longint since_reset = 0;
  logic req_before = 1'b0;

  always @(posedge sample) begin
    ctrl_age = ctrl_age + 1;
    if (!rst_n) begin
      since_reset = 0;
      for (int i = 0; i < 5; i++) begin
        count_base[i] = model_count(i);
        count_loaded[i] = '0;
      end
      ack_low_seen = 1'b0;
      shadow_power = 1'b1;
      shadow_isolate = 1'b0;
      shadow_hold = 1'b0;
    end else begin
      since_reset = since_reset + 1;
    end

    // A fallen request needs a full power cycle before the domain is usable
    if (req_before === 1'b1 && sw_pwr_req === 1'b0)
      ack_low_seen = 1'b0;
    req_before = sw_pwr_req;
    if (rst_n && sw_pwr_ack === 1'b0)
      ack_low_seen = 1'b1;

    ack_high_cycles = sw_pwr_ack ? ack_high_cycles + 1 : 0;
    ack_low_cycles = sw_pwr_ack ? 0 : ack_low_cycles + 1;
    req_low_cycles = sw_pwr_req === 1'b0 ? req_low_cycles + 1 : 0;

    usable_sure = rst_n && since_reset > 8 && ack_low_seen && sw_pwr_req === 1'b1 && ack_high_cycles >= 32
                  && !ctrl_busy && ctrl_age >= 32 && shadow_power && !shadow_isolate;
    unusable_sure = !rst_n || since_reset <= 8 || !ack_low_seen || ack_low_cycles >= 2 || req_low_cycles >= 2
                    || (sw_pwr_ack && ack_high_cycles <= 8)
                    || (!ctrl_busy && ctrl_age >= 4 && (!shadow_power || shadow_isolate));
  end

  // Edge at which pready last rose, numbered as acceptances are
  longint pready_rise = -1;

  always @(posedge pready)
    pready_rise = now();

  // Edge at which the logic first sees the rail's acknowledge, numbered as acceptances are
  longint ack_rise_edge = -1;

  always @(posedge sw_pwr_ack)
    ack_rise_edge = now() - 1;

  // Resets

  longint reset_asserted_at = -1;
  longint reset_released_at = -1;
  longint first_ready_at = -1;
  int clear_cycles = -1;
  int preset_low = 0;
  int preset_high = 0;

  typedef enum int {SERVED_BEFORE, NOT_SERVED_BEFORE, BOUNDARY} reset_class_t;

  // Check that no port accepts while its logic is in reset or clearing
  always @(posedge sample) begin
    if (!rst_n) begin
      if (reset_asserted_at < 0 || reset_released_at >= reset_asserted_at)
        reset_asserted_at = now();
      first_ready_at = -1;
    end else if (reset_asserted_at >= 0 && reset_released_at < reset_asserted_at) begin
      reset_released_at = now();
    end

    if (judge && reset_asserted_at >= 0) begin
      bit locked;
      locked = !rst_n ? now() >= reset_asserted_at + 3 : now() < reset_released_at + CLEAR_CYCLES;
      if (locked && req_ready !== 4'b0000)
        fail($sformatf("req_ready %b while the core is in reset or clearing", req_ready));
      if (rst_n && first_ready_at < 0 && req_ready !== 4'b0000) begin
        first_ready_at = now();
        clear_cycles = int'(first_ready_at - reset_released_at);
        $display("cycle %0d: ports ready %0d cycles after rst_n rose", now(), clear_cycles);
        if (req_ready !== 4'b1111 || clear_cycles != CLEAR_CYCLES)
          fail($sformatf("req_ready %b after %0d cycles, expected all ports after %0d", req_ready, clear_cycles,
                         CLEAR_CYCLES));
      end
      if (rst_n && first_ready_at < 0 && now() == reset_released_at + CLEAR_CYCLES + 40)
        fail("ports not ready after the page-table clear");
    end
  end

  always @(negedge pclk) begin
    #(pclk_period / 4.0);
    preset_low = presetn ? 0 : preset_low + 1;
    preset_high = presetn ? preset_high + 1 : 0;
    if (preset_low >= 3)
      pjudge = 1'b1;
    if (pjudge && preset_low >= 4 && pready !== 1'b0)
      fail($sformatf("pready %b while presetn is asserted", pready));
  end

  // Count the rising edges after the last fall and rise of each reset pin, the first edge after a fall being 1
  int core_fall_edges = -1;
  int core_rise_edges = -1;
  int apb_fall_edges = -1;
  int apb_rise_edges = -1;
  longint early_transfers [3] = '{0, 0, 0};

  always @(negedge rst_n)
    if (judge) begin
      core_fall_edges = 0;
      core_rise_edges = -1;
    end

  always @(posedge rst_n)
    if (core_fall_edges >= 0)
      core_rise_edges = 0;

  always @(posedge clk) begin
    if (core_fall_edges >= 0)
      core_fall_edges++;
    if (core_rise_edges >= 0)
      core_rise_edges++;
  end

  // Check the engine ports from the third clk edge after rst_n falls to the end of the page-table clear
  // The edge that a sample precedes is the one that takes the transfer, and the response shown follows the edge
  // before it. The logic sees the reset from the second edge, so the third edge must take nothing.
  always @(posedge sample) begin
    if (core_fall_edges >= 0) begin
      int next_edge;
      bit cleared;
      next_edge = core_fall_edges + 1;
      cleared = core_rise_edges >= CLEAR_CYCLES;
      if (next_edge <= 2)
        for (int k = 0; k < 4; k++)
          if (req_valid[k] === 1'b1 && req_ready[k] === 1'b1)
            early_transfers[next_edge]++;
      if (!cleared && next_edge >= 3 && req_ready !== 4'b0000)
        fail($sformatf("req_ready %b with req_valid %b for clk edge %0d after rst_n fell%s, expected low while the core is in reset",
                       req_ready, req_valid, next_edge,
                       core_rise_edges < 0 ? "" : $sformatf(" (edge %0d after it rose)", core_rise_edges + 1)));
      if (!cleared && core_fall_edges >= 3 && rsp_valid !== 4'b0000)
        fail($sformatf("rsp_valid %b after clk edge %0d from the fall of rst_n, expected low while the core is in reset",
                       rsp_valid, core_fall_edges));
      if (cleared)
        core_fall_edges = -1;
    end
  end

  always @(negedge presetn)
    if (judge) begin
      apb_fall_edges = 0;
      apb_rise_edges = -1;
    end

  always @(posedge presetn)
    if (apb_fall_edges >= 0)
      apb_rise_edges = 0;

  always @(posedge pclk) begin
    if (apb_fall_edges >= 0)
      apb_fall_edges++;
    if (apb_rise_edges >= 0)
      apb_rise_edges++;
  end

  // Check pready at each pclk edge from the third after presetn falls to the fourth after it rises
  always @(negedge pclk) begin
    #(pclk_period / 4.0);
    if (apb_fall_edges >= 0) begin
      int next_edge;
      next_edge = apb_fall_edges + 1;
      if (next_edge >= 3 && pready !== 1'b0)
        fail($sformatf("pready %b for pclk edge %0d after presetn fell%s, expected low while the APB side is in reset",
                       pready, next_edge,
                       apb_rise_edges < 0 ? "" : $sformatf(" (edge %0d after it rose)", apb_rise_edges + 1)));
      if (apb_rise_edges >= 3)
        apb_fall_edges = -1;
    end
  end

  // Pages started by each streaming port
  int stream_pages [4] = '{0, 0, 0, 0};

  function automatic void forget(ref int mapped [$], input int page);
    foreach (mapped[i])
      if (mapped[i] == page) begin
        mapped.delete(i);
        return;
      end
  endfunction

  // Count edges from the one that accepts a request to the one that loads its response
  function automatic int latency_of(request_t answer);
    return int'(answer.respond - answer.accept) - 1;
  endfunction

  // Pick among contexts 0 to 11, since the directed race cases keep 12 to 15 for themselves
  function automatic int unused_page(ref int mapped [$]);
    int page;
    do
      page = $urandom % 768;
    while (page inside {mapped});
    return page;
  endfunction

  // Pages that the power run keeps while the domain goes down
  int power_pages [$];
  int power_lower [$];
  int power_upper [$];
  int power_kept [$];
  bit background_on = 1'b0;

  // Test steps, kept in a class so that every call site shares one copy
  class bench_steps;

    task automatic send(int port, logic [1:0] opcode, logic [3:0] context_id, logic [5:0] vpage, logic [3:0] line,
                        logic [127:0] wdata);
      stimulus_t s;
      s.opcode = opcode;
      s.context_id = context_id;
      s.vpage = vpage;
      s.line = line;
      s.wdata = wdata;
      stimulus[port].push_back(s);
      sent_total++;
    endtask

    // Wait until every request has been answered and checked
    task automatic wait_quiet(int limit = 20000);
      longint start = now();
      while (!ports_idle()) begin
        @(negedge clk);
        if (now() - start > limit) begin
          fail($sformatf("ports still busy after %0d cycles (queued %0d %0d %0d %0d, open %0d)", limit,
                         stimulus[0].size(), stimulus[1].size(), stimulus[2].size(), stimulus[3].size(),
                         u_ref.open_requests()));
          finish_run();
        end
      end
      repeat (2) @(negedge clk);
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                input logic [3:0] strb, output logic [31:0] rdata, output logic error,
                                output bit completed);
      int waited = 0;
      bit settled;
      completed = 1'b0;
      rdata = '0;
      error = 1'b0;
      if (write && addr[11:2] == REG_CTRL[11:2])
        ctrl_busy = 1'b1;

      // Hold back the counts of events that a change of HOLD may reach until its edge is found
      if (write && addr[11:2] == REG_CTRL[11:2] && strb[0] && wdata[2] !== shadow_hold)
        u_ref.hold_pending(now());

      // Setup phase
      @(negedge pclk);
      settled = preset_high >= 8;
      pin_sel = 1'b1;
      pin_enable = 1'b0;
      pin_write = write;
      pin_addr = addr;
      pin_wdata = wdata;
      pin_strb = strb;
      pin_prot = 3'($urandom);
      -> pin_drive;

      // Access phase
      @(negedge pclk);
      pin_enable = 1'b1;
      -> pin_drive;
      forever begin
        #(pclk_period / 4.0);
        if (!presetn)
          break;
        if ($isunknown(pready)) begin
          fail($sformatf("pready unknown in a transfer to %h", addr));
        end else if (pready) begin
          rdata = prdata;
          error = pslverr;
          completed = 1'b1;
          if ($isunknown(pslverr) || (!write && $isunknown(prdata)))
            fail($sformatf("unknown APB answer from %h: prdata %h pslverr %b", addr, prdata, pslverr));
          if (write && prdata !== 32'h0)
            fail($sformatf("prdata %h on a write to %h", prdata, addr));
          if (waited + 2 > apb_longest)
            apb_longest = waited + 2;
          if (waited + 2 < apb_shortest)
            apb_shortest = waited + 2;
          break;
        end
        waited++;
        if (waited > 2000) begin
          fail($sformatf("APB transfer to %h never completed", addr));
          finish_run();
        end
        @(negedge pclk);

        // Change the request fields in each wait state, which the slave must ignore once it has taken the
        // access. Right after presetn the access is taken later, as a new one, so the fields stay.
        if (settled) begin
          pin_write = 1'($urandom);
          pin_addr = 12'($urandom);
          pin_wdata = $urandom;
          pin_strb = 4'($urandom);
          -> pin_drive;
        end
      end

      // Idle after the completing edge
      @(negedge pclk);
      pin_sel = 1'b0;
      pin_enable = 1'b0;
      pin_wdata = $urandom;
      pin_addr = 12'($urandom);
      -> pin_drive;
      if (write && addr[11:2] == REG_CTRL[11:2]) begin
        if (completed && strb[0]) begin
          shadow_power = wdata[0];
          shadow_isolate = wdata[1];
          shadow_hold = wdata[2];
        end
        ctrl_busy = 1'b0;
        ctrl_age = 0;
      end
    endtask

    task automatic apb_write(logic [11:0] addr, logic [31:0] wdata, logic [3:0] strb = 4'hf,
                             bit expect_error = 1'b0);
      logic [31:0] rdata;
      logic error;
      bit completed;
      apb_transfer(1'b1, addr, wdata, strb, rdata, error, completed);
      if (completed && error !== expect_error)
        fail($sformatf("APB write to %h: pslverr %b, expected %b", addr, error, expect_error));

      // Follow loads of the counters that the model also counts
      if (completed && (addr[11:2] inside {[REG_ACCEPT[11:2] : REG_ACCEPT[11:2] + 3]} || addr[11:2] == REG_NOFREE[11:2]))
        begin
          int index = addr[11:2] == REG_NOFREE[11:2] ? 4 : addr[3:2];
          logic [31:0] value = expected_count(index);
          for (int b = 0; b < 4; b++)
            if (strb[b])
              value[8 * b +: 8] = wdata[8 * b +: 8];
          count_loaded[index] = value;
          count_base[index] = model_count(index);
        end
    endtask

    task automatic apb_read(logic [11:0] addr, output logic [31:0] rdata, input bit expect_error = 1'b0);
      logic error;
      bit completed;
      apb_transfer(1'b0, addr, 32'h0, 4'h0, rdata, error, completed);
      if (completed && error !== expect_error)
        fail($sformatf("APB read of %h: pslverr %b, expected %b", addr, error, expect_error));
    endtask

    task automatic apb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
      logic [31:0] rdata;
      apb_read(addr, rdata);
      if ((rdata & mask) !== (expected & mask))
        fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, rdata, expected, mask));
    endtask

    // Poll STATUS until the power state is reached
    task automatic wait_state(logic [2:0] state, int limit = 3000);
      logic [31:0] value;
      longint start = now();
      forever begin
        apb_read(REG_STATUS, value);
        if (value[2:0] == state)
          break;
        if (now() - start > limit) begin
          fail($sformatf("STATUS.STATE stayed at %0d, waiting for %0d", value[2:0], state));
          finish_run();
        end
      end
      $display("cycle %0d: power state %0d", now(), state);
    endtask

    // Poll FREE until the two halves hold this many free pages, and check that it stays there
    task automatic wait_free_total(int total, int limit = 400);
      logic [31:0] value;
      longint start = now();
      forever begin
        apb_read(REG_FREE, value);
        if (value[6:0] + value[14:8] >= total)
          break;
        if (now() - start > limit)
          break;
      end
      wait_cycles(30);
      apb_read(REG_FREE, value);
      if (int'(value[6:0]) + int'(value[14:8]) != total)
        fail($sformatf("FREE holds %0d pages, expected %0d", int'(value[6:0]) + int'(value[14:8]), total));
    endtask

    // Poll FREE until quarantine has drained
    task automatic wait_free(int lower, int upper, int limit = 2000);
      logic [31:0] value;
      longint start = now();
      forever begin
        apb_read(REG_FREE, value);
        if ((value & 32'h7f7f) == free_pages_word(lower, upper))
          break;
        if (now() - start > limit) begin
          fail($sformatf("FREE reads %0d lower and %0d upper, expected %0d and %0d", value[6:0], value[14:8],
                         lower, upper));
          break;
        end
      end
    endtask

    task automatic core_reset(int cycles = 8, bit drop_queued = 1'b0);
      @(negedge clk);
      rst_n = 1'b0;
      if (drop_queued)
        for (int k = 0; k < 4; k++) begin
          sent_total -= stimulus[k].size();
          stimulus[k].delete();
        end
      $display("cycle %0d: rst_n asserted for %0d cycles", now(), cycles);
      repeat (cycles) @(negedge clk);
      rst_n = 1'b1;
    endtask

    task automatic apb_reset(int cycles = 4, bit at_once = 1'b0);
      if (!at_once)
        @(negedge pclk);
      presetn = 1'b0;
      $display("cycle %0d: presetn asserted for %0d pclk cycles", now(), cycles);
      repeat (cycles) @(negedge pclk);
      presetn = 1'b1;
    endtask

    // Wait for the ports after a core reset
    task automatic wait_ready(int limit = 1000);
      longint start = now();
      while (req_ready !== 4'b1111 || !rst_n) begin
        @(negedge clk);
        if (now() - start > limit) begin
          fail("ports never became ready");
          finish_run();
        end
      end
    endtask

    task automatic wait_usable(int limit = 3000);
      longint start = now();
      while (!usable_sure) begin
        @(negedge clk);
        if (now() - start > limit) begin
          fail("domain never became usable");
          finish_run();
        end
      end
    endtask

    // Start from power-on with both resets asserted
    task automatic power_on();
      rst_n = 1'b0;
      presetn = 1'b0;
      pin_sel = 1'b0;
      pin_enable = 1'b0;
      pin_write = 1'b0;
      pin_addr = '0;
      pin_wdata = '0;
      pin_strb = '0;
      pin_prot = '0;
      -> pin_drive;
      test_mode = 1'b0;
      scan_en = 1'b0;
      scan_in = '0;
      req_valid = '0;
      repeat (6) @(negedge clk);
      judge = 1'b1;
      repeat (6) @(negedge clk);
      rst_n = 1'b1;
      repeat (5) @(negedge pclk);
      presetn = 1'b1;
      wait_ready();
      apb_expect(REG_ID, ID_VALUE);
    endtask

    // Write every line of a page, read it back and free it
    task automatic page_cycle(int port, logic [3:0] context_id, logic [5:0] vpage, bit read_back);
      for (int l = 0; l < 16; l++)
        send(port, OP_WRITE, context_id, vpage, l[3:0], random_line());
      if (read_back)
        for (int l = 0; l < 16; l++)
          send(port, OP_READ, context_id, vpage, l[3:0], random_line());
      send(port, OP_FREE, context_id, vpage, 4'd0, random_line());
    endtask

    // Stream fresh pages on one port until the stop cycle
    task automatic stream_port(int port, bit read_back, longint stop_at);
      int recent [$];
      while (now() < stop_at) begin
        if (stimulus[port].size() < 12) begin
          logic [3:0] context_id = 4'(port + 4 * ($urandom % 4));
          int vpage;
          do
            vpage = $urandom % 64;
          while (vpage inside {recent});
          recent.push_back(vpage);
          if (recent.size() > 8)
            void'(recent.pop_front());
          page_cycle(port, context_id, 6'(vpage), read_back);
          stream_pages[port]++;
        end else begin
          @(negedge clk);
        end
      end
    endtask

    // Check the registers that count the traffic seen so far
    task automatic check_counters();
      if (u_ref.open_events() > 0)
        fail($sformatf("%0d counter events wait for the edge of a HOLD change", u_ref.open_events()));
      for (int k = 0; k < 4; k++)
        apb_expect(REG_ACCEPT + 12'(4 * k), expected_count(k));
      apb_expect(REG_NOFREE, expected_count(4));
    endtask

    task automatic run_stream(bit read_back);
      longint stop_at;
      real figure;
      power_on();
      wait_usable();
      u_ref.keep_results = 1'b0;
      $display("cycle %0d: streaming %s on four ports", now(), read_back ? "write, read back, free" : "write, free");
      stop_at = now() + 10200;
      u_ref.open_window(10000);
      fork
        stream_port(0, read_back, stop_at);
        stream_port(1, read_back, stop_at);
        stream_port(2, read_back, stop_at);
        stream_port(3, read_back, stop_at);
        begin
          while (now() < stop_at) begin
            wait_cycles(2000);
            $display("cycle %0d: %0d lines moved in the window", now(), u_ref.window_lines);
          end
        end
      join
      wait_quiet();
      figure = real'(u_ref.window_lines) / 10000.0;
      $display("pages per port: %0d %0d %0d %0d", stream_pages[0], stream_pages[1], stream_pages[2], stream_pages[3]);
      if (read_back)
        $display("FIGURE lines_per_cycle %.3f", figure);
      else
        $display("FIGURE write_lines_per_cycle %.3f", figure);
      if (figure < 2.5)
        $display("note: %.3f lines a cycle is under the goal of 2.5", figure);
      check_counters();
      wait_free(64, 64);
      for (int k = 0; k < 4; k++) begin
        logic [31:0] misses;
        apb_read(REG_MISS + 12'(4 * k), misses);
        if (misses < stream_pages[k] || misses > 3 * stream_pages[k])
          fail($sformatf("MISS%0d reads %0d for %0d pages", k, misses, stream_pages[k]));
      end
    endtask

    // Isolated hit reads on every port to every bank
    task automatic run_latency();
      int worst = 0;
      request_t answers [$];
      logic [31:0] value;
      power_on();
      wait_usable();

      // Map one lower and one upper page
      for (int p = 0; p < 2; p++) begin
        for (int l = 0; l < 4; l++)
          send(0, OP_WRITE, 4'd5, 6'(p), l[3:0], random_line());
        wait_quiet();
      end
      apb_read(REG_FREE, value);
      if ((value & 32'h7f7f) !== free_pages_word(63, 63))
        fail($sformatf("two first writes did not take one page of each half: FREE %h", value));

      // Load every port's cache
      for (int k = 0; k < 4; k++)
        for (int p = 0; p < 2; p++)
          send(k, OP_READ, 4'd5, 6'(p), 4'd0, 128'd0);
      wait_quiet();
      clear_results();

      // Read each bank alone from each port
      for (int k = 0; k < 4; k++) begin
        for (int p = 0; p < 2; p++) begin
          for (int l = 0; l < 4; l++) begin
            request_t answer;
            int latency;
            single(k, OP_READ, 5 * 64 + p, l[3:0], answer);
            latency = latency_of(answer);
            if (latency > worst)
              worst = latency;
            if (answer.status != 2'd0 || latency != 6)
              fail($sformatf("port %0d page %0d line %0d: read answered %0d after %0d cycles, expected 0 after 6",
                             k, p, l, answer.status, latency));
          end
        end
      end

      // Time hit writes, reserved opcodes and frees the same way
      for (int k = 0; k < 4; k++) begin
        for (int n = 0; n < 8; n++) begin
          request_t answer;
          logic [1:0] opcode = n < 4 ? OP_WRITE : n < 6 ? OP_RESERVED : OP_FREE;
          int page = opcode == OP_FREE ? 5 * 64 + 40 + n : 5 * 64 + n % 2;
          single(k, opcode, page, 4'(n), answer);
          if (latency_of(answer) != 6)
            fail($sformatf("port %0d op %0d answered after %0d cycles, expected 6", k, opcode, latency_of(answer)));
        end
      end

      // Read four different banks from four ports at once
      for (int shift = 0; shift < 8; shift++) begin
        for (int k = 0; k < 4; k++) begin
          int bank = (k + shift) % 8;
          send(k, OP_READ, 4'd5, 6'(bank / 4), 4'(bank % 4), 128'd0);
        end
        wait_quiet();
        for (int k = 0; k < 4; k++) begin
          take_results(k, answers);
          foreach (answers[i]) begin
            int latency = latency_of(answers[i]);
            if (latency > worst)
              worst = latency;
            if (latency != 6)
              fail($sformatf("port %0d shift %0d: answered after %0d cycles, expected 6", k, shift, latency));
          end
        end
      end
      $display("FIGURE read_latency_cycles %0d", worst);
    endtask

    // Random mixed traffic on a few shared pages
    task automatic random_port(int port, longint stop_at);
      while (now() < stop_at) begin
        if (stimulus[port].size() < 4) begin
          int pick = $urandom % 100;
          logic [1:0] opcode = pick < 45 ? OP_READ : pick < 88 ? OP_WRITE : pick < 97 ? OP_FREE : OP_RESERVED;
          logic [3:0] context_id = 4'($urandom % 2 * 9);
          logic [5:0] vpage = 6'($urandom % 8 + (($urandom % 4 == 0) ? 4 : 0));
          send(port, opcode, context_id, vpage, 4'($urandom), random_line());
          if ($urandom % 4 == 0)
            wait_cycles($urandom % 6);
        end else begin
          @(negedge clk);
        end
      end
    endtask

    task automatic run_random();
      longint stop_at;
      power_on();
      wait_usable();
      stop_at = now() + 6000;
      u_ref.keep_results = 1'b0;
      $display("cycle %0d: random traffic on shared pages", now());
      fork
        random_port(0, stop_at);
        random_port(1, stop_at);
        random_port(2, stop_at);
        random_port(3, stop_at);
        begin
          while (now() < stop_at) begin
            logic [31:0] value;
            apb_read(REG_ACCEPT + 12'(4 * ($urandom % 4)), value);
            apb_read(REG_STATUS, value);
            if (value[2:0] !== STATE_ON)
              fail($sformatf("STATUS %h while the domain should be on", value));
            wait_cycles(200);
          end
        end
      join
      wait_quiet();
      $display("cycle %0d: %0d requests checked", now(), u_ref.checked);
      check_counters();
    endtask

    // Map pages until both halves are full
    task automatic map_pages(int count, ref int mapped [$], input bit expect_done = 1'b1);
      request_t answers [$];
      int fresh [$];
      clear_results();
      while (fresh.size() < count) begin
        int page = $urandom % 768;
        if (!(page inside {mapped}) && !(page inside {fresh}))
          fresh.push_back(page);
      end
      foreach (fresh[i])
        send(i % 4, OP_WRITE, 4'(fresh[i] / 64), 6'(fresh[i] % 64), 4'd0, random_line());
      wait_quiet();
      for (int k = 0; k < 4; k++) begin
        take_results(k, answers);
        foreach (answers[i]) begin
          if (expect_done && answers[i].status != 2'd0)
            fail($sformatf("first write of page %0d answered %0d", {answers[i].context_id, answers[i].vpage},
                           answers[i].status));
          if (answers[i].status == 2'd0)
            mapped.push_back({answers[i].context_id, answers[i].vpage});
        end
      end
    endtask

    // Send one request and return its answer
    task automatic single(int port, logic [1:0] opcode, int page, logic [3:0] line, output request_t answer);
      logic [127:0] token = random_line();
      send(port, opcode, 4'(page / 64), 6'(page % 64), line, token);
      collect(token, answer);
    endtask

    // Wait for the answer to the request that carried this data
    task automatic collect(logic [127:0] token, output request_t answer, input int limit = 5000);
      longint start = now();
      while (!u_ref.by_token.exists(token)) begin
        @(negedge clk);
        if (now() - start > limit) begin
          fail($sformatf("no answer to request %h after %0d cycles", token, limit));
          finish_run();
        end
      end
      answer = u_ref.by_token[token];
      u_ref.by_token.delete(token);
    endtask

    // Free pages, exhaustion and fallback between halves
    task automatic run_exhaust();
      int mapped [$];
      int lower [$];
      int upper [$];
      request_t answer;
      request_t answers [$];
      logic [31:0] value;
      power_on();
      wait_usable();

      // Fill both halves
      $display("cycle %0d: mapping 128 pages", now());
      map_pages(128, mapped);
      wait_free(0, 0);
      apb_write(REG_NOFREE, 32'hffff_fffe);
      for (int k = 0; k < 4; k++) begin
        single(k, OP_WRITE, unused_page(mapped), 4'd1, answer);
        if (answer.status != 2'd2)
          fail($sformatf("first write with no free page answered %0d", answer.status));
      end
      apb_expect(REG_NOFREE, 32'h0000_0002);

      // Sort the pages by half while isolated
      apb_write(REG_CTRL, 32'h3);
      wait_state(STATE_ISOLATED);
      clear_results();
      foreach (mapped[i])
        send(i % 4, OP_READ, 4'(mapped[i] / 64), 6'(mapped[i] % 64), 4'd0, 128'd0);
      wait_quiet();
      for (int k = 0; k < 4; k++) begin
        take_results(k, answers);
        foreach (answers[i]) begin
          int page = {answers[i].context_id, answers[i].vpage};
          if (answers[i].status == 2'd0)
            lower.push_back(page);
          else if (answers[i].status == 2'd3)
            upper.push_back(page);
          else
            fail($sformatf("read of mapped page %0d while isolated answered %0d", page, answers[i].status));
        end
      end
      $display("cycle %0d: %0d lower and %0d upper pages", now(), lower.size(), upper.size());
      if (lower.size() != 64 || upper.size() != 64) begin
        fail("the halves do not hold 64 pages each");
        finish_run();
      end

      // Leave one page free at a time, so that every physical page is found alone in its half
      $display("cycle %0d: one free lower page at a time", now());
      for (int i = 0; i < 64; i++) begin
        int page = unused_page(mapped);
        single(i % 4, OP_FREE, lower[i], 4'd0, answer);
        forget(mapped, lower[i]);
        wait_free(1, 0);
        single((i + 1) % 4, OP_WRITE, page, 4'd0, answer);
        if (answer.status != 2'd0)
          fail($sformatf("first write with one lower page free answered %0d", answer.status));
        mapped.push_back(page);
        lower[i] = page;
      end
      apb_write(REG_CTRL, 32'h1);
      wait_state(STATE_ON);
      wait_usable();
      $display("cycle %0d: one free upper page at a time", now());
      for (int i = 0; i < 64; i++) begin
        int page = unused_page(mapped);
        single(i % 4, OP_FREE, upper[i], 4'd0, answer);
        forget(mapped, upper[i]);
        wait_free(0, 1);
        single((i + 1) % 4, OP_WRITE, page, 4'd0, answer);
        if (answer.status != 2'd0)
          fail($sformatf("first write with one upper page free answered %0d", answer.status));
        mapped.push_back(page);
        upper[i] = page;
      end
      apb_write(REG_CTRL, 32'h3);
      wait_state(STATE_ISOLATED);

      // Exhaust the lower half while the upper one is disabled
      $display("cycle %0d: freeing 28 lower and 10 upper pages while isolated", now());
      clear_results();
      for (int i = 0; i < 38; i++) begin
        int page = i < 28 ? lower[i] : upper[i - 28];
        send(i % 4, OP_FREE, 4'(page / 64), 6'(page % 64), 4'd0, random_line());
      end
      wait_quiet();
      for (int i = 0; i < 38; i++) begin
        int page = i < 28 ? lower[i] : upper[i - 28];
        forget(mapped, page);
      end
      wait_free(28, 10);
      map_pages(28, mapped);
      single(1, OP_WRITE, unused_page(mapped), 4'd2, answer);
      if (answer.status != 2'd2)
        fail($sformatf("first write with the lower half full and the upper disabled answered %0d", answer.status));

      // Fall back to the upper half once it is enabled
      apb_write(REG_CTRL, 32'h1);
      wait_state(STATE_ON);
      wait_usable();
      map_pages(10, mapped);
      wait_free(0, 0);
      single(2, OP_WRITE, unused_page(mapped), 4'd3, answer);
      if (answer.status != 2'd2)
        fail($sformatf("first write with both halves full answered %0d", answer.status));

      // Finding 7: upper half full, lower pages free, every turn must map
      $display("cycle %0d: upper half full, 28 lower pages free", now());
      for (int i = 28; i < 56; i++)
        send(i % 4, OP_FREE, 4'(lower[i] / 64), 6'(lower[i] % 64), 4'd0, random_line());
      wait_quiet();
      for (int i = 28; i < 56; i++)
        forget(mapped, lower[i]);
      wait_free(28, 0);
      for (int n = 0; n < 28; n++) begin
        int page = unused_page(mapped);
        single(n % 4, OP_WRITE, page, 4'(n), answer);
        if (answer.status != 2'd0)
          fail($sformatf("first write %0d with lower pages free answered %0d", n, answer.status));
        else
          mapped.push_back(page);
      end
      apb_expect(REG_FREE, 32'h0, 32'h7f7f);

      // A first write after another port's free waits for quarantine
      $display("cycle %0d: first writes behind frees", now());
      for (int n = 0; n < 8; n++) begin
        int victim = mapped[$urandom % mapped.size()];
        int page = unused_page(mapped);
        forget(mapped, victim);
        single(n % 4, OP_FREE, victim, 4'd0, answer);
        wait_cycles(n % 3);
        single((n + 1) % 4, OP_WRITE, page, 4'd5, answer);
        if (answer.status != 2'd0)
          fail($sformatf("first write after a free answered %0d", answer.status));
        else
          mapped.push_back(page);
      end

      // Case 5.4: the same port frees and first-writes back to back
      for (int n = 0; n < 8; n++) begin
        int victim = mapped[$urandom % mapped.size()];
        int page = unused_page(mapped);
        int port = n % 4;
        forget(mapped, victim);
        u_ref.results[port].delete();
        send(port, OP_FREE, 4'(victim / 64), 6'(victim % 64), 4'd0, random_line());
        send(port, OP_WRITE, 4'(page / 64), 6'(page % 64), 4'd6, random_line());
        wait_quiet();
        take_results(port, answers);
        if (answers.size() != 2 || answers[1].status != 2'd0)
          fail("a first write right after a free of the same port did not get the freed page");
        else
          mapped.push_back(page);
      end

      // Four ports free and first-write at once
      for (int k = 0; k < 4; k++) begin
        int victim = mapped[$urandom % mapped.size()];
        int page = unused_page(mapped);
        forget(mapped, victim);
        send(k, OP_FREE, 4'(victim / 64), 6'(victim % 64), 4'd0, random_line());
        send(k, OP_WRITE, 4'(page / 64), 6'(page % 64), 4'd7, random_line());
        mapped.push_back(page);
      end
      clear_results();
      wait_quiet();
      for (int k = 0; k < 4; k++) begin
        take_results(k, answers);
        if (answers.size() != 2 || answers[1].status != 2'd0)
          fail($sformatf("port %0d: first write behind its own free was not mapped", k));
      end
      apb_expect(REG_FREE, 32'h0, 32'h7f7f);

      // Read line 0 of every page to find aliasing
      foreach (mapped[i])
        send(i % 4, OP_READ, 4'(mapped[i] / 64), 6'(mapped[i] % 64), 4'd0, 128'd0);
      wait_quiet();
      check_counters();
    endtask

    // Stream on private contexts behind the power steps
    task automatic background(int port);
      while (background_on) begin
        if (stimulus[port].size() < 4 && rst_n) begin
          logic [3:0] context_id = 4'(12 + port);
          logic [5:0] vpage = 6'($urandom % 4);
          int pick = $urandom % 10;
          if (pick < 4)
            send(port, OP_WRITE, context_id, vpage, 4'($urandom), random_line());
          else if (pick < 8)
            send(port, OP_READ, context_id, vpage, 4'($urandom), 128'd0);
          else if (pick < 9)
            send(port, OP_FREE, context_id, vpage, 4'd0, 128'd0);
          wait_cycles($urandom % 4);
        end else begin
          @(negedge clk);
        end
      end
    endtask

    task automatic expect_status(int page, logic [1:0] opcode, logic [1:0] status, string when);
      request_t answer;
      single($urandom % 4, opcode, page, 4'($urandom), answer);

      // An upper access that overlaps the end of a power-up may already be served
      if (status == 2'd3 && !answer.unusable_window && answer.status == 2'd0)
        return;
      if (answer.status != status)
        fail($sformatf("%s: page %0d op %0d answered %0d, expected %0d", when, page, opcode, answer.status, status));
    endtask

    // Learn which half each page sits in, by reading it while the domain is isolated
    task automatic sort_pages(ref int pages [$], ref int lower [$], ref int upper [$]);
      logic [127:0] tokens [$];
      lower.delete();
      upper.delete();
      foreach (pages[i]) begin
        tokens.push_back(random_line());
        send(i % 4, OP_READ, 4'(pages[i] / 64), 6'(pages[i] % 64), 4'd0, tokens[i]);
      end
      foreach (pages[i]) begin
        request_t answer;
        collect(tokens[i], answer);
        if (answer.status == 2'd0)
          lower.push_back(pages[i]);
        else if (answer.status == 2'd3)
          upper.push_back(pages[i]);
        else
          fail($sformatf("isolated read of page %0d answered %0d", pages[i], answer.status));
      end
      $display("cycle %0d: %0d lower and %0d upper pages", now(), lower.size(), upper.size());
    endtask

    // Assert rst_n once the power sequence reaches a phase
    task automatic reset_in_phase(string phase);
      logic [31:0] value;
      $display("cycle %0d: rst_n during %s", now(), phase);
      core_reset(8);
      wait_ready();
      wait_state(STATE_ON, 3000);
      apb_expect(REG_CTRL, 32'h1);
      wait_usable();
    endtask

    task automatic wait_pins(logic req, logic ack, int limit = 2000);
      longint start = now();
      while (sw_pwr_req !== req || sw_pwr_ack !== ack) begin
        @(negedge clk);
        if (now() - start > limit) begin
          fail($sformatf("power pins never reached req %b ack %b", req, ack));
          finish_run();
        end
      end
    endtask

    // Write an upper page once a cycle on one port, each port in its own bank
    task automatic stream_upper(int port, int page, ref logic [127:0] tokens [$], ref bit running);
      int n = 0;
      while (running) begin
        if (stimulus[port].size() < 2) begin
          logic [127:0] token = random_line();
          send(port, OP_WRITE, 4'(page / 64), 6'(page % 64), 4'(4 * (n % 4) + port), token);
          tokens.push_back(token);
          n++;
        end
        @(negedge clk);
      end
    endtask

    // Check the first cycle of ON after a power-up, with the controller answering after a fixed time
    task automatic check_power_up(int delay);
      int taken [$];
      int upper_page = -1;
      logic [127:0] tokens [$];
      logic [31:0] misses [4];
      logic [31:0] value;
      bit streaming;
      int last_reset = 0;
      int first_on = 0;
      request_t answer;
      $display("cycle %0d: power-up timing with sw_pwr_ack %0d cycles after the request", now(), delay);

      // Find an upper page
      while (upper_page < 0 && taken.size() < 4) begin
        logic [31:0] free_before;
        int page = 64 * 6 + 8 * delay + taken.size();
        apb_read(REG_FREE, free_before);
        single(0, OP_WRITE, page, 4'd0, answer);
        wait_cycles(20);
        apb_read(REG_FREE, value);
        if (value[14:8] < free_before[14:8])
          upper_page = page;
        taken.push_back(page);
      end
      if (upper_page < 0) begin
        fail("no first write took an upper page");
        return;
      end

      // Cache the page on every port, then power the domain down
      for (int k = 0; k < 4; k++)
        single(k, OP_READ, upper_page, 4'(k), answer);
      apb_write(REG_CTRL, 32'h3);
      wait_state(STATE_ISOLATED);
      apb_write(REG_CTRL, 32'h2);
      wait_state(STATE_OFF);
      for (int k = 0; k < 4; k++)
        apb_read(REG_MISS + 12'(4 * k), misses[k]);

      // Power up and keep every port writing the page until well into ON
      u_power.min_delay = delay;
      u_power.max_delay = delay;
      ack_rise_edge = -1;
      streaming = 1'b1;
      fork
        apb_write(REG_CTRL, 32'h1);
        stream_upper(0, upper_page, tokens, streaming);
        stream_upper(1, upper_page, tokens, streaming);
        stream_upper(2, upper_page, tokens, streaming);
        stream_upper(3, upper_page, tokens, streaming);
        begin
          wait (ack_rise_edge >= 0);
          while (now() < ack_rise_edge + 24)
            @(negedge clk);
          streaming = 1'b0;
        end
      join
      wait_quiet();
      u_power.min_delay = 1;
      u_power.max_delay = 200;

      // RESET lasts from the edge that first sees ack high for exactly 8 cycles, and ON follows at once
      foreach (tokens[i]) begin
        longint after_ack;
        collect(tokens[i], answer);
        after_ack = answer.accept - ack_rise_edge;
        if (after_ack == 7)
          last_reset++;
        if (after_ack == 8)
          first_on++;
        if (latency_of(answer) != 6)
          fail($sformatf("port %0d: upper write at edge %0d after ack answered after %0d cycles, expected 6", answer.port,
                         after_ack, latency_of(answer)));
        if (after_ack < 8 && answer.status != 2'd3)
          fail($sformatf("port %0d: upper write at edge %0d after ack, in RESET, answered %0d, expected 3", answer.port,
                         after_ack, answer.status));
        if (after_ack >= 8 && answer.status != 2'd0)
          fail($sformatf("port %0d: upper write at edge %0d after ack, in ON, answered %0d, expected 0", answer.port,
                         after_ack, answer.status));
      end
      if (last_reset != 4 || first_on != 4)
        fail($sformatf("the writes did not cover the end of RESET on every port (%0d and %0d)", last_reset, first_on));
      for (int k = 0; k < 4; k++)
        apb_expect(REG_MISS + 12'(4 * k), misses[k]);
      $display("cycle %0d: %0d upper writes checked around edge %0d, the first of ON", now(), tokens.size(),
               ack_rise_edge + 8);

      // Read back what ON stored, then free the pages
      wait_usable();
      for (int l = 0; l < 16; l++)
        send(l % 4, OP_READ, 4'(upper_page / 64), 6'(upper_page % 64), l[3:0], random_line());
      foreach (taken[i])
        send(i % 4, OP_FREE, 4'(taken[i] / 64), 6'(taken[i] % 64), 4'd0, random_line());
      wait_quiet();
    endtask

    task automatic run_power();
      request_t answer;
      int unsigned drops_before;
      int upper_page;
      int lower_page;
      power_on();
      wait_usable();

      // Map pages of both halves and start the background
      map_pages(24, power_pages);
      foreach (power_pages[i])
        for (int l = 1; l < 16; l++)
          send(i % 4, OP_WRITE, 4'(power_pages[i] / 64), 6'(power_pages[i] % 64), l[3:0], random_line());
      wait_quiet();
      background_on = 1'b1;
      u_ref.keep_results = 1'b1;
      fork
        background(0);
        background(1);
        background(2);
        background(3);
      join_none

      // Power down: isolate, free the upper pages, clear POWER
      $display("cycle %0d: isolating the domain", now());
      apb_write(REG_CTRL, 32'h3);
      wait_state(STATE_ISOLATED);
      sort_pages(power_pages, power_lower, power_upper);
      if (power_upper.size() < 4 || power_lower.size() < 4) begin
        fail("the power run needs pages of both halves");
        finish_run();
      end
      power_kept = power_upper[0:1];
      for (int i = 2; i < power_upper.size(); i++)
        expect_status(power_upper[i], OP_FREE, 2'd0, "free while isolated");
      foreach (power_kept[i])
        expect_status(power_kept[i], OP_WRITE, 2'd3, "upper write while isolated");
      apb_expect(REG_STATUS, {25'd0, 1'b1, 1'b1, 1'b0, 1'b0, STATE_ISOLATED});
      apb_write(REG_CTRL, 32'h2);
      wait_state(STATE_OFF);
      apb_expect(REG_STATUS, {25'd0, 1'b0, 1'b0, 1'b0, 1'b0, STATE_OFF});
      if (sw_pwr_req !== 1'b0 || sw_pwr_ack !== 1'b0)
        fail("STATUS shows OFF with the handshake still up");
      foreach (power_kept[i])
        expect_status(power_kept[i], OP_READ, 2'd3, "upper read while off");
      foreach (power_lower[i])
        expect_status(power_lower[i], OP_READ, 2'd0, "lower read while off");

      // Power up with one write
      $display("cycle %0d: powering up with one CTRL write", now());
      apb_write(REG_CTRL, 32'h1);
      while (!(sw_pwr_req === 1'b1 && sw_pwr_ack === 1'b1)) begin
        foreach (power_kept[i])
          expect_status(power_kept[i], OP_READ, 2'd3, "upper read during power-up");
      end
      wait_state(STATE_ON);
      wait_usable();

      // Finding 5: freed upper pages stay unmapped across the cycle
      for (int i = 2; i < power_upper.size(); i++)
        expect_status(power_upper[i], OP_READ, 2'd1, "freed upper page after power-up");
      foreach (power_kept[i]) begin
        expect_status(power_kept[i], OP_WRITE, 2'd0, "kept upper page after power-up");
        expect_status(power_kept[i], OP_READ, 2'd0, "kept upper page after power-up");
      end
      foreach (power_lower[i])
        expect_status(power_lower[i], OP_READ, 2'd0, "lower page after power-up");

      // Case 5.2: power back up while the rail is still going down
      $display("cycle %0d: power-up written while the rail goes down", now());
      apb_write(REG_CTRL, 32'h3);
      wait_state(STATE_ISOLATED);
      u_power.min_delay = 150;
      drops_before = u_power.drops;
      apb_write(REG_CTRL, 32'h2);
      wait_pins(1'b0, 1'b1);
      apb_write(REG_CTRL, 32'h1);
      if (sw_pwr_ack !== 1'b1)
        fail("the rail fell before the power-up write; case 5.2 was not reached");
      while (!(u_power.drops > drops_before && sw_pwr_req === 1'b1 && sw_pwr_ack === 1'b1)) begin
        foreach (power_kept[i])
          expect_status(power_kept[i], OP_READ, 2'd3, "upper read before the full power-up");
      end
      u_power.min_delay = 1;
      wait_state(STATE_ON);
      wait_usable();
      foreach (power_kept[i])
        expect_status(power_kept[i], OP_READ, 2'd0, "kept upper page after the second cycle");

      // Power up with ISOLATE still set, which ends in ISOLATED
      $display("cycle %0d: power-up into ISOLATED", now());
      apb_write(REG_CTRL, 32'h3);
      wait_state(STATE_ISOLATED);
      apb_write(REG_CTRL, 32'h2);
      wait_state(STATE_OFF);
      apb_write(REG_CTRL, 32'h3);
      wait_pins(1'b1, 1'b1);
      wait_state(STATE_ISOLATED);
      foreach (power_kept[i])
        expect_status(power_kept[i], OP_READ, 2'd3, "upper read after a power-up into ISOLATED");
      apb_write(REG_CTRL, 32'h1);
      wait_state(STATE_ON);
      wait_usable();

      // The rail fails while ON, and the sequencer brings it back by itself
      $display("cycle %0d: rail failure while ON", now());
      u_power.fail_rail = 1'b1;
      wait_pins(1'b1, 1'b0);
      foreach (power_kept[i])
        expect_status(power_kept[i], OP_READ, 2'd3, "upper read after a rail failure");
      wait_pins(1'b1, 1'b1);
      wait_state(STATE_ON);
      wait_usable();
      foreach (power_kept[i])
        expect_status(power_kept[i], OP_READ, 2'd0, "kept upper page after a rail failure");

      // Finding 4: rst_n in each phase of the sequence
      reset_in_phase("steady ON");
      apb_write(REG_CTRL, 32'h3);
      reset_in_phase("isolation");
      apb_write(REG_CTRL, 32'h3);
      wait_state(STATE_ISOLATED);
      reset_in_phase("ISOLATED");
      apb_write(REG_CTRL, 32'h3);
      wait_state(STATE_ISOLATED);
      u_power.min_delay = 100;
      apb_write(REG_CTRL, 32'h2);
      wait_pins(1'b0, 1'b1);
      reset_in_phase("DOWN");
      u_power.min_delay = 1;
      apb_write(REG_CTRL, 32'h3);
      wait_state(STATE_ISOLATED);
      apb_write(REG_CTRL, 32'h2);
      wait_state(STATE_OFF);
      reset_in_phase("OFF");
      apb_write(REG_CTRL, 32'h3);
      wait_state(STATE_ISOLATED);
      apb_write(REG_CTRL, 32'h2);
      wait_state(STATE_OFF);
      u_power.min_delay = 100;
      apb_write(REG_CTRL, 32'h1);
      wait_pins(1'b1, 1'b0);
      reset_in_phase("UP");
      u_power.min_delay = 1;
      u_power.max_delay = 1;
      apb_write(REG_CTRL, 32'h3);
      wait_state(STATE_ISOLATED);
      apb_write(REG_CTRL, 32'h2);
      wait_state(STATE_OFF);
      apb_write(REG_CTRL, 32'h1);
      wait_pins(1'b1, 1'b1);
      wait_cycles(3);
      reset_in_phase("RESET");
      u_power.max_delay = 200;

      background_on = 1'b0;
      wait_cycles(10);
      wait_quiet();

      // Exact end of the domain reset, with a slow and a fast controller
      check_power_up(40);
      check_power_up(3);

      // HOLD over a power cycle, then HOLD set by the write that starts a power-down
      map_both_halves(upper_page, lower_page);
      hold_power_cycle(upper_page, lower_page);
      hold_power_down_write(upper_page, lower_page);
    endtask

    // Map fresh pages until one lies in each half, telling the halves apart by FREE
    task automatic map_both_halves(output int upper_page, output int lower_page);
      request_t answer;
      logic [31:0] value;
      logic [31:0] free_before;
      upper_page = -1;
      lower_page = -1;
      for (int page = 64 * 10 + 56; page < 64 * 11 && (upper_page < 0 || lower_page < 0); page++) begin
        apb_read(REG_FREE, free_before);
        single(page % 4, OP_WRITE, page, 4'd0, answer);
        wait_cycles(20);
        apb_read(REG_FREE, value);
        if (answer.status != 2'd0)
          fail($sformatf("first write of page %0d answered %0d", page, answer.status));
        else if (value[14:8] < free_before[14:8] && upper_page < 0)
          upper_page = page;
        else if (value[6:0] < free_before[6:0] && lower_page < 0)
          lower_page = page;
      end
      if (upper_page < 0 || lower_page < 0) begin
        fail("eight first writes did not map a page in each half");
        finish_run();
      end
      $display("cycle %0d: page %0d is upper and page %0d lower", now(), upper_page, lower_page);
    endtask

    // Read an upper page, a lower page and unmapped pages in turn, and note the tokens of the mapped ones
    task automatic held_reads(int port, int upper_page, int lower_page, ref bit running,
                              ref logic [127:0] upper_tokens [$], ref logic [127:0] lower_tokens [$]);
      int n = 0;
      while (running) begin
        if (stimulus[port].size() < 2) begin
          logic [127:0] token = random_line();
          case (n % 3)
            0: begin
              send(port, OP_READ, 4'(upper_page / 64), 6'(upper_page % 64), 4'(n), token);
              upper_tokens.push_back(token);
            end
            1: begin
              send(port, OP_READ, 4'(lower_page / 64), 6'(lower_page % 64), 4'(n), token);
              lower_tokens.push_back(token);
            end
            default: send(port, OP_READ, 4'(12 + port), 6'(32 + n % 8), 4'(n), token);
          endcase
          n++;
        end
        @(negedge clk);
      end
    endtask

    // Check that every port took requests and that the nine counters kept their values
    task automatic expect_counters_kept(logic [31:0] start_values [9], int unsigned accepted_before [4], string when);
      logic [31:0] after [9];
      read_counters(after);
      for (int k = 0; k < 4; k++)
        if (u_ref.accepted[k] == accepted_before[k])
          fail($sformatf("port %0d accepted no request %s, so its counters were not tested", k, when));
      for (int i = 0; i < 9; i++)
        if (after[i] !== start_values[i])
          fail($sformatf("%s changed from %h to %h %s", counter_name(i), start_values[i], after[i], when));
      compare_counters(after, when);
    endtask

    // Map lower pages with first writes until one is answered 2, and return the pages written
    task automatic fill_lower(ref int filler [$]);
      logic [31:0] value;
      int nofree = 0;
      int next = 0;
      int pool [$];
      for (int c = 12; c < 16; c++)
        for (int v = 40; v < 64; v++)
          pool.push_back(64 * c + v);
      while (nofree == 0) begin
        logic [127:0] tokens [$];
        apb_read(REG_FREE, value);
        if (next + int'(value[6:0]) + 1 > pool.size()) begin
          fail($sformatf("%0d lower pages free, more than the %0d pages left for first writes", value[6:0],
                         pool.size() - next));
          return;
        end
        for (int i = 0; i <= int'(value[6:0]); i++) begin
          tokens.push_back(random_line());
          filler.push_back(pool[next]);
          send(i % 4, OP_WRITE, 4'(pool[next] / 64), 6'(pool[next] % 64), 4'd0, tokens[i]);
          next++;
        end
        foreach (tokens[i]) begin
          request_t answer;
          collect(tokens[i], answer);
          if (answer.status == 2'd2)
            nofree++;
          else if (answer.status != 2'd0)
            fail($sformatf("first write of page %0d answered %0d while the domain was off",
                           {answer.context_id, answer.vpage}, answer.status));
        end
      end
      $display("cycle %0d: %0d first writes filled the lower half, %0d answered 2", now(), filler.size(), nofree);
    endtask

    // Power-cycle VDD_SW with HOLD set, by software and by a rail failure, with reads on every port
    task automatic hold_power_cycle(int upper_page, int lower_page);
      logic [31:0] start_values [9];
      logic [127:0] upper_tokens [$];
      logic [127:0] lower_tokens [$];
      int unsigned accepted_before [4];
      int unsigned nofree_before;
      int filler [$];
      bit running;
      $display("cycle %0d: power cycle of VDD_SW with HOLD set", now());
      apb_write(REG_CTRL, 32'h5);
      place_idle_hold();
      expect_ctrl(32'h5, "after HOLD was set in ON");
      read_counters(start_values);
      foreach (accepted_before[k])
        accepted_before[k] = u_ref.accepted[k];
      nofree_before = u_ref.nofree_count;

      // Every CTRL write of the power-down and power-up carries HOLD
      running = 1'b1;
      fork
        held_reads(0, upper_page, lower_page, running, upper_tokens, lower_tokens);
        held_reads(1, upper_page, lower_page, running, upper_tokens, lower_tokens);
        held_reads(2, upper_page, lower_page, running, upper_tokens, lower_tokens);
        held_reads(3, upper_page, lower_page, running, upper_tokens, lower_tokens);
        begin
          apb_write(REG_CTRL, 32'h7);
          wait_state(STATE_ISOLATED);
          expect_ctrl(32'h7, "in ISOLATED during a power cycle with HOLD set");
          apb_write(REG_CTRL, 32'h6);
          wait_state(STATE_OFF);
          expect_ctrl(32'h6, "in OFF during a power cycle with HOLD set");
          fill_lower(filler);
          apb_write(REG_CTRL, 32'h5);
          wait_state(STATE_ON);
          wait_usable();
          expect_ctrl(32'h5, "after the power-up with HOLD set");

          // Drop the rail from the controller, and let the sequencer bring it back
          u_power.fail_rail = 1'b1;
          wait_pins(1'b1, 1'b0);
          wait_pins(1'b1, 1'b1);
          wait_state(STATE_ON);
          wait_usable();
          expect_ctrl(32'h5, "after a rail failure with HOLD set");
          running = 1'b0;
        end
      join
      wait_quiet();
      if (u_ref.nofree_count == nofree_before)
        fail("no status-2 answer during the power cycle, so NOFREE was not tested");
      expect_counters_kept(start_values, accepted_before, "over a power cycle of VDD_SW with HOLD set");
      $display("cycle %0d: nine counters held over the power cycle and the rail failure, %0d upper and %0d lower reads",
               now(), upper_tokens.size(), lower_tokens.size());

      // Clear HOLD and free the pages of the fill, which the counters now take
      apb_write(REG_CTRL, 32'h1);
      place_idle_hold();
      expect_ctrl(32'h1, "after HOLD was cleared");
      foreach (filler[i])
        send(i % 4, OP_FREE, 4'(filler[i] / 64), 6'(filler[i] % 64), 4'd0, random_line());
      wait_quiet();
      check_counters();
    endtask

    // Write CTRL with 0x4 from ON, which sets HOLD and clears POWER and ISOLATE in one write
    task automatic hold_power_down_write(int upper_page, int lower_page);
      logic [31:0] start_values [9];
      logic [31:0] value;
      logic [127:0] upper_tokens [$];
      logic [127:0] lower_tokens [$];
      int unsigned accepted_before [4];
      logic [2:0] seen [$];
      int rank [8] = '{3, -1, -1, -1, 0, 1, 2, -1};
      bit running;
      request_t answer;
      $display("cycle %0d: CTRL written with 00000004 from ON", now());
      wait_state(STATE_ON);
      expect_ctrl(32'h1, "before the write of 00000004");
      read_counters(start_values);
      foreach (accepted_before[k])
        accepted_before[k] = u_ref.accepted[k];
      apb_write(REG_CTRL, 32'h4);
      place_idle_hold();

      // Read both halves from every port after pready, and follow STATE until OFF
      running = 1'b1;
      fork
        held_reads(0, upper_page, lower_page, running, upper_tokens, lower_tokens);
        held_reads(1, upper_page, lower_page, running, upper_tokens, lower_tokens);
        held_reads(2, upper_page, lower_page, running, upper_tokens, lower_tokens);
        held_reads(3, upper_page, lower_page, running, upper_tokens, lower_tokens);
        begin
          longint start = now();
          do begin
            apb_read(REG_STATUS, value);
            if (seen.size() == 0 || seen[$] != value[2:0])
              seen.push_back(value[2:0]);
            if (now() - start > 3000) begin
              fail($sformatf("STATUS.STATE stayed at %0d after a write of 00000004 from ON", value[2:0]));
              break;
            end
          end while (value[2:0] != STATE_OFF);
          running = 1'b0;
        end
      join
      wait_quiet();

      // Check that the sequencer left ON through DRAIN, ISOLATED and DOWN, in that order
      foreach (seen[i])
        if (rank[seen[i]] < 0 || (i > 0 && rank[seen[i]] < rank[seen[i - 1]])) begin
          fail($sformatf("STATUS.STATE went through %p after a write of 00000004 from ON, expected DRAIN, ISOLATED, DOWN and OFF in order",
                         seen));
          break;
        end
      $display("cycle %0d: STATE read %p after the write of 00000004", now(), seen);
      expect_ctrl(32'h4, "after a write of 00000004 from ON");
      apb_expect(REG_STATUS, {25'd0, 1'b0, 1'b0, 1'b0, 1'b0, STATE_OFF});

      // Check that every read taken after pready found the upper page unusable and the lower page served
      foreach (upper_tokens[i]) begin
        collect(upper_tokens[i], answer);
        if (answer.status != 2'd3)
          fail($sformatf("port %0d: upper read accepted at %0d, after the pready of a write of 00000004, answered %0d, expected 3",
                         answer.port, answer.accept, answer.status));
      end
      foreach (lower_tokens[i]) begin
        collect(lower_tokens[i], answer);
        if (answer.status != 2'd0)
          fail($sformatf("port %0d: lower read accepted at %0d, after a write of 00000004, answered %0d, expected 0",
                         answer.port, answer.accept, answer.status));
      end
      expect_counters_kept(start_values, accepted_before, "while HOLD was set by a write of 00000004 from ON");
      $display("cycle %0d: %0d upper reads answered 3 and %0d lower reads served after the write of 00000004", now(),
               upper_tokens.size(), lower_tokens.size());

      // Power up and clear HOLD in one write, then read the upper page, which stays mapped with its data lost
      apb_write(REG_CTRL, 32'h1);
      place_idle_hold();
      wait_state(STATE_ON);
      wait_usable();
      expect_ctrl(32'h1, "after the power-up that cleared HOLD");
      for (int k = 0; k < 4; k++) begin
        single(k, OP_READ, upper_page, 4'(k), answer);
        if (answer.status != 2'd0)
          fail($sformatf("port %0d: upper page %0d left mapped over the power-down answered %0d, expected 0", k,
                         upper_page, answer.status));
      end
      check_counters();
    endtask

    // Write a whole word and check after a reset that it landed whole or not at all
    task automatic reset_during_write(bit core, int offset, logic [11:0] addr, logic [31:0] old_value,
                                      logic [31:0] new_value);
      logic [31:0] value;
      fork
        apb_write(addr, new_value);
        begin
          @(posedge psel);
          if (core) begin
            repeat (offset) @(negedge clk);
            core_reset(8);
          end else begin
            repeat (offset) @(negedge pclk);
            apb_reset(4, 1'b1);
          end
        end
      join
      if (core)
        wait_ready();

      // Start at once a write elsewhere, which must not disturb the abandoned access still held for the core
      if (!core) begin
        apb_write(REG_NOFREE, new_value ^ 32'h0f0f_0f0f);
        apb_expect(REG_NOFREE, new_value ^ 32'h0f0f_0f0f);
      end
      wait_cycles(4);
      apb_read(addr, value);
      if (value !== old_value && value !== new_value && !(core && value === 32'h0))
        fail($sformatf("reset at offset %0d during a write of %h over %h left %h", offset, new_value, old_value,
                       value));

      // A presetn that falls before the access phase is seen by the core side before the request, which it
      // then ignores. One that falls a pclk cycle into the access phase comes after the core side has served it.
      if (!core && offset <= 1 && value !== old_value)
        fail($sformatf("presetn %0d pclk cycles after the setup phase let a write of %h through", offset, new_value));
      if (!core && offset >= 2 && value !== new_value)
        fail($sformatf("presetn %0d pclk cycles after the setup phase lost a write that was already served", offset));
    endtask

    // Hold the core in reset under a write and assert presetn before it ends, so the write is never served
    task automatic both_resets_during_write(int offset, logic [11:0] addr, logic [31:0] new_value);
      fork
        apb_write(addr, new_value);
        begin
          @(posedge psel);
          fork
            core_reset(60);
            begin
              repeat (offset) @(negedge pclk);
              apb_reset(4, 1'b1);
            end
          join
        end
      join
      wait_ready();
      apb_expect(addr, 32'h0);
    endtask

    // Read a loaded counter across a core reset and accept only the old or the reset value
    task automatic reset_during_read(int offset, logic [11:0] addr, logic [31:0] old_value);
      logic [31:0] value;
      fork
        apb_read(addr, value);
        begin
          @(posedge psel);
          repeat (offset) @(negedge clk);
          core_reset(8);
        end
      join
      if (value !== old_value && value !== 32'h0)
        fail($sformatf("rst_n at offset %0d during a read of %h returned %h", offset, old_value, value));
      wait_ready();
    endtask

    task automatic run_resets();
      int mapped [$];
      request_t answers [$];
      logic [31:0] value;
      int span;
      longint start;
      power_on();
      wait_usable();

      // rst_n alone in mid-traffic, with requests waiting for the first ready cycle
      for (int n = 0; n < 2; n++) begin
        for (int k = 0; k < 4; k++)
          for (int i = 0; i < 30; i++)
            send(k, i % 3 == 2 ? OP_READ : OP_WRITE, 4'(k), 6'(i % 5), 4'(i), random_line());
        wait_cycles(20 + $urandom % 10);
        core_reset(8);
        wait_ready();
        wait_quiet();
      end

      // presetn alone in mid-traffic
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 60; i++)
          send(k, i % 2 ? OP_READ : OP_WRITE, 4'(k), 6'(i % 7), 4'(i), random_line());
      wait_cycles(10);
      apb_reset(4);
      apb_expect(REG_ID, ID_VALUE);
      wait_quiet();
      check_counters();

      // Both together at their minimum lengths
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 40; i++)
          send(k, OP_WRITE, 4'(k), 6'(i % 9), 4'(i), random_line());
      wait_cycles($urandom % 30);
      fork
        core_reset(8);
        apb_reset(4);
      join
      apb_expect(REG_CTRL, 32'h1);
      wait_ready();
      wait_quiet();
      check_counters();

      // Measure one write transfer in clk cycles
      start = now();
      apb_write(REG_ACCEPT + 12'h00c, 32'h0);
      span = int'(now() - start);
      $display("cycle %0d: one APB write takes %0d clk cycles", now(), span);

      // Case 5.3: rst_n in each clk cycle of a write
      for (int offset = 0; offset < span + 4; offset++) begin
        apb_write(REG_ACCEPT + 12'h00c, 32'h0);
        reset_during_write(1'b1, offset, REG_ACCEPT + 12'h00c, 32'h0, 32'ha5c3_5a3c ^ offset);
      end

      // Case 5.3: rst_n in each clk cycle of a read
      for (int offset = 0; offset < span + 4; offset++) begin
        apb_write(REG_ACCEPT + 12'h00c, 32'h5aa5_c33c);
        reset_during_read(offset, REG_ACCEPT + 12'h00c, 32'h5aa5_c33c);
      end

      // Case 5.3: presetn at its minimum length from the setup phase through every pclk cycle of a write
      for (int offset = 0; offset < span / 10 + 3; offset++) begin
        apb_write(REG_MISS + 12'h00c, 32'h1234_5678);
        reset_during_write(1'b0, offset, REG_MISS + 12'h00c, 32'h1234_5678, 32'hedcb_a987 ^ offset);
        apb_expect(REG_CTRL, 32'h1);
      end

      // presetn while the core is still in reset under a write, which the core side must then ignore
      for (int offset = 0; offset < 5; offset++)
        both_resets_during_write(offset, REG_MISS + 12'h008, 32'h3c5a_0000 + offset);

      // Finding 1: no page backs two virtual pages after a reset in mid-traffic
      wait_usable();
      map_pages(40, mapped);
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 20; i++)
          send(k, OP_WRITE, 4'(mapped[i] / 64), 6'(mapped[i] % 64), 4'(i), random_line());
      wait_cycles(15);
      core_reset(8, 1'b1);
      mapped.delete();
      wait_ready();
      wait_quiet();
      wait_usable();
      $display("cycle %0d: mapping 128 fresh pages after the reset", now());
      map_pages(128, mapped);
      foreach (mapped[i])
        for (int l = 1; l < 16; l++)
          send(i % 4, OP_WRITE, 4'(mapped[i] / 64), 6'(mapped[i] % 64), l[3:0], random_line());
      wait_quiet();
      foreach (mapped[i])
        for (int l = 0; l < 16; l++)
          send((i + 1) % 4, OP_READ, 4'(mapped[i] / 64), 6'(mapped[i] % 64), l[3:0], 128'd0);
      wait_quiet();
      apb_expect(REG_FREE, 32'h0, 32'h7f7f);
      check_counters();
    endtask

    // Name a register that a core reset sets: CTRL, ACCEPT0 to ACCEPT3, MISS0 to MISS3 and NOFREE
    function automatic logic [11:0] reset_register(int index);
      if (index == 0)
        return REG_CTRL;
      if (index <= 4)
        return REG_ACCEPT + 12'(4 * (index - 1));
      if (index <= 8)
        return REG_MISS + 12'(4 * (index - 5));
      return REG_NOFREE;
    endfunction

    // Pick a value unlike the reset value, with no zero byte in a counter, so that a mix of two answers shows
    function automatic logic [31:0] fresh_value(int index);
      logic [31:0] value;
      if (index == 0)
        return $urandom % 3 == 0 ? 32'h0 : $urandom % 2 ? 32'h2 : 32'h3;
      for (int b = 0; b < 4; b++)
        value[8 * b +: 8] = 8'(1 + $urandom % 255);
      return value;
    endfunction

    // Apply a write over a register value
    function automatic logic [31:0] written_value(int index, logic [31:0] base, logic [31:0] wdata, logic [3:0] strb);
      logic [31:0] value = base;
      if (index == 0)
        return strb[0] ? {29'd0, wdata[2:0]} : base;
      for (int b = 0; b < 4; b++)
        if (strb[b])
          value[8 * b +: 8] = wdata[8 * b +: 8];
      return value;
    endfunction

    function automatic string class_name(reset_class_t kind);
      case (kind)
        SERVED_BEFORE: return "served before the reset";
        NOT_SERVED_BEFORE: return "not served before the reset";
        default: return "boundary";
      endcase
    endfunction

    // Make one read or write of a random register
    task automatic random_access();
      logic [31:0] value;
      int index = $urandom % 10;
      case ($urandom % 3)
        0: apb_write(reset_register(index), fresh_value(index));
        1: apb_read(reset_register(index), value);
        default: apb_read(12'(4 * ($urandom % 4)), value);
      endcase
    endtask

    int class_runs [3] = '{0, 0, 0};
    int boundary_served = 0;
    int boundary_waited = 0;
    int lowest_position = 1000;
    int highest_position = -1000;
    int latest_pready = 0;

    // Assert rst_n at one clk edge against a read or write, and check that access and the next one
    task automatic reset_against_access(int offset, int length, bit write);
      int target = $urandom % 10;
      int other = (target + 1 + $urandom % 9) % 10;
      logic [11:0] addr = reset_register(target);
      logic [31:0] reset_value = target == 0 ? 32'h1 : 32'h0;
      logic [31:0] old_value = fresh_value(target);
      logic [31:0] new_value = fresh_value(target);
      logic [31:0] other_value = fresh_value(other);
      logic [3:0] strb = target == 0 ? 4'hf : 4'(1 + $urandom % 15);
      logic [31:0] answer;
      logic [31:0] value;
      logic [31:0] served_value;
      logic [31:0] waited_value;
      logic error;
      bit completed;
      bit fits;
      longint access_edge;
      longint fall_edge;
      realtime access_time;
      realtime settled_time;
      realtime latest;
      realtime pclk_times [$];
      int position;
      int late_edges;
      reset_class_t kind;
      string expected;

      // Shift pclk against clk and vary the state ahead of the access
      pclk_slip = clk_period * real'($urandom % 10) / 10.0;
      wait_cycles($urandom % 24);
      repeat ($urandom % 3)
        random_access();
      apb_write(addr, old_value);

      // Run the access with rst_n asserted at the offset, and note the pclk edges until pready
      fork
        apb_transfer(write, addr, new_value, strb, answer, error, completed);
        begin
          @(posedge psel);
          repeat (offset + 1)
            @(negedge clk);
          rst_n = 1'b0;
          fall_edge = clk_edges;
          repeat (length)
            @(negedge clk);
          rst_n = 1'b1;
          repeat (6)
            @(posedge clk);
          settled_time = $realtime;
        end
        begin
          @(posedge psel);
          repeat (2)
            @(posedge pclk);
          access_edge = clk_edges;
          access_time = $realtime;
          pclk_times.push_back($realtime);
          forever begin
            @(negedge pclk);
            if (pready === 1'b1)
              break;
            @(posedge pclk);
            pclk_times.push_back($realtime);
          end
        end
      join

      // Classify by the rising clk edges from the access phase to the fall of rst_n
      // The logic is reset at the third edge after the fall, and the request is served 3 or 4 edges after the
      // access phase starts. One edge of uncertainty either way leaves offsets 0 to 2 to either outcome.
      position = int'(fall_edge - access_edge);
      kind = position < 0 ? NOT_SERVED_BEFORE : position <= 2 ? BOUNDARY : SERVED_BEFORE;
      class_runs[kind]++;
      lowest_position = position < lowest_position ? position : lowest_position;
      highest_position = position > highest_position ? position : highest_position;
      served_value = write ? reset_value : old_value;
      waited_value = write ? written_value(target, reset_value, new_value, strb) : reset_value;

      // Check the answer, and for a write read back its effect
      if (!completed || error !== 1'b0)
        fail($sformatf("rst_n at offset %0d for %0d cycles, %s: %s of %h ended with pslverr %b", position, length,
                       class_name(kind), write ? "write" : "read", addr, error));
      if (write)
        apb_read(addr, value);
      else
        value = answer;
      fits = kind == SERVED_BEFORE ? value === served_value : kind == NOT_SERVED_BEFORE ? value === waited_value
             : value === served_value || value === waited_value;
      expected = kind == BOUNDARY ? $sformatf("%h or %h", served_value, waited_value)
                 : $sformatf("%h", kind == SERVED_BEFORE ? served_value : waited_value);
      if (!fits && write)
        fail($sformatf("rst_n at offset %0d for %0d cycles, %s: write of %h (strobes %b) over %h to %h reads back %h, expected %s",
                       position, length, class_name(kind), new_value, strb, old_value, addr, value, expected));
      if (!fits && !write)
        fail($sformatf("rst_n at offset %0d for %0d cycles, %s: read of %h returned %h, expected %s", position, length,
                       class_name(kind), addr, value, expected));
      if (kind == BOUNDARY && value === served_value)
        boundary_served++;
      if (kind == BOUNDARY && value === waited_value)
        boundary_waited++;
      if (!write) begin
        apb_read(addr, value);
        if (value !== reset_value)
          fail($sformatf("rst_n at offset %0d for %0d cycles, %s: %h reads %h after a read, expected %h", position,
                         length, class_name(kind), addr, value, reset_value));
      end

      // Count the pclk edges up to pready from the later of the access phase and the sixth clk edge after the release
      latest = settled_time > access_time ? settled_time : access_time;
      late_edges = 0;
      foreach (pclk_times[i])
        if (pclk_times[i] > latest)
          late_edges++;
      latest_pready = late_edges > latest_pready ? late_edges : latest_pready;
      if (late_edges > 4)
        fail($sformatf("rst_n at offset %0d for %0d cycles, %s: pready rose at pclk edge %0d after the access or the release, expected at most 4",
                       position, length, class_name(kind), late_edges));

      // Check that the next write and read of another register work
      apb_write(reset_register(other), other_value);
      apb_read(reset_register(other), value);
      if (value !== other_value)
        fail($sformatf("rst_n at offset %0d for %0d cycles, %s: %h reads %h after the reset, written %h", position,
                       length, class_name(kind), reset_register(other), value, other_value));
    endtask

    task automatic run_apb_core_reset();
      longint start;
      int span;
      power_on();

      // Measure one write transfer in clk cycles
      start = clk_edges;
      apb_write(REG_NOFREE, 32'h0);
      span = int'(clk_edges - start);
      $display("cycle %0d: one APB write takes %0d clk cycles", now(), span);

      // Sweep rst_n over every clk cycle of a read and a write, at the minimum length and at a random longer one
      for (int offset = 0; offset <= span; offset++) begin
        for (int write = 0; write < 2; write++) begin
          reset_against_access(offset, 8, write[0]);
          reset_against_access(offset, 9 + $urandom % 56, write[0]);
        end
        if (offset % 10 == 9 || offset == span)
          $display("cycle %0d: rst_n swept to %0d clk cycles after psel rose", now(), offset + 1);
      end
      $display("cycle %0d: resets served before %0d, not served before %0d, boundary %0d (served outcome %0d, waited outcome %0d)",
               now(), class_runs[SERVED_BEFORE], class_runs[NOT_SERVED_BEFORE], class_runs[BOUNDARY], boundary_served,
               boundary_waited);
      $display("cycle %0d: offsets %0d to %0d clk edges from the access phase, pready at most %0d pclk edges after its bound point", now(),
               lowest_position, highest_position, latest_pready);
    endtask

    int hold_class_runs [3] = '{0, 0, 0};
    int hold_set_after = 0;
    int hold_clear_after = 0;
    int hold_lowest = 1000;
    int hold_highest = -1000;

    // Read unmapped pages on one port, so that every read walks
    task automatic walk_reads(int port, ref bit running);
      int n = 0;
      while (running) begin
        if (stimulus[port].size() < 2) begin
          send(port, OP_READ, 4'(12 + port), 6'(32 + n % 8), 4'(n), random_line());
          n++;
        end
        @(negedge clk);
      end
    endtask

    task automatic walk_everywhere(int cycles);
      bit running = 1'b1;
      fork
        walk_reads(0, running);
        walk_reads(1, running);
        walk_reads(2, running);
        walk_reads(3, running);
        begin
          wait_cycles(cycles);
          running = 1'b0;
        end
      join
    endtask

    // Assert rst_n at one clk edge of a CTRL write that sets HOLD under traffic, and check CTRL, the access and
    // one port's counters after it
    task automatic hold_against_reset(int offset);
      int port = offset % 4;
      logic [31:0] answer;
      logic [31:0] value;
      logic [31:0] accepts;
      logic [31:0] misses;
      logic error;
      bit completed;
      bit running;
      longint access_edge;
      longint fall_edge;
      realtime access_time;
      realtime settled_time;
      realtime latest;
      realtime pclk_times [$];
      int position;
      int late_edges;
      reset_class_t kind;
      string where;

      // Start with HOLD clear, at a new phase of pclk against clk
      if (shadow_hold !== 1'b0) begin
        apb_write(REG_CTRL, 32'h1);
        place_idle_hold();
      end
      pclk_slip = clk_period * real'($urandom % 10) / 10.0;

      // Walk on every port, write HOLD, and assert rst_n at the offset
      // The queues are emptied at the reset, so that no request is taken before CTRL has been read and the model
      // knows whether HOLD is set.
      running = 1'b1;
      fork
        walk_reads(0, running);
        walk_reads(1, running);
        walk_reads(2, running);
        walk_reads(3, running);
        begin
          wait_cycles(8 + $urandom % 16);
          fork
            apb_transfer(1'b1, REG_CTRL, 32'h5, 4'hf, answer, error, completed);
            begin
              @(posedge psel);
              repeat (offset + 1)
                @(negedge clk);
              running = 1'b0;
              for (int k = 0; k < 4; k++) begin
                sent_total -= stimulus[k].size();
                stimulus[k].delete();
              end
              rst_n = 1'b0;
              fall_edge = clk_edges;
              repeat (8)
                @(negedge clk);
              rst_n = 1'b1;
              repeat (6)
                @(posedge clk);
              settled_time = $realtime;
            end
            begin
              @(posedge psel);
              repeat (2)
                @(posedge pclk);
              access_edge = clk_edges;
              access_time = $realtime;
              pclk_times.push_back($realtime);
              forever begin
                @(negedge pclk);
                if (pready === 1'b1)
                  break;
                @(posedge pclk);
                pclk_times.push_back($realtime);
              end
            end
          join
        end
      join

      // Classify by the clk edges from the access phase to the fall of rst_n. A fall between the last clk edge
      // ahead of the access phase's pclk edge and the second edge after it may meet either outcome.
      position = int'(fall_edge - access_edge);
      kind = position < 0 ? NOT_SERVED_BEFORE : position <= 1 ? BOUNDARY : SERVED_BEFORE;
      hold_class_runs[kind]++;
      hold_lowest = position < hold_lowest ? position : hold_lowest;
      hold_highest = position > hold_highest ? position : hold_highest;
      where = $sformatf("rst_n %0d clk edges after the access phase of a HOLD write, %s", position, class_name(kind));

      // Check the access's end
      if (!completed || error !== 1'b0)
        fail($sformatf("%s: the write ended with pslverr %b", where, error));
      latest = settled_time > access_time ? settled_time : access_time;
      late_edges = 0;
      foreach (pclk_times[i])
        if (pclk_times[i] > latest)
          late_edges++;
      if (late_edges > 4)
        fail($sformatf("%s: pready rose at pclk edge %0d after the access or the release, expected at most 4", where,
                       late_edges));

      // A write served before the reset is undone by it, and one that waited sets HOLD after it
      wait_ready();
      apb_read(REG_CTRL, value);
      if (kind == SERVED_BEFORE && value !== 32'h1)
        fail($sformatf("%s: CTRL reads %h, expected 00000001", where, value));
      if (kind == NOT_SERVED_BEFORE && value !== 32'h5)
        fail($sformatf("%s: CTRL reads %h, expected 00000005", where, value));
      if (kind == BOUNDARY && value !== 32'h1 && value !== 32'h5)
        fail($sformatf("%s: CTRL reads %h, expected 00000001 or 00000005", where, value));
      shadow_power = value[0];
      shadow_isolate = value[1];
      shadow_hold = value[2];
      if (value[2] === 1'b1) begin
        place_idle_hold();
        hold_set_after++;
      end else begin
        hold_clear_after++;
      end

      // The reset cleared the counters, and they count the walks that follow only while HOLD is clear
      walk_everywhere(24);
      wait_quiet();
      apb_read(REG_ACCEPT + 12'(4 * port), accepts);
      apb_read(REG_MISS + 12'(4 * port), misses);
      if (accepts !== expected_count(port))
        fail($sformatf("%s: ACCEPT%0d reads %h with HOLD %b, expected %h", where, port, accepts, value[2],
                       expected_count(port)));
      if (value[2] === 1'b1 && misses !== 32'h0)
        fail($sformatf("%s: MISS%0d reads %h with HOLD set since the reset, expected 00000000", where, port, misses));
      if (value[2] === 1'b0 && (misses == 32'h0 || misses > accepts))
        fail($sformatf("%s: MISS%0d reads %h after %0d reads of unmapped pages with HOLD clear", where, port, misses,
                       accepts));
    endtask

    // Sweep rst_n over every clk cycle of a CTRL write that sets HOLD
    task automatic run_hold_reset();
      longint start;
      int span;
      $display("cycle %0d: rst_n in each clk cycle of a CTRL write that sets HOLD", now());
      start = clk_edges;
      apb_write(REG_CTRL, 32'h1);
      span = int'(clk_edges - start);
      for (int offset = 0; offset <= span; offset++) begin
        hold_against_reset(offset);
        if (offset % 20 == 19 || offset == span)
          $display("cycle %0d: rst_n swept to %0d clk cycles after psel of the HOLD write rose", now(), offset + 1);
      end
      $display("cycle %0d: rst_n fell %0d to %0d clk edges from the access phase of the HOLD write", now(), hold_lowest,
               hold_highest);
      $display("cycle %0d: HOLD writes served before the reset %0d, not served before %0d, boundary %0d, and HOLD set after the reset %0d times, clear %0d times",
               now(), hold_class_runs[SERVED_BEFORE], hold_class_runs[NOT_SERVED_BEFORE], hold_class_runs[BOUNDARY],
               hold_set_after, hold_clear_after);
      if (hold_class_runs[SERVED_BEFORE] == 0 || hold_class_runs[NOT_SERVED_BEFORE] == 0)
        fail("the sweep of rst_n did not reach both sides of the HOLD write's service");
    endtask

    // Read one page on a port and follow that port's cache, oldest fill first
    task automatic touch_page(int port, int page, ref int cached [$], ref int misses);
      request_t answer;
      single(port, OP_READ, page, 4'(page), answer);
      if (answer.status != 2'd0)
        fail($sformatf("port %0d: read of mapped page %0d answered %0d", port, page, answer.status));
      if (!(page inside {cached})) begin
        misses++;
        cached.push_back(page);
        if (cached.size() > 16)
          void'(cached.pop_front());
      end
    endtask

    // Check the replacement order of one port's cache through its MISS register
    task automatic check_replacement(int port);
      int pages [$];
      int cached [$];
      int kept [$];
      int misses = 0;
      logic [11:0] miss_reg = REG_MISS + 12'(4 * port);
      $display("cycle %0d: replacement order of port %0d", now(), port);

      // Map the pages from another port, so that this one has none of them cached
      for (int i = 0; i < 24; i++)
        pages.push_back(64 * (11 + port) + i);
      foreach (pages[i])
        send((port + 1) % 4, OP_WRITE, 4'(pages[i] / 64), 6'(pages[i] % 64), 4'(pages[i]), random_line());
      wait_quiet();
      apb_write(miss_reg, 32'h0);

      // Fill all 16 entries, then hit each of them
      for (int i = 0; i < 16; i++)
        touch_page(port, pages[i], cached, misses);
      apb_expect(miss_reg, 32'(misses));
      for (int i = 15; i >= 0; i--)
        touch_page(port, pages[i], cached, misses);
      apb_expect(miss_reg, 32'(misses));

      // The 17th page replaces the first, and the first then replaces the second
      touch_page(port, pages[16], cached, misses);
      apb_expect(miss_reg, 32'(misses));
      for (int i = 16; i >= 1; i--)
        touch_page(port, pages[i], cached, misses);
      apb_expect(miss_reg, 32'(misses));
      touch_page(port, pages[0], cached, misses);
      apb_expect(miss_reg, 32'(misses));

      // Wrap the pointer and check that exactly the last 16 fills stay
      for (int i = 17; i < 24; i++)
        touch_page(port, pages[i], cached, misses);
      apb_expect(miss_reg, 32'(misses));
      kept = cached;
      for (int i = kept.size() - 1; i >= 0; i--)
        touch_page(port, kept[i], cached, misses);
      apb_expect(miss_reg, 32'(misses));
      touch_page(port, pages[1], cached, misses);
      touch_page(port, pages[9], cached, misses);
      touch_page(port, pages[16], cached, misses);
      apb_expect(miss_reg, 32'(misses));
      $display("cycle %0d: port %0d missed %0d times in %0d pages", now(), port, misses, pages.size());

      foreach (pages[i])
        send(port, OP_FREE, 4'(pages[i] / 64), 6'(pages[i] % 64), 4'd0, random_line());
      wait_quiet();
    endtask

    // Every register through APB
    task automatic run_apb();
      logic [31:0] value;
      request_t answer;
      power_on();

      // Read STATUS while the page table is still clearing
      core_reset(8);
      apb_read(REG_STATUS, value);
      if (value[4] !== 1'b1)
        fail($sformatf("STATUS %h does not show CLEARING during the clear", value));
      wait_ready();
      wait_usable();

      // Constant and reset values
      apb_expect(REG_ID, ID_VALUE);
      apb_expect(REG_ID | 12'h3, ID_VALUE);
      apb_write(REG_ID, 32'hffff_ffff);
      apb_expect(REG_ID, ID_VALUE);
      apb_expect(REG_CTRL, 32'h1);
      apb_expect(REG_STATUS, {25'd0, 1'b1, 1'b1, 1'b0, 1'b0, STATE_ON});
      apb_expect(REG_FREE, free_pages_word(64, 64), 32'hffff_ffff);
      for (int k = 0; k < 4; k++)
        apb_expect(REG_MISS + 12'(4 * k), 32'h0);
      apb_expect(REG_NOFREE, 32'h0);
      check_counters();

      // CTRL writes and strobes
      apb_write(REG_CTRL, 32'h2, 4'he);
      apb_expect(REG_CTRL, 32'h1);
      apb_write(REG_CTRL, 32'hffff_fffb);
      apb_expect(REG_CTRL, 32'h3);
      wait_state(STATE_ISOLATED);
      apb_write(REG_STATUS, 32'h0);
      apb_expect(REG_STATUS, {25'd0, 1'b1, 1'b1, 1'b0, 1'b0, STATE_ISOLATED});
      apb_write(REG_CTRL, 32'h1);
      wait_state(STATE_ON);
      wait_usable();

      // Counters load, honour strobes and wrap
      for (int r = 0; r < 9; r++) begin
        logic [11:0] addr = r < 4 ? REG_ACCEPT + 12'(4 * r) : r < 8 ? REG_MISS + 12'(4 * (r - 4)) : REG_NOFREE;
        apb_write(addr, 32'haabb_ccdd);
        apb_expect(addr, 32'haabb_ccdd);
        apb_write(addr, 32'h1122_3344, 4'b0101);
        apb_expect(addr, 32'haa22_cc44);
        apb_write(addr, 32'h5566_7788, 4'b1010);
        apb_expect(addr, 32'h5522_7744);
        apb_write(addr, 32'h0, 4'b0000);
        apb_expect(addr, 32'h5522_7744);
      end
      for (int k = 0; k < 4; k++) begin
        apb_write(REG_ACCEPT + 12'(4 * k), 32'hffff_fffe);
        apb_write(REG_MISS + 12'(4 * k), 32'h0);
        single(k, OP_WRITE, 64 * k + 3, 4'd0, answer);
        single(k, OP_WRITE, 64 * k + 3, 4'd1, answer);
        single(k, OP_READ, 64 * k + 3, 4'd0, answer);
        apb_expect(REG_ACCEPT + 12'(4 * k), 32'h1);
        apb_expect(REG_MISS + 12'(4 * k), 32'h1);
        single(k, OP_READ, 64 * k + 9, 4'd0, answer);
        single(k, OP_RESERVED, 64 * k + 3, 4'd0, answer);
        apb_expect(REG_ACCEPT + 12'(4 * k), 32'h3);
        apb_expect(REG_MISS + 12'(4 * k), 32'h2);
      end
      apb_write(REG_MISS + 12'h4, 32'hffff_ffff);
      single(1, OP_READ, 64 + 10, 4'd0, answer);
      apb_expect(REG_MISS + 12'h4, 32'h0);
      apb_expect(REG_FREE, free_pages_word(62, 62), 32'h7f7f);

      // Sixteen cached translations hit, also after another page is shot down
      for (int n = 0; n < 16; n++)
        single(3, OP_WRITE, 64 * 9 + n, 4'(n), answer);
      apb_write(REG_MISS + 12'h00c, 32'h0);
      for (int n = 0; n < 16; n++)
        single(3, OP_READ, 64 * 9 + n, 4'(n), answer);
      apb_expect(REG_MISS + 12'h00c, 32'h0);
      single(0, OP_WRITE, 64 * 10, 4'd0, answer);
      single(0, OP_FREE, 64 * 10, 4'd0, answer);
      for (int n = 0; n < 16; n++)
        single(3, OP_READ, 64 * 9 + n, 4'(n), answer);
      apb_expect(REG_MISS + 12'h00c, 32'h0);
      for (int n = 0; n < 16; n++)
        single(n % 4, OP_FREE, 64 * 9 + n, 4'd0, answer);

      // Replacement order of every port's cache
      for (int k = 0; k < 4; k++)
        check_replacement(k);

      // Addresses with no register
      for (int a = 12'h034; a < 12'h100; a += 12'h4c) begin
        apb_read(12'(a), value, 1'b1);
        if (value !== 32'h0)
          fail($sformatf("unmapped address %h reads %h", a, value));
        apb_write(12'(a), 32'hffff_ffff, 4'hf, 1'b1);
      end
      apb_read(12'hffc, value, 1'b1);
      apb_write(12'h800, 32'h0, 4'hf, 1'b1);
      apb_expect(REG_CTRL, 32'h1);
      check_counters();

      // Test mode holds the request high, in ON and in OFF
      test_mode = 1'b1;
      repeat (40) begin
        @(negedge clk);
        if (sw_pwr_req !== 1'b1)
          fail("sw_pwr_req low in test mode");
      end
      test_mode = 1'b0;
      apb_write(REG_CTRL, 32'h3);
      wait_state(STATE_ISOLATED);
      apb_write(REG_CTRL, 32'h2);
      wait_state(STATE_OFF);
      @(negedge clk);
      test_mode = 1'b1;
      @(negedge clk);
      if (sw_pwr_req !== 1'b1)
        fail("sw_pwr_req low in test mode while OFF");
      wait_pins(1'b1, 1'b1);
      apb_expect(REG_STATUS, {25'd0, 1'b1, 1'b1, 1'b0, 1'b0, STATE_OFF});

      // Leave test mode only once the controller has answered, to keep the handshake legal
      @(negedge clk);
      test_mode = 1'b0;
      wait_pins(1'b0, 1'b0);
      apb_write(REG_CTRL, 32'h1);
      wait_state(STATE_ON);
      wait_usable();
      single(2, OP_READ, 64 * 2 + 3, 4'd0, answer);
      if (answer.status != 2'd0)
        fail($sformatf("mapped page answered %0d after the test-mode cycle", answer.status));

      // Hold the core in reset under each access, so that it is served only after its fields have changed
      $display("cycle %0d: accesses served after a core reset, with fields changed in the wait states", now());
      for (int n = 0; n < 4; n++) begin
        logic [31:0] loaded = $urandom;
        fork
          if (n % 2 == 0)
            apb_write(REG_MISS + 12'(4 * n), loaded);
          else
            apb_expect(REG_ID, ID_VALUE);
          begin
            @(posedge psel);
            core_reset(40);
          end
        join
        wait_ready();
        apb_expect(REG_CTRL, 32'h1);
        if (n % 2 == 0)
          apb_expect(REG_MISS + 12'(4 * n), loaded);
      end
      wait_usable();
      check_hold();
    endtask

    // State of the HOLD checks
    bit hold_running = 1'b0;
    int hold_page [4];
    int miss_delay_low [4] = '{1, 1, 1, 1};
    int miss_delay_high [4] = '{1000, 1000, 1000, 1000};

    // Edges from psel to the edge at which a write took effect, by the phase of psel against clk
    typedef struct {
      real phase;
      int  lag;
    } lag_t;

    // Requests planned at an edge, and the walks seen near a HOLD edge (split is the HOLD edge minus the walk's
    // acceptance). Each is kept in one queue, because the simulator loses entries pushed into an array of queues.
    typedef struct {
      int        port;
      longint    target;
      stimulus_t request;
    } planned_t;

    typedef struct {
      int counter;
      bit clear;
      int split;
    } split_t;

    lag_t hold_lags [$];
    planned_t plans [$];
    split_t walk_splits [$];

    function automatic logic [11:0] counter_address(int index);
      return index < 4 ? REG_ACCEPT + 12'(4 * index) : index < 8 ? REG_MISS + 12'(4 * (index - 4)) : REG_NOFREE;
    endfunction

    function automatic string counter_name(int index);
      return index < 4 ? $sformatf("ACCEPT%0d", index) : index < 8 ? $sformatf("MISS%0d", index - 4) : "NOFREE";
    endfunction

    // Read ACCEPT0 to ACCEPT3, MISS0 to MISS3 and NOFREE
    task automatic read_counters(ref logic [31:0] values [9]);
      for (int i = 0; i < 9; i++)
        apb_read(counter_address(i), values[i]);
    endtask

    // Compare ACCEPT0 to ACCEPT3 and NOFREE with the model
    function automatic void compare_counters(logic [31:0] values [9], string when);
      for (int i = 0; i < 9; i++) begin
        int index = i < 4 ? i : 4;
        if ((i < 4 || i == 8) && values[i] !== expected_count(index))
          fail($sformatf("%s reads %h %s, expected %h", counter_name(i), values[i], when, expected_count(index)));
      end
    endfunction

    task automatic expect_ctrl(logic [31:0] expected, string when);
      logic [31:0] value;
      apb_read(REG_CTRL, value);
      if (value !== expected)
        fail($sformatf("CTRL reads %h %s, expected %h (HOLD %b at bit 2, ISOLATE %b, POWER %b, bits 31:3 zero)", value,
                       when, expected, expected[2], expected[1], expected[0]));
    endtask

    // Name the edge of a HOLD change made with the ports idle, where every edge of the write gives the same counts
    function automatic void place_idle_hold();
      if (u_ref.open_events() > 0)
        fail($sformatf("%0d counter events open across a HOLD write made with the ports idle", u_ref.open_events()));
      u_ref.place_hold(now());
    endfunction

    // Take the port's next planned request once its edge has come
    function automatic bit take_plan(int port, output stimulus_t request);
      foreach (plans[i])
        if (plans[i].port == port) begin
          if (plans[i].target > now())
            return 1'b0;
          request = plans[i].request;
          plans.delete(i);
          return 1'b1;
        end
      return 1'b0;
    endfunction

    // Read a cached page once a cycle on one bank per port, and send each planned request at its edge
    // A request pushed after the model's sample with now() at X is taken at edge X if the port is ready.
    task automatic hold_stream(int port);
      int n = 0;
      while (hold_running) begin
        stimulus_t planned;
        @(negedge sample);
        if (stimulus[port].size() == 0) begin
          if (take_plan(port, planned)) begin
            stimulus[port].push_back(planned);
            sent_total++;
          end else if (hold_running) begin
            send(port, OP_READ, 4'(hold_page[port] / 64), 6'(hold_page[port] % 64), 4'(4 * (n % 4) + port),
                 random_line());
            n++;
          end
        end
      end
    endtask

    // Start the streams from drained ports, so that a planned walk waits behind no other request
    task automatic start_streams();
      hold_running = 1'b0;
      wait_quiet();
      hold_running = 1'b1;
      fork
        hold_stream(0);
        hold_stream(1);
        hold_stream(2);
        hold_stream(3);
      join_none
      wait_cycles(20);
    endtask

    // Plan a walk at an edge: a read of an unmapped page, or on the NOFREE port a first write with no page free
    function automatic logic [127:0] plan_walk(int port, longint target, bit nofree);
      planned_t plan;
      plan.port = port;
      plan.target = target;
      plan.request.opcode = nofree ? OP_WRITE : OP_READ;
      plan.request.context_id = 4'(12 + port);
      plan.request.vpage = nofree ? 6'd1 : 6'd0;
      plan.request.line = 4'(port);
      plan.request.wdata = random_line();
      plans.push_back(plan);
      return plan.request.wdata;
    endfunction

    // Tell whether a walk counter has had an event at this offset from a set or clear edge
    function automatic bit walk_covered(int counter, bit clear, int offset);
      int delay = counter < 4 ? miss_delay_low[counter] : u_ref.nofree_delay_low;
      foreach (walk_splits[i])
        if (walk_splits[i].counter == counter && walk_splits[i].clear == clear && delay - walk_splits[i].split == offset)
          return 1'b1;
      return 1'b0;
    endfunction

    // Pick the acceptance edges of the walks near a HOLD edge. While a port's delay to its event is open, its
    // walk goes to the middle of that range. Once it is known, the walk goes to an offset from the edge that is
    // still missing, nearest first. Otherwise the walks sweep eight edges before the expected edge. No two walks
    // share an edge, so none waits for another. On the NOFREE port the NOFREE delay comes first.
    function automatic void walk_targets(int trial, longint expected, bit clear, ref longint targets [4]);
      int wanted [4] = '{-1, 0, -2, 1};
      for (int k = 0; k < 4; k++) begin
        int counter = k;
        int low = miss_delay_low[k];
        int high = miss_delay_high[k];
        if (k == trial % 4 && (u_ref.nofree_delay_low != u_ref.nofree_delay_high || low == high)) begin
          counter = 4;
          low = u_ref.nofree_delay_low;
          high = u_ref.nofree_delay_high;
        end
        targets[k] = expected - 7 + (trial + 2 * k) % 8;
        if (low < high && high < 100)
          targets[k] = expected - (low + high + 1) / 2;
        if (low == high)
          foreach (wanted[i]) begin
            longint target = expected + wanted[i] - low;
            bit taken = 1'b0;
            for (int j = 0; j < k; j++)
              taken |= targets[j] == target;
            if (!walk_covered(counter, clear, wanted[i]) && !taken) begin
              targets[k] = target;
              break;
            end
          end
        for (int j = 0; j < k; j++)
          if (targets[j] == targets[k])
            targets[k] = expected + 1 + k;
      end
    endfunction

    // Predict the lag of a write from the one seen nearest in phase
    function automatic int predict_lag(real phase);
      int lag = 0;
      real nearest = clk_period;
      foreach (hold_lags[i]) begin
        real distance = phase > hold_lags[i].phase ? phase - hold_lags[i].phase : hold_lags[i].phase - phase;
        if (clk_period - distance < distance)
          distance = clk_period - distance;
        if (distance < nearest) begin
          nearest = distance;
          lag = hold_lags[i].lag;
        end
      end
      return lag;
    endfunction

    // Count the pclk cycles after which pclk falls again at the same phase of clk
    function automatic int phase_repeat();
      longint clk_ps = longint'(clk_cycle * 1000.0);
      longint pclk_ps = longint'(pclk_period * 1000.0);
      longint rest = pclk_ps % clk_ps;
      longint divisor = clk_ps;
      while (rest != 0) begin
        longint next = divisor % rest;
        divisor = rest;
        rest = next;
      end
      return int'(clk_ps / divisor);
    endfunction

    // Return at the rise of pclk before the fall at which the next access is to start
    task automatic wait_fall(longint fall);
      @(posedge pclk);
      if (pclk_falls >= fall)
        fail($sformatf("an access meant to start at pclk fall %0d is late (fall %0d)", fall, pclk_falls + 1));
      while (pclk_falls < fall - 1)
        @(posedge pclk);
    endtask

    // Find the edge S at which a counter write takes effect, from ACCEPT0 under a stream on every port. The
    // write wins over the increment at S, so exactly the events from S-1 on count after it.
    task automatic time_counter_write(output int lag, output longint start_fall, output real phase);
      request_t answers [$];
      logic [31:0] value;
      longint mark;
      longint low = -1;
      longint high = -1;
      start_streams();
      clear_results();
      @(posedge pclk);
      start_fall = pclk_falls + 1;
      fork
        apb_write(REG_ACCEPT, 32'h0);
        begin
          @(posedge psel);
          mark = now();
          phase = $realtime - clk_rise;
        end
      join
      wait_cycles(40);
      hold_running = 1'b0;
      wait_quiet();
      apb_read(REG_ACCEPT, value);
      take_results(0, answers);
      for (longint first = mark; first <= now(); first++) begin
        int count = 0;
        foreach (answers[i])
          if (answers[i].accept >= first)
            count++;
        if (count == value) begin
          low = low < 0 ? first : low;
          high = first;
        end
      end
      lag = int'(low + 1 - mark);
      if (low < 0 || low != high || lag < 1)
        fail($sformatf("ACCEPT0 reads %h after a write of 0 under a stream, which no single edge after psel at %0d fits",
                       value, mark));

      // Follow ACCEPT0 from here, since the bench takes a load to land at the pready of its write
      count_loaded[0] = value;
      count_base[0] = model_count(0);
    endtask

    // Change HOLD by read-modify-write, with one walk per port planned near the edge expected for it
    task automatic hold_write(bit hold, int trial, longint start_fall, ref logic [127:0] tokens [4],
                              output longint mark, output longint rise, output real phase);
      logic [31:0] ctrl;
      longint targets [4];
      apb_read(REG_CTRL, ctrl);
      if (start_fall >= 0)
        wait_fall(start_fall);
      fork
        apb_write(REG_CTRL, {ctrl[31:3], hold, ctrl[1:0]});
        begin
          @(posedge psel);
          mark = now();
          phase = $realtime - clk_rise;
          if (trial >= 0) begin
            walk_targets(trial, mark + predict_lag(phase), !hold, targets);
            for (int k = 0; k < 4; k++)
              tokens[k] = plan_walk(k, targets[k], k == trial % 4);
          end
        end
      join
      rise = pready_rise;
    endtask

    // Find the edge of a HOLD change as the one edge that fits all of ACCEPT0 to ACCEPT3. The streams accept on
    // every port at nearly every edge, so the edge is exact.
    function automatic longint fit_hold_edge(logic [31:0] values [9], longint mark, longint rise, bit hold);
      longint low = -1;
      longint high = u_ref.NEVER;
      string fits = "";
      for (int k = 0; k < 4; k++) begin
        longint port_low;
        longint port_high;
        u_ref.fit_hold(k, longint'(values[k] - expected_count(k)), port_low, port_high);
        fits = {fits, port_low > port_high ? " none" : $sformatf(" %0d-%0d", port_low, port_high)};
        low = port_low > low ? port_low : low;
        high = port_high < high ? port_high : high;
      end
      if (low != high) begin
        fail($sformatf("ACCEPT0 to ACCEPT3 fit no single edge for HOLD %0d (edges%s, write from %0d, pready at %0d)",
                       hold, fits, mark, rise));
        return rise;
      end

      // The last increments before HOLD, at W+1, come before pready rises, and so does the edge C that clears it
      if (low <= mark || (hold && low + 3 > rise) || (!hold && low + 2 > rise))
        fail($sformatf("HOLD %0d took effect at edge %0d, outside its write from %0d to pready at %0d", hold, low,
                       mark, rise));
      return low;
    endfunction

    // Narrow a walk counter's delay from acceptance to its event by whether the event counted at a HOLD edge.
    // Once HOLD is set at W, an event counts when it falls before W. Once it is cleared at C, an event counts
    // when it falls at C or later. The event comes before the response register is loaded.
    function automatic void narrow_delay(int counter, request_t answer, longint change, bit hold, longint events,
                                         ref int low, ref int high);
      int split = int'(change - answer.accept);
      string name = counter < 4 ? $sformatf("MISS%0d", counter) : "NOFREE";
      if (answer.respond - 2 - answer.accept < high)
        high = int'(answer.respond - 2 - answer.accept);
      if (events > 1 || events < 0) begin
        fail($sformatf("%s changed by %0d at HOLD %0d edge %0d, for one walk", name, events, hold, change));
        return;
      end
      if ((events == 1) == hold)
        high = split - 1 < high ? split - 1 : high;
      else
        low = split > low ? split : low;
      walk_splits.push_back('{counter, !hold, split});
      if (low > high)
        fail($sformatf("%s: no delay from acceptance fits every count (walk accepted at %0d, HOLD %0d at edge %0d, %s)",
                       name, answer.accept, hold, change, events == 1 ? "counted" : "lost"));
    endfunction

    // Learn from the walk planned on each port near a HOLD edge
    task automatic count_walks(logic [127:0] tokens [4], logic [31:0] after [9], logic [31:0] earlier [9],
                               longint change, bit hold, int nofree_port);
      for (int k = 0; k < 4; k++) begin
        request_t answer;
        collect(tokens[k], answer);
        if (answer.status != (k == nofree_port ? 2'd2 : 2'd1))
          fail($sformatf("port %0d: planned walk answered %0d", k, answer.status));
        narrow_delay(k, answer, change, hold, longint'(after[4 + k] - earlier[4 + k]), miss_delay_low[k],
                     miss_delay_high[k]);
        if (k == nofree_port) begin
          int low = u_ref.nofree_delay_low;
          int high = u_ref.nofree_delay_high;
          narrow_delay(4, answer, change, hold, longint'(after[8] - earlier[8]), low, high);
          u_ref.narrow_nofree_delay(low, high);
        end
      end
    endtask

    // HOLD set and cleared in mid-traffic, with one walk per port planned near each edge
    // W and C are found where ACCEPT0 to ACCEPT3 stop and resume, and W must also be the edge at which a counter
    // write started at the same pclk phase takes effect. An event must count exactly when it falls before W, or at
    // C or later. The ports do not show the edge of a walk or of a status-2 decision, so MISS0 to MISS3 and NOFREE
    // each learn one delay from acceptance, which every walk near W and C in every trial must fit.
    task automatic hold_trial(int trial);
      logic [31:0] start [9];
      logic [31:0] first [9];
      logic [31:0] second [9];
      logic [31:0] loaded [9];
      logic [31:0] last [9];
      logic [127:0] set_tokens [4];
      logic [127:0] clear_tokens [4];
      logic [3:0] strobes [9] = '{4'hf, 4'h5, 4'ha, 4'h3, 4'hc, 4'h1, 4'h8, 4'h6, 4'h9};
      logic [31:0] wdata = $urandom;
      logic [31:0] value;
      longint mark;
      longint rise;
      real phase;
      longint set_edge;
      longint clear_edge;
      int write_lag = 0;
      longint write_fall = -1;
      real write_phase = 0.0;
      int nofree_port = trial % 4;
      int written = trial % 9;

      // Start from idle ports
      read_counters(start);
      compare_counters(start, "before HOLD is set");

      // Time a counter write at the phase that the HOLD write will start at
      if (trial % 3 == 0) begin
        time_counter_write(write_lag, write_fall, write_phase);
        hold_lags.push_back('{write_phase, write_lag});
        write_fall += phase_repeat();
      end

      // Set HOLD, and walk on every port while held
      start_streams();
      hold_write(1'b1, trial, write_fall, set_tokens, mark, rise, phase);
      for (int k = 0; k < 4; k++)
        void'(plan_walk(k, now() + 4 + 3 * k, k == nofree_port));
      read_counters(first);
      set_edge = fit_hold_edge(first, mark, rise, 1'b1);
      hold_lags.push_back('{phase, int'(set_edge - mark)});

      // Every register is served through the one handshake, so a write started at the same phase of pclk against
      // clk takes effect at the same edge
      if (write_fall >= 0) begin
        if (phase - write_phase > 0.001 || write_phase - phase > 0.001)
          fail($sformatf("the HOLD write started at phase %.3f ns, not at %.3f ns as the counter write", phase,
                         write_phase));
        else if (set_edge - mark != write_lag)
          fail($sformatf("HOLD took effect %0d edges after psel, but a counter write at the same pclk phase took effect %0d edges after it",
                         set_edge - mark, write_lag));
        else
          $display("cycle %0d: HOLD and a counter write both took effect %0d edges after psel at phase %.3f ns", now(),
                   write_lag, phase);
      end
      count_walks(set_tokens, first, start, set_edge, 1'b1, nofree_port);
      u_ref.place_hold(set_edge);
      compare_counters(first, "after HOLD was set");

      // Read again a few hundred cycles later
      for (int k = 0; k < 4; k++)
        void'(plan_walk(k, now() + 100 + 3 * k, k == nofree_port));
      wait_cycles(300);
      read_counters(second);
      for (int i = 0; i < 9; i++)
        if (second[i] !== first[i])
          fail($sformatf("%s changed from %h to %h while HOLD was set", counter_name(i), first[i], second[i]));

      // Load one counter while held
      loaded = second;
      for (int b = 0; b < 4; b++)
        if (strobes[written][b])
          loaded[written][8 * b +: 8] = wdata[8 * b +: 8];
      apb_write(counter_address(written), wdata, strobes[written]);
      wait_cycles(100);
      apb_read(counter_address(written), value);
      if (value !== loaded[written])
        fail($sformatf("%s reads %h after a write of %h with pstrb %b while HOLD was set, expected %h",
                       counter_name(written), value, wdata, strobes[written], loaded[written]));

      // Clear HOLD, then stop the traffic
      start_streams();
      hold_write(1'b0, trial, -1, clear_tokens, mark, rise, phase);
      wait_cycles(60);
      hold_running = 1'b0;
      wait_quiet();
      read_counters(last);
      clear_edge = fit_hold_edge(last, mark, rise, 1'b0);
      hold_lags.push_back('{phase, int'(clear_edge - mark)});
      count_walks(clear_tokens, last, loaded, clear_edge, 1'b0, nofree_port);
      u_ref.place_hold(clear_edge);
      compare_counters(last, "after HOLD was cleared");
      if (u_ref.open_events() > 0)
        fail($sformatf("%0d counter events left open after HOLD was cleared", u_ref.open_events()));
      $display("cycle %0d: HOLD from edge %0d to %0d in mid-traffic, %s loaded while held", now(), set_edge,
               clear_edge, counter_name(written));
      clear_results();
      u_ref.by_token.delete();
    endtask

    // Fields, read-back and strobes of CTRL with HOLD, with the ports idle
    task automatic check_hold_fields();
      $display("cycle %0d: CTRL.HOLD fields and strobes", now());
      expect_ctrl(32'h1, "before HOLD is written");
      apb_write(REG_CTRL, 32'hffff_fffd);
      place_idle_hold();
      expect_ctrl(32'h5, "after a write of fffffffd");
      apb_write(REG_CTRL, 32'hffff_fffa, 4'b1110);
      expect_ctrl(32'h5, "after a write of fffffffa with pstrb 1110");
      apb_write(REG_CTRL, 32'h0, 4'b0000);
      expect_ctrl(32'h5, "after a write of 00000000 with pstrb 0000");
      apb_write(REG_CTRL, 32'h1);
      place_idle_hold();
      expect_ctrl(32'h1, "after a write of 00000001");
      apb_write(REG_CTRL, 32'hffff_fffe, 4'b1110);
      expect_ctrl(32'h1, "after a write of fffffffe with pstrb 1110");
      apb_write(REG_CTRL, 32'h4, 4'b0000);
      expect_ctrl(32'h1, "after a write of 00000004 with pstrb 0000");
    endtask

    // presetn alone keeps HOLD, and rst_n clears it before the first access after its release
    task automatic check_hold_resets();
      logic [31:0] first [9];
      logic [31:0] after [9];
      logic [127:0] tokens [4];
      logic [31:0] value;
      longint mark;
      longint rise;
      real phase;
      $display("cycle %0d: presetn and rst_n with HOLD set in mid-traffic", now());
      start_streams();
      hold_write(1'b1, -1, -1, tokens, mark, rise, phase);
      read_counters(first);
      u_ref.place_hold(fit_hold_edge(first, mark, rise, 1'b1));

      // presetn alone
      apb_reset(4);
      expect_ctrl(32'h5, "after presetn alone");
      read_counters(after);
      for (int i = 0; i < 9; i++)
        if (after[i] !== first[i])
          fail($sformatf("%s changed from %h to %h across presetn with HOLD set", counter_name(i), first[i], after[i]));

      // rst_n under a CTRL read, which is served in the first cycle after the release
      fork
        apb_read(REG_CTRL, value);
        begin
          @(posedge psel);
          core_reset(40);
        end
      join
      if (value !== 32'h1)
        fail($sformatf("CTRL reads %h in the first access after rst_n, expected 00000001 (HOLD clear, POWER 1, ISOLATE 0)",
                       value));
      wait_ready();
      wait_cycles(200);
      hold_running = 1'b0;
      wait_quiet();
      check_counters();
      expect_ctrl(32'h1, "after rst_n and traffic");
      wait_usable();
    endtask

    // CTRL.HOLD
    task automatic check_hold();
      int mapped [$];
      request_t answer;
      int low = 1000;
      int high = -1000;
      check_hold_fields();

      // Map every page, so that a first write finds none free, and cache one page per port
      core_reset(8);
      wait_ready();
      wait_usable();
      expect_ctrl(32'h1, "after rst_n");
      map_pages(128, mapped);
      wait_free(0, 0);
      for (int k = 0; k < 4; k++) begin
        hold_page[k] = mapped[k];
        single(k, OP_READ, hold_page[k], 4'(k), answer);
      end
      clear_results();

      $display("cycle %0d: HOLD set and cleared in mid-traffic on four ports", now());
      for (int trial = 0; trial < 9; trial++)
        hold_trial(trial);

      // Each delay must be pinned, and the walks must have fallen on both sides of both edges
      for (int counter = 0; counter < 5; counter++) begin
        int delay_low = counter < 4 ? miss_delay_low[counter] : u_ref.nofree_delay_low;
        int delay_high = counter < 4 ? miss_delay_high[counter] : u_ref.nofree_delay_high;
        string name = counter < 4 ? $sformatf("MISS%0d", counter) : "NOFREE";
        if (delay_low != delay_high)
          fail($sformatf("%s: the delay from acceptance to the event is left between %0d and %0d", name, delay_low,
                         delay_high));
        for (int side = 0; side < 2; side++) begin
          bit ahead = 1'b0;
          bit on = 1'b0;
          foreach (walk_splits[i]) begin
            int offset = delay_low - walk_splits[i].split;
            if (walk_splits[i].counter != counter || walk_splits[i].clear != side)
              continue;
            ahead |= offset == -1;
            on |= offset == 0;
            low = offset < low ? offset : low;
            high = offset > high ? offset : high;
          end
          if (!ahead || !on)
            fail($sformatf("%s: no walk event at the edge before or at the %s of HOLD", name, side ? "clear" : "set"));
        end
      end
      $display("cycle %0d: walks counted %0d %0d %0d %0d edges after acceptance, NOFREE decisions %0d, events %0d to %0d edges from W and C",
               now(), miss_delay_low[0], miss_delay_low[1], miss_delay_low[2], miss_delay_low[3],
               u_ref.nofree_delay_low, low, high);
      check_hold_resets();
    endtask

    // Read one page over and over from one port
    task automatic read_loop(int port, int page, ref bit running);
      int line = 0;
      while (running) begin
        if (stimulus[port].size() < 2) begin
          send(port, OP_READ, 4'(page / 64), 6'(page % 64), 4'(line), random_line());
          line = (line + 5) % 16;
        end
        @(negedge clk);
      end
    endtask

    // Fresh pages of contexts 12 to 15, which random picks never take
    int spare_page = 916;

    function automatic int take_page();
      spare_page++;
      return spare_page - 1;
    endfunction

    // Wait for an answer and check its status
    task automatic expect_answer(logic [127:0] token, logic [1:0] status, string what, output request_t answer);
      collect(token, answer);
      if (answer.status != status)
        fail($sformatf("%s: port %0d request accepted at %0d answered %0d, expected %0d", what, answer.port,
                       answer.accept, answer.status, status));
    endtask

    task automatic expect_line(logic [127:0] token, logic [127:0] data, string what);
      request_t answer;
      expect_answer(token, 2'd0, what, answer);
      if (answer.rdata !== data)
        fail($sformatf("%s: port %0d read %h, expected %h", what, answer.port, answer.rdata, data));
    endtask

    // Read one line phase of a page once a cycle, which keeps one bank busy
    task automatic bank_loop(int port, int page, logic [1:0] phase, ref bit running);
      int n = 0;
      while (running) begin
        if (stimulus[port].size() < 2) begin
          send(port, OP_READ, 4'(page / 64), 6'(page % 64), {2'(n), phase}, random_line());
          n++;
        end
        @(negedge clk);
      end
    endtask

    // Write and read a page once a cycle
    task automatic mixed_loop(int port, int page, ref bit running);
      int n = 0;
      while (running) begin
        if (stimulus[port].size() < 2) begin
          send(port, n % 3 == 0 ? OP_WRITE : OP_READ, 4'(page / 64), 6'(page % 64), 4'(n % 4), random_line());
          n++;
        end
        @(negedge clk);
      end
    endtask

    // FORWARD_UPDATE: a first write and a free of another entry of the same page-table word
    task automatic race_forward_update();
      request_t answer;
      $display("cycle %0d: a first write and a free in one page-table word", now());
      for (int offset = -3; offset <= 6; offset++) begin
        int page = 4 * (195 + offset);
        logic [127:0] data = random_line();
        logic [127:0] tokens [2];
        single(1, OP_WRITE, page, 4'd0, answer);

        // Map the second entry on port 0 and free the first on port 1, offset cycles apart
        if (offset < 0) begin
          send(1, OP_FREE, 4'(page / 64), 6'(page % 64), 4'd0, random_line());
          wait_cycles(-offset);
        end
        send(0, OP_WRITE, 4'(page / 64), 6'(page % 64 + 1), 4'd3, data);
        if (offset >= 0) begin
          wait_cycles(offset);
          send(1, OP_FREE, 4'(page / 64), 6'(page % 64), 4'd0, random_line());
        end
        wait_quiet();

        // Check that the update of the free kept the new entry
        tokens = '{random_line(), random_line()};
        send(2, OP_READ, 4'(page / 64), 6'(page % 64 + 1), 4'd3, tokens[0]);
        send(3, OP_READ, 4'(page / 64), 6'(page % 64), 4'd0, tokens[1]);
        expect_line(tokens[0], data, $sformatf("FORWARD_UPDATE offset %0d, mapped entry", offset));
        expect_answer(tokens[1], 2'd1, $sformatf("FORWARD_UPDATE offset %0d, freed entry", offset), answer);
        send(0, OP_FREE, 4'(page / 64), 6'(page % 64 + 1), 4'd0, random_line());
        wait_quiet();
      end
    endtask

    // REPLAY_SAME_WORD: a read walk of a page that another port maps and frees at once
    task automatic race_replay_same_word();
      request_t answer;
      $display("cycle %0d: a read walk beside a first write and its free", now());
      for (int round = 0; round < 32; round++) begin
        int offset = round / 2 - 6;
        int page = 4 * (196 + round);
        int mapper = round % 2 == 0 ? 0 : 2;
        int reader = round % 2 == 0 ? 1 : 0;
        logic [127:0] data = random_line();
        logic [127:0] token = random_line();

        // Read on one port, offset cycles after another port writes and frees the page
        if (offset < 0) begin
          send(reader, OP_READ, 4'(page / 64), 6'(page % 64), 4'd0, random_line());
          wait_cycles(-offset);
        end
        send(mapper, OP_WRITE, 4'(page / 64), 6'(page % 64), 4'd0, random_line());
        send(mapper, OP_FREE, 4'(page / 64), 6'(page % 64), 4'd0, random_line());
        if (offset >= 0) begin
          wait_cycles(offset);
          send(reader, OP_READ, 4'(page / 64), 6'(page % 64), 4'd0, random_line());
        end
        wait_quiet();

        // Check that the reader kept no translation of the page shot down
        send(reader, OP_READ, 4'(page / 64), 6'(page % 64), 4'd1, token);
        expect_answer(token, 2'd1, $sformatf("REPLAY_SAME_WORD offset %0d, read after the free", offset), answer);
        send(reader, OP_WRITE, 4'(page / 64), 6'(page % 64), 4'd2, data);
        expect_answer(data, 2'd0, $sformatf("REPLAY_SAME_WORD offset %0d, new first write", offset), answer);
        token = random_line();
        send(3, OP_READ, 4'(page / 64), 6'(page % 64), 4'd2, token);
        expect_line(token, data, $sformatf("REPLAY_SAME_WORD offset %0d, read on another port", offset));
        send(reader, OP_FREE, 4'(page / 64), 6'(page % 64), 4'd0, random_line());
        wait_quiet();
      end
    endtask

    // PENDING_AFTER_SHOOT: a port that has the page cached keeps using it across another port's free
    task automatic race_pending_after_shoot();
      bit running;
      $display("cycle %0d: a cached page used once a cycle across its free", now());
      for (int offset = 0; offset < 8; offset++) begin
        int page = 4 * (211 + offset) + 2;
        for (int l = 0; l < 4; l++)
          send(1, OP_WRITE, 4'(page / 64), 6'(page % 64), l[3:0], random_line());
        wait_quiet();
        running = 1'b1;
        fork
          mixed_loop(1, page, running);
          begin
            wait_cycles(offset + 2);
            send(offset % 2 == 0 ? 0 : 3, OP_FREE, 4'(page / 64), 6'(page % 64), 4'd0, random_line());
            wait_cycles(16);
            running = 1'b0;
          end
        join
        wait_quiet();
        send(2, OP_FREE, 4'(page / 64), 6'(page % 64), 4'd0, random_line());
        wait_quiet();
        clear_results();
      end
    endtask

    // Write, free and write one page in three consecutive cycles on one port
    task automatic race_write_free_write();
      request_t answer;
      $display("cycle %0d: write, free, write on one port", now());
      for (int round = 0; round < 4; round++) begin
        int page = 4 * (221 + round);
        logic [127:0] tokens [4];
        if (round % 2 == 1)
          single(2, OP_WRITE, page, 4'd5, answer);
        tokens = '{random_line(), random_line(), random_line(), random_line()};
        send(0, OP_WRITE, 4'(page / 64), 6'(page % 64), 4'd5, tokens[0]);
        send(0, OP_FREE, 4'(page / 64), 6'(page % 64), 4'd0, tokens[1]);
        send(0, OP_WRITE, 4'(page / 64), 6'(page % 64), 4'd5, tokens[2]);
        send(0, OP_READ, 4'(page / 64), 6'(page % 64), 4'd5, tokens[3]);
        for (int i = 0; i < 3; i++)
          expect_answer(tokens[i], 2'd0, "write, free, write", answer);
        expect_line(tokens[3], tokens[2], "read after write, free, write");
        send(0, OP_FREE, 4'(page / 64), 6'(page % 64), 4'd0, random_line());
        wait_quiet();
      end
    endtask

    // Cases that need a nearly full memory, so that a freed page is handed out again at once
    task automatic race_full_memory(ref int mapped [$]);
      int lower [$];
      int upper [$];
      int parked [$];
      logic [31:0] value;
      request_t answer;

      // Map up to 127 pages and learn their halves
      map_pages(127 - mapped.size(), mapped);
      wait_free_total(1);
      apb_write(REG_CTRL, 32'h3);
      wait_state(STATE_ISOLATED);
      sort_pages(mapped, lower, upper);
      apb_write(REG_CTRL, 32'h1);
      wait_state(STATE_ON);
      wait_usable();

      // SHOOT_CANCELS_HELD: free a page while its first write waits for a busy bank
      $display("cycle %0d: a free while the first write of its page is held", now());
      for (int offset = 1; offset <= 8; offset++) begin
        int page_a = take_page();
        int page_c = take_page();
        int page_d = take_page();
        int probe [3];
        logic [1:0] phase = 2'(offset);
        logic [127:0] data = random_line();
        logic [127:0] token = random_line();
        int busy [$];
        bit running;

        // Keep the bank of the last free page busy from two other ports
        probe = '{page_a, page_c, page_d};
        apb_read(REG_FREE, value);
        busy = value[6:0] != 0 ? lower : upper;
        running = 1'b1;
        fork
          bank_loop(2, busy[0], phase, running);
          bank_loop(3, busy[1], phase, running);
          begin
            wait_cycles(3);
            send(0, OP_WRITE, 4'(page_a / 64), 6'(page_a % 64), {2'd0, phase}, random_line());
            wait_cycles(offset);
            send(1, OP_FREE, 4'(page_a / 64), 6'(page_a % 64), 4'd0, random_line());
            send(1, OP_WRITE, 4'(page_c / 64), 6'(page_c % 64), {2'd0, phase}, data);
            send(1, OP_READ, 4'(page_c / 64), 6'(page_c % 64), {2'd0, phase}, token);
            wait_cycles(24);
            running = 1'b0;
          end
        join
        wait_quiet();
        expect_answer(data, 2'd0, $sformatf("offset %0d, first write behind a free with memory full", offset), answer);
        expect_line(token, data, $sformatf("offset %0d, read of the page that took the freed one", offset));

        // Write a third page, then read all three, so that two sharing one physical page show
        foreach (probe[i])
          send(2, OP_WRITE, 4'(probe[i] / 64), 6'(probe[i] % 64), {2'd0, phase}, random_line());
        wait_quiet();
        foreach (probe[i])
          send(3, OP_READ, 4'(probe[i] / 64), 6'(probe[i] % 64), {2'd0, phase}, random_line());
        wait_quiet();

        // Return to 127 pages
        foreach (probe[i])
          send(2, OP_FREE, 4'(probe[i] / 64), 6'(probe[i] % 64), 4'd0, random_line());
        wait_quiet();
        wait_free_total(1);
      end

      // Free a page while another port's write to it is on its way, and map it again at once
      $display("cycle %0d: a free with a write in flight", now());
      for (int offset = 0; offset < 4; offset++) begin
        int page_x = take_page();
        int page_a = take_page();
        int victim = lower[offset];
        logic [127:0] data = random_line();
        logic [127:0] token = random_line();
        single(2, OP_WRITE, page_x, 4'd0, answer);
        send(1, OP_WRITE, 4'(victim / 64), 6'(victim % 64), 4'd6, random_line());
        send(0, OP_FREE, 4'(victim / 64), 6'(victim % 64), 4'd0, random_line());
        wait_cycles(offset);
        send(0, OP_WRITE, 4'(page_a / 64), 6'(page_a % 64), 4'd6, data);
        send(0, OP_READ, 4'(page_a / 64), 6'(page_a % 64), 4'd6, token);
        wait_quiet();
        expect_answer(data, 2'd0, $sformatf("offset %0d, first write behind a free", offset), answer);
        expect_line(token, data, $sformatf("offset %0d, read of the page that took the freed one", offset));
        forget(mapped, victim);
        forget(lower, victim);
        send(3, OP_FREE, 4'(page_a / 64), 6'(page_a % 64), 4'd0, random_line());
        send(3, OP_FREE, 4'(page_x / 64), 6'(page_x % 64), 4'd0, random_line());
        wait_quiet();
        map_pages(1, mapped);
        wait_free_total(1);
      end

      // Two first writes right behind a free, with one page free and the freed one in quarantine
      $display("cycle %0d: two first writes behind a free with 127 pages mapped", now());
      for (int offset = 0; offset < 4; offset++) begin
        int victim = upper[offset];
        int page_0 = take_page();
        int page_1 = take_page();
        logic [127:0] tokens [2];
        logic [31:0] nofree;
        apb_read(REG_NOFREE, nofree);
        tokens = '{random_line(), random_line()};
        send(0, OP_FREE, 4'(victim / 64), 6'(victim % 64), 4'd0, random_line());
        send(0, OP_WRITE, 4'(page_0 / 64), 6'(page_0 % 64), 4'd1, tokens[0]);
        wait_cycles(offset);
        send(1, OP_WRITE, 4'(page_1 / 64), 6'(page_1 % 64), 4'd1, tokens[1]);
        expect_answer(tokens[0], 2'd0, $sformatf("offset %0d, port 0 first write behind its free", offset), answer);
        expect_answer(tokens[1], 2'd0, $sformatf("offset %0d, port 1 first write behind port 0's free", offset),
                      answer);
        wait_quiet();
        apb_expect(REG_NOFREE, nofree);
        forget(mapped, victim);
        forget(upper, victim);
        mapped.push_back(page_0);
        send(2, OP_FREE, 4'(page_1 / 64), 6'(page_1 % 64), 4'd0, random_line());
        wait_quiet();
        wait_free_total(1);
      end

      // RETRY_ON_EVENT: a parked first write must wake when a queued free turns out to free nothing
      $display("cycle %0d: first writes parked behind frees with the lower half full and the upper isolated", now());
      apb_write(REG_CTRL, 32'h3);
      wait_state(STATE_ISOLATED);
      apb_read(REG_FREE, value);
      for (int i = 0; i < int'(value[6:0]); i++) begin
        int page = take_page();
        single(i % 4, OP_WRITE, page, 4'd0, answer);
        if (answer.status != 2'd0)
          fail($sformatf("first write into the last lower pages answered %0d", answer.status));
        parked.push_back(page);
      end
      apb_expect(REG_FREE, 32'h0, 32'h7f);
      for (int offset = 0; offset < 4; offset++) begin
        int unmapped = take_page();
        int page = take_page();
        logic [127:0] token = random_line();
        send(0, OP_FREE, 4'(unmapped / 64), 6'(unmapped % 64), 4'd0, random_line());
        wait_cycles(offset);
        send(1, OP_WRITE, 4'(page / 64), 6'(page % 64), 4'd0, token);
        expect_answer(token, 2'd2, $sformatf("offset %0d, first write behind a free of an unmapped page", offset),
                      answer);
      end

      // A free of a mapped lower page wakes the parked write with that page
      for (int offset = 0; offset < 2; offset++) begin
        int victim = lower[offset];
        int page = take_page();
        logic [127:0] token = random_line();
        send(0, OP_FREE, 4'(victim / 64), 6'(victim % 64), 4'd0, random_line());
        wait_cycles(offset);
        send(1, OP_WRITE, 4'(page / 64), 6'(page % 64), 4'd0, token);
        expect_answer(token, 2'd0, $sformatf("offset %0d, first write behind a free of a lower page", offset), answer);
        forget(mapped, victim);
        forget(lower, victim);
        parked.push_back(page);
      end
      foreach (parked[i])
        send(i % 4, OP_FREE, 4'(parked[i] / 64), 6'(parked[i] % 64), 4'd0, random_line());
      wait_quiet();
      apb_write(REG_CTRL, 32'h1);
      wait_state(STATE_ON);
      wait_usable();
    endtask

    // Free a page after a pause and map others behind it, then stop the reader
    task automatic free_and_map(int victim, int pages [$], int pause, ref bit running);
      wait_cycles(pause);
      send(0, OP_FREE, 4'(victim / 64), 6'(victim % 64), 4'd0, random_line());
      foreach (pages[n])
        for (int l = 0; l < 16; l++)
          send(2 + n % 2, OP_WRITE, 4'(pages[n] / 64), 6'(pages[n] % 64), l[3:0], random_line());
      wait_cycles(60);
      running = 1'b0;
    endtask

    // Cases of the protocol models: shootdown of held translations, quarantine, one word updated by many
    task automatic run_races();
      int mapped [$];
      bit reading;
      power_on();
      wait_usable();

      // Four first writes and frees on the four bytes of one page-table word
      $display("cycle %0d: updates to one page-table word from four ports", now());
      for (int round = 0; round < 16; round++) begin
        int word = $urandom % 192;
        for (int k = 0; k < 4; k++)
          send(k, OP_WRITE, 4'(word / 16), 6'(4 * (word % 16) + k), 4'(round), random_line());
        wait_cycles(round % 4);
        for (int k = 0; k < 4; k++)
          send((k + round) % 4, round % 2 ? OP_FREE : OP_READ, 4'(word / 16), 6'(4 * (word % 16) + k), 4'(round),
               random_line());
        wait_quiet();
        for (int k = 0; k < 4; k++)
          send(k, OP_READ, 4'(word / 16), 6'(4 * (word % 16) + k), 4'(round), random_line());
        wait_quiet();
        for (int k = 0; k < 4; k++)
          send(k, OP_FREE, 4'(word / 16), 6'(4 * (word % 16) + k), 4'd0, random_line());
        wait_quiet();
        clear_results();
      end
      wait_free(64, 64);

      // Nearly fill memory so that a freed page is handed out again at once
      map_pages(124, mapped);
      $display("cycle %0d: freeing pages under a reader while others map their successors", now());
      for (int round = 0; round < 24; round++) begin
        int victim = mapped[$urandom % mapped.size()];
        int fresh [$];
        forget(mapped, victim);
        for (int n = 0; n < 5; n++) begin
          fresh.push_back(unused_page(mapped));
          mapped.push_back(fresh[n]);
        end
        for (int l = 0; l < 16; l++)
          send(0, OP_WRITE, 4'(victim / 64), 6'(victim % 64), l[3:0], random_line());
        wait_quiet();
        reading = 1'b1;
        fork
          read_loop(1, victim, reading);
          free_and_map(victim, fresh, 4 + $urandom % 8, reading);
        join
        wait_quiet();
        foreach (fresh[i])
          for (int l = 0; l < 16; l += 5)
            send(i % 4, OP_READ, 4'(fresh[i] / 64), 6'(fresh[i] % 64), l[3:0], random_line());
        foreach (fresh[i]) begin
          send((i + 1) % 4, OP_FREE, 4'(fresh[i] / 64), 6'(fresh[i] % 64), 4'd0, random_line());
          forget(mapped, fresh[i]);
        end
        wait_quiet();
        mapped.push_back(unused_page(mapped));
        send(round % 4, OP_WRITE, 4'(mapped[$] / 64), 6'(mapped[$] % 64), 4'd0, random_line());
        wait_quiet();
      end

      // Directed cases of the pipeline model and the remaining ones of the message model
      clear_results();
      race_forward_update();
      race_replay_same_word();
      race_pending_after_shoot();
      race_write_free_write();
      race_full_memory(mapped);
      check_counters();
    endtask

    // Case 5.1 and two first writes to one page
    task automatic run_free_race();
      request_t answers [$];
      request_t answer;
      int spare [$];
      power_on();
      wait_usable();

      for (int round = 0; round < 12; round++) begin
        int page = 64 * 3 + round;
        int port_a = round % 4;
        int port_b = (round + 1) % 4;
        logic [127:0] fresh = random_line();

        // Map the page, let the other port cache it, queue frees ahead of it
        spare.delete();
        map_pages(3, spare);
        for (int l = 0; l < 16; l++)
          send(port_a, OP_WRITE, 4'(page / 64), 6'(page % 64), l[3:0], random_line());
        wait_quiet();
        single(port_b, OP_READ, page, 4'd2, answer);
        foreach (spare[i])
          send(port_a, OP_FREE, 4'(spare[i] / 64), 6'(spare[i] % 64), 4'd0, 128'd0);
        send(port_a, OP_FREE, 4'(page / 64), 6'(page % 64), 4'd0, 128'd0);

        // Write from the other port once the free has answered
        wait (stimulus[port_a].size() == 0);
        while (u_ref.outstanding(port_a) > 0)
          @(negedge clk);
        wait_cycles(round % 3);
        u_ref.results[port_b].delete();
        send(port_b, OP_WRITE, 4'(page / 64), 6'(page % 64), 4'd2, fresh);
        send(port_b, OP_READ, 4'(page / 64), 6'(page % 64), 4'd2, 128'd0);
        send(port_b, OP_READ, 4'(page / 64), 6'(page % 64), 4'd9, 128'd0);
        wait_quiet();
        take_results(port_b, answers);
        if (answers.size() != 3 || answers[0].status != 2'd0 || answers[1].status != 2'd0 || answers[1].rdata !== fresh
            || answers[2].status != 2'd0)
          fail($sformatf("round %0d: a write after the free did not map a new page and keep its data", round));
        send(port_b, OP_FREE, 4'(page / 64), 6'(page % 64), 4'd0, 128'd0);
        wait_quiet();
      end
      wait_free(64, 64);

      // Two and four first writes to one page in the same cycle
      for (int round = 0; round < 8; round++) begin
        int page = 64 * 7 + round;
        int ports = round < 4 ? 2 : 4;
        logic [31:0] free_before;
        logic [31:0] free_after;
        apb_read(REG_FREE, free_before);
        clear_results();
        for (int k = 0; k < ports; k++)
          send(k, OP_WRITE, 4'(page / 64), 6'(page % 64), round % 2 ? 4'd0 : 4'(k), random_line());
        wait_quiet();
        for (int k = 0; k < ports; k++) begin
          take_results(k, answers);
          if (answers.size() != 1 || answers[0].status != 2'd0)
            fail($sformatf("round %0d: first write on port %0d was not mapped", round, k));
        end
        for (int k = 0; k < 4; k++)
          send((k + 2) % 4, OP_READ, 4'(page / 64), 6'(page % 64), 4'(k), 128'd0);
        wait_quiet();
        wait_cycles(20);
        apb_read(REG_FREE, free_after);
        if (free_after[6:0] + free_after[14:8] + 1 != free_before[6:0] + free_before[14:8])
          fail($sformatf("round %0d: two first writes to one page took %0d pages", round,
                         int'(free_before[6:0] + free_before[14:8]) - int'(free_after[6:0] + free_after[14:8])));
      end

      // Two frees of one page in the same cycle free it once
      for (int round = 0; round < 8; round++) begin
        int page = 64 * 7 + round;
        for (int k = 0; k < 2; k++)
          send((round + k) % 4, OP_FREE, 4'(page / 64), 6'(page % 64), 4'd0, random_line());
        wait_quiet();
        wait_free_total(121 + round);
      end
      check_counters();
    endtask

    // First writes of unmapped pages on the ports in the mask, a number of cycles apart, with no page free
    task automatic nofree_writes(logic [3:0] ports, int spacing, bit same_page);
      logic [127:0] tokens [$];
      int order [$];
      logic [31:0] start_count;
      logic [31:0] end_count;
      longint first_accept;

      // Read the count before
      apb_read(REG_NOFREE, start_count);

      // Start the writes on clk edges, so that the driver sends each at a known edge
      @(posedge clk);
      for (int k = 0; k < 4; k++) begin
        if (!ports[k])
          continue;
        if (order.size() > 0)
          repeat (spacing) @(posedge clk);
        order.push_back(k);
        tokens.push_back(random_line());
        send(k, OP_WRITE, 4'd9, 6'(same_page ? 20 : 20 + k), 4'(k), tokens[$]);
      end

      // Check that every write was refused at the planned edge
      foreach (tokens[i]) begin
        request_t answer;
        collect(tokens[i], answer);
        if (i == 0)
          first_accept = answer.accept;
        if (answer.status != 2'd2)
          fail($sformatf("port %0d: first write with no page free answered %0d", order[i], answer.status));
        if (answer.accept != first_accept + i * spacing)
          fail($sformatf("port %0d: write accepted %0d cycles after the first, planned %0d", order[i],
                         answer.accept - first_accept, i * spacing));
      end

      // Compare the count with the number of status-2 answers
      apb_read(REG_NOFREE, end_count);
      $display("cycle %0d: ports %b, %0d cycles apart, %0d pages: NOFREE %0d to %0d", now(), ports, spacing,
               same_page ? 1 : tokens.size(), start_count, end_count);
      if (end_count !== start_count + 32'(tokens.size()))
        fail($sformatf("NOFREE went from %0d to %0d after %0d status-2 answers on ports %b %0d cycles apart, expected %0d",
                       start_count, end_count, tokens.size(), ports, spacing, start_count + 32'(tokens.size())));
    endtask

    // Refuse first writes on several ports at one edge and at edges apart, and count them in NOFREE
    task automatic run_nofree_multi();
      request_t answers [$];
      power_on();
      wait_usable();

      // Map all 128 physical pages with contexts 2 and 3
      $display("cycle %0d: mapping 128 pages", now());
      clear_results();
      for (int i = 0; i < 128; i++)
        send(i % 4, OP_WRITE, 4'(2 + i / 64), 6'(i % 64), 4'd0, random_line());
      wait_quiet();
      for (int k = 0; k < 4; k++) begin
        take_results(k, answers);
        foreach (answers[i])
          if (answers[i].status != 2'd0)
            fail($sformatf("first write of context %0d page %0d answered %0d", answers[i].context_id,
                           answers[i].vpage, answers[i].status));
      end
      wait_free(0, 0);

      // Two, three and four ports at one edge
      for (int mask = 3; mask < 16; mask++)
        if ($countones(mask) >= 2)
          nofree_writes(4'(mask), 0, 1'b0);
      nofree_writes(4'b0011, 0, 1'b1);
      nofree_writes(4'b1111, 0, 1'b1);

      // The same writes on edges apart
      for (int spacing = 1; spacing <= 3; spacing++) begin
        nofree_writes(4'b0011, spacing, 1'b0);
        nofree_writes(4'b1111, spacing, 1'b0);
      end
      check_counters();
    endtask

    // Keep a request on a port: reserved opcodes leave the queue at once, reads of unmapped pages walk and fill it
    task automatic keep_requests(int port, bit deep, ref bit running);
      while (running) begin
        if (stimulus[port].size() < 8) begin
          if (deep)
            send(port, OP_READ, 4'd7, 6'($urandom), 4'($urandom), random_line());
          else
            send(port, OP_RESERVED, 4'($urandom), 6'($urandom), 4'($urandom), random_line());
        end else begin
          @(negedge clk);
        end
      end
    endtask

    // Assert rst_n at a phase of a clk cycle while every port holds a request up
    task automatic reset_under_requests(real phase, logic [3:0] deep);
      bit running = 1'b1;
      longint earlier [3] = early_transfers;
      int length = 9 + $urandom % 4;
      fork
        keep_requests(0, deep[0], running);
        keep_requests(1, deep[1], running);
        keep_requests(2, deep[2], running);
        keep_requests(3, deep[3], running);
        begin
          wait_cycles(24 + $urandom % 8);
          @(posedge clk);
          #(clk_period * phase);
          rst_n = 1'b0;

          // Count negative edges, so that rst_n rises where the clear check expects it and stays low 8 cycles
          repeat (length)
            @(negedge clk);
          rst_n = 1'b1;
          wait_ready();
          wait_cycles(20);
          running = 1'b0;
        end
      join
      wait_quiet();
      $display("cycle %0d: rst_n fell at %.2f of a clk cycle, deep queues on ports %b, transfers at edges 1 and 2 after the fall: %0d %0d",
               now(), phase, deep, early_transfers[1] - earlier[1], early_transfers[2] - earlier[2]);
    endtask

    // Sweep the fall of rst_n over a clk cycle with shallow, deep and mixed queues
    task automatic run_reset_ready();
      power_on();
      for (int phase = 0; phase < 10; phase++) begin
        reset_under_requests((real'(phase) + 0.3) / 10.0, 4'b0000);
        reset_under_requests((real'(phase) + 0.3) / 10.0, 4'b1111);
        reset_under_requests((real'(phase) + 0.3) / 10.0, 4'b1010);
      end
      $display("cycle %0d: %0d and %0d transfers at the first and second clk edges after rst_n fell", now(),
               early_transfers[1], early_transfers[2]);
      check_counters();
    endtask

    int apb_completed = 0;
    int apb_abandoned = 0;
    int apb_writes_kept = 0;
    int apb_writes_dropped = 0;

    // Run APB accesses back to back: write MISS3, read it back, read ID
    // After an abandoned write, read MISS3 until a read completes, to see whether the write was applied whole.
    task automatic apb_back_to_back(ref bit running, ref int completed_count, ref logic [31:0] allowed [$]);
      int step = 0;
      while (running) begin
        logic [31:0] value = $urandom;
        logic [31:0] answer;
        logic error;
        bit completed;
        int kind = allowed.size() > 1 ? 1 : step % 3;
        case (kind)
          0: apb_transfer(1'b1, REG_MISS + 12'h00c, value, 4'hf, answer, error, completed);
          1: apb_transfer(1'b0, REG_MISS + 12'h00c, 32'h0, 4'h0, answer, error, completed);
          default: apb_transfer(1'b0, REG_ID, 32'h0, 4'h0, answer, error, completed);
        endcase
        if (completed) begin
          apb_completed++;
          completed_count++;
          if (error !== 1'b0)
            fail($sformatf("APB access %0d answered pslverr %b", kind, error));
        end else begin
          apb_abandoned++;
        end

        // An abandoned write can still have been served, so either value may stand until the next read
        case (kind)
          0: begin
            if (completed)
              allowed.delete();
            allowed.push_back(value);
          end
          1: if (completed) begin
            if (!(answer inside {allowed}))
              fail($sformatf("MISS3 reads %h, expected one of %p", answer, allowed));
            else if (allowed.size() > 1 && answer === allowed[$])
              apb_writes_kept++;
            else if (allowed.size() > 1)
              apb_writes_dropped++;
            allowed = '{answer};
          end
          default: if (completed && answer !== ID_VALUE)
            fail($sformatf("ID reads %h, expected %h", answer, ID_VALUE));
        endcase
        step++;
      end
    endtask

    // Assert presetn at an offset from the setup phase of an access, with accesses kept up before and after
    task automatic apb_reset_trial(real offset, int length, ref logic [31:0] allowed [$]);
      bit running = 1'b1;
      int completed_count = 0;
      pclk_slip = clk_period * real'($urandom % 10) / 10.0;
      fork
        apb_back_to_back(running, completed_count, allowed);
        begin
          wait_cycles($urandom % 16);
          @(posedge psel);
          #(pclk_period * offset);
          presetn = 1'b0;
          #(pclk_period * real'(length));
          @(negedge pclk);
          presetn = 1'b1;

          // Stop after two accesses served past the release
          completed_count = 0;
          while (completed_count < 2)
            @(negedge pclk);
          running = 1'b0;
        end
      join
    endtask

    // Sweep the fall of presetn over every pclk cycle of an access, at five phases of each
    task automatic run_apb_reset_ready();
      logic [31:0] allowed [$];
      logic [31:0] value;
      power_on();
      apb_read(REG_MISS + 12'h00c, value);
      allowed.push_back(value);
      for (int trial = 0; trial < 40; trial++) begin
        real phase = trial / 8 == 0 ? 0.1 : trial / 8 == 1 ? 0.3 : trial / 8 == 2 ? 0.6 : trial / 8 == 3 ? 0.8 : 0.9;
        apb_reset_trial(real'(trial % 8) + phase, 4 + $urandom % 3, allowed);
        if (trial % 8 == 7)
          $display("cycle %0d: presetn swept over 8 pclk cycles from the setup phase at %.1f of a cycle", now(), phase);
      end
      $display("cycle %0d: %0d APB accesses completed and %0d abandoned, %0d abandoned writes kept and %0d dropped", now(),
               apb_completed, apb_abandoned, apb_writes_kept, apb_writes_dropped);
      check_counters();
    endtask

    task automatic finish_run();
      int unsigned total;
      wait_cycles(10);
      total = total_errors();
      $display("cycles %0d, requests checked %0d, skipped at resets %0d, rule breaks %0d", now(), u_ref.checked,
               u_ref.skipped, u_power.rule_breaks);
      $display("statuses 0 to 3: %0d %0d %0d %0d, APB accesses of %0d to %0d pclk cycles", u_ref.status_count[0],
               u_ref.status_count[1], u_ref.status_count[2], u_ref.status_count[3], apb_shortest, apb_longest);
      $display("SRAM edges checked while no request was open: %0d", quiet_checks);
      if (u_ref.open_requests() > 0)
        $display("ERROR %0d requests still open at the end", u_ref.open_requests());
      if (total == 0 && u_ref.open_requests() == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", total);
      $finish;

      // Hold the calling step, since the simulator ends only at the end of this time step
      forever
        @(negedge clk);
    endtask

  endclass

  bench_steps steps = new;

  // Stop a run early once it has clearly failed
  always @(posedge sample)
    if (total_errors() >= 20) begin
      $display("stopping after %0d errors", total_errors());
      $display("BENCH FAIL (%0d errors)", total_errors());
      $finish;
    end

  // Stop a run that hangs
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (judge);
    while (now() < watchdog_cycles)
      @(negedge clk);
    fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    steps.finish_run();
  end

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    req_valid = '0;
    psel = 1'b0;
    penable = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, clk_period);
    case (test_name)
      "workload": steps.run_stream(1'b1);
      "write_stream": steps.run_stream(1'b0);
      "latency": steps.run_latency();
      "random": steps.run_random();
      "exhaust": begin
        steps.run_exhaust();
        steps.run_nofree_multi();
      end
      "power": steps.run_power();
      "resets": begin
        steps.run_resets();
        steps.run_apb_core_reset();
        steps.run_hold_reset();
        steps.run_reset_ready();
      end
      "apb_core_reset": steps.run_apb_core_reset();
      "hold_reset": begin
        steps.power_on();
        steps.run_hold_reset();
      end
      "apb": begin
        steps.run_apb();
        steps.run_apb_reset_ready();
      end
      "free_race": steps.run_free_race();
      "races": steps.run_races();
      "nofree_multi": steps.run_nofree_multi();
      "reset_ready": steps.run_reset_ready();
      "apb_reset_ready": steps.run_apb_reset_ready();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    steps.wait_quiet();
    steps.finish_run();
  end

endmodule
