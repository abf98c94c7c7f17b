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
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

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
  logic ctrl_busy = 1'b0;
  longint ctrl_age = 0;
  int apb_longest = 0;
  int apb_shortest = 1000;

  // Counter values expected from the model's counts since the last load or reset
  longint count_base [5] = '{0, 0, 0, 0, 0};
  logic [31:0] count_loaded [5] = '{0, 0, 0, 0, 0};

  function automatic longint model_count(int index);
    return index < 4 ? longint'(u_ref.accepted[index]) : longint'(u_ref.nofree_count);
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
      "exhaust": steps.run_exhaust();
      "power": steps.run_power();
      "resets": steps.run_resets();
      "apb": steps.run_apb();
      "free_race": steps.run_free_race();
      "races": steps.run_races();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    steps.wait_quiet();
    steps.finish_run();
  end

endmodule
