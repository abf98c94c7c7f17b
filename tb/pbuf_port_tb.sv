// Engine port testbench

`timescale 1ns / 1ps

module pbuf_port_tb;

  import pbuf_tb_pkg::*;

  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_FREE = 12'h00C;
  localparam logic [11:0] REG_MISS = 12'h020;
  localparam logic [2:0] STATE_ON = 3'd3;

  localparam int ENTRIES = 16;
  localparam int PAGES = 2 * ENTRIES;
  localparam int HIT_LATENCY = 6;
  localparam logic [3:0] CONTEND_CONTEXT = 4'd5;
  localparam int BURST = 16;
  localparam int MOST_LOSSES = 3;

  // Clocks
  real clk_period = 1.0;
  real pclk_period = 10.0;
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
  logic [11:0] scan_out;

  // Bench state
  logic judge = 1'b0;
  logic usable_sure = 1'b0;
  logic unusable_sure = 1'b1;
  logic rail_dropped;
  int unsigned errors = 0;
  longint watchdog_cycles = 40000;
  string test_name;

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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(12'd0),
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
    #(3.05);
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  // Strobe the monitors late in each clk cycle
  always @(negedge clk) begin
    #(clk_period / 4.0);
    sample = 1'b1;
    #(clk_period / 8.0);
    sample = 1'b0;
  end

  function automatic longint now();
    return u_ref.cycle;
  endfunction

  function automatic void fail(string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", now(), text);
  endfunction

  function automatic int total_errors();
    return errors + u_ref.errors + u_power.rule_breaks + monitor_errors;
  endfunction

  function automatic logic [127:0] random_line();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Drive the head of each queue
  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (stimulus[k].size() > 0) begin
        req_valid[k] = 1'b1;
        req_opcode[k] = stimulus[k][0].opcode;
        req_context[k] = stimulus[k][0].context_id;
        req_offset[k] = {stimulus[k][0].vpage, stimulus[k][0].line};
        req_wdata[k] = stimulus[k][0].wdata;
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

  // Tell the SRAM models when no request has been open for a few cycles
  int quiet_samples = 0;

  always @(posedge sample) begin
    quiet_samples = judge && rst_n === 1'b1 && ports_idle() ? quiet_samples + 1 : 0;
    quiet = quiet_samples >= 4;
  end

  // Steps

  task automatic finish_run();
    repeat (10) @(negedge clk);
    $display("cycles %0d, requests checked %0d", now(), u_ref.checked);
    if (total_errors() == 0 && u_ref.open_requests() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total_errors());
    $finish;
  endtask

  task automatic send(int port, logic [1:0] opcode, logic [3:0] context_id, int vpage, logic [127:0] wdata,
                      logic [3:0] line = 4'd0);
    stimulus_t s;
    s.opcode = opcode;
    s.context_id = context_id;
    s.vpage = 6'(vpage);
    s.line = line;
    s.wdata = wdata;
    stimulus[port].push_back(s);
    sent_total++;
  endtask

  task automatic wait_idle(int limit = 2000);
    longint start = now();
    while (!ports_idle()) begin
      @(negedge clk);
      if (now() - start > limit) begin
        fail($sformatf("ports still busy after %0d cycles", limit));
        finish_run();
      end
    end
    repeat (2) @(negedge clk);
  endtask

  function automatic void clear_results();
    for (int k = 0; k < 4; k++)
      u_ref.results[k].delete();
  endfunction

  // Take the answers of one port, oldest first
  function automatic void take_results(int port, ref request_t list [$]);
    list = u_ref.results[port];
    u_ref.results[port].delete();
  endfunction

  function automatic int latency_of(request_t answer);
    return int'(answer.respond - answer.accept) - 1;
  endfunction

  task automatic apb_read(logic [11:0] addr, output logic [31:0] rdata);
    int waited = 0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = addr;
    pstrb = 4'h0;
    @(negedge pclk);
    penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > 100) begin
        fail($sformatf("APB read of %h never completed", addr));
        finish_run();
      end
    end while (pready !== 1'b1);
    rdata = prdata;
    if (pslverr !== 1'b0)
      fail($sformatf("APB read of %h: pslverr %b", addr, pslverr));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Line 0 of each page holds a word that names it
  function automatic logic [127:0] page_word(logic [3:0] context_id, int vpage);
    return {32'h7cac_0e00 | 32'(context_id), 32'(vpage), 64'h5eed_0000_0000_0000 | 64'(vpage)};
  endfunction

  // Check the read answers of a port: a hit where the cache must hold the page, a miss where it cannot. Only the
  // first late answer of a window is reported, since the reads behind a miss wait for its walk.
  task automatic check_reads(int port, logic [3:0] context_id, bit want_hit, string held);
    request_t answers [$];
    int late = 0;
    take_results(port, answers);
    foreach (answers[i]) begin
      request_t r = answers[i];
      int latency = latency_of(r);
      if (r.status !== 2'd0 || r.rdata !== page_word(context_id, r.vpage))
        fail($sformatf("port %0d context %0d page %0d: read answered status %0d data %h", port, context_id,
                       r.vpage, r.status, r.rdata));
      if (want_hit && latency != HIT_LATENCY) begin
        if (late == 0)
          fail($sformatf("port %0d context %0d page %0d: read answered after %0d cycles, expected a hit in %0d with pages %s in the cache",
                         port, context_id, r.vpage, latency, HIT_LATENCY, held));
        late++;
      end
      if (!want_hit && latency <= HIT_LATENCY)
        fail($sformatf("port %0d context %0d page %0d: read answered after %0d cycles, expected a miss with pages %s in the cache",
                       port, context_id, r.vpage, latency, held));
    end
    if (late > 1)
      $display("port %0d: %0d more reads of the window answered late behind it", port, late - 1);
  endtask

  // Fill one port's cache with a sliding window of pages that a mapping port has written
  task automatic run_port(int port, int mapper, logic [3:0] context_id);
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    string held;

    // Map the pages from another port, so that this port has never held them
    for (int p = 0; p < PAGES; p++)
      send(mapper, OP_WRITE, context_id, p, page_word(context_id, p));
    wait_idle();
    u_ref.results[mapper].delete();
    apb_read(REG_MISS + 12'(4 * port), misses_before);

    // Read each new page alone, then the last 16 pages together, which round-robin replacement keeps
    for (int p = 0; p < PAGES; p++) begin
      int oldest = p < ENTRIES ? 0 : p - ENTRIES + 1;
      held = $sformatf("%0d to %0d", oldest, p - 1);
      send(port, OP_READ, context_id, p, '0);
      wait_idle();
      check_reads(port, context_id, 1'b0, p == 0 ? "of other contexts" : held);
      held = $sformatf("%0d to %0d", oldest, p);
      for (int q = oldest; q <= p; q++)
        send(port, OP_READ, context_id, q, '0);
      wait_idle();
      check_reads(port, context_id, 1'b1, held);
    end

    // The second lap replaced pages 0 to 15, and each refill replaces a page that is not read again
    for (int p = 0; p < ENTRIES; p++) begin
      send(port, OP_READ, context_id, p, '0);
      wait_idle();
      check_reads(port, context_id, 1'b0, $sformatf("%0d to %0d and 0 to %0d", ENTRIES + p, PAGES - 1, p - 1));
    end

    apb_read(REG_MISS + 12'(4 * port), misses_after);
    if (misses_after - misses_before != 32'(PAGES + ENTRIES))
      fail($sformatf("MISS%0d counted %0d walks, expected %0d (one for each page read the first time, none for the windows, one for each page of the first lap)",
                     port, misses_after - misses_before, PAGES + ENTRIES));
    $display("cycle %0d: port %0d read %0d windows of up to %0d pages, MISS%0d counted %0d walks", now(), port,
             PAGES, ENTRIES, port, misses_after - misses_before);
  endtask

  // Start from power-on and wait for the table clear and for the switched domain
  task automatic start_up();
    logic [31:0] status;
    longint start;

    // Assert both resets
    rst_n = 1'b0;
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
    req_valid = '0;
    repeat (6) @(negedge clk);
    judge = 1'b1;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    unusable_sure = 1'b0;

    // Wait until every access answers status 0
    start = now();
    do begin
      apb_read(REG_STATUS, status);
      if (now() - start > 3000) begin
        fail($sformatf("STATUS %h: domain not ON", status));
        finish_run();
      end
    end while (status[2:0] != STATE_ON || req_ready !== 4'b1111);
    usable_sure = 1'b1;
    $display("cycle %0d: ports ready and domain ON", now());
  endtask

  task automatic run_tcache();
    int first_port = 0;
    int last_port = 3;
    if ($value$plusargs("port=%d", first_port))
      last_port = first_port;
    $display("test tcache, ports %0d to %0d, clk period %.3f ns", first_port, last_port, clk_period);
    start_up();

    // Ports 1 to 3 read pages of context 8 that port 0 maps, and port 0 reads pages of context 9 that port 1 maps
    for (int k = first_port; k <= last_port; k++)
      run_port(k, k == 0 ? 1 : 0, k == 0 ? 4'd9 : 4'd8);
  endtask

  // Map one lower and one upper page and load every port's cache with both
  task automatic load_contend_pages();
    logic [31:0] free;

    // Map virtual page 0 to the lower half and page 1 to the upper half, which the allocator takes in turn
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < 4; l++)
        send(0, OP_WRITE, CONTEND_CONTEXT, p, random_line(), 4'(l));
      wait_idle();
      apb_read(REG_FREE, free);
      if (free[6:0] != 7'd63 || free[14:8] != 7'(64 - p))
        fail($sformatf("page %0d did not map to the %s half: FREE %h", p, p == 0 ? "lower" : "upper", free));
    end

    // Load every port's cache
    for (int k = 0; k < 4; k++)
      for (int p = 0; p < 2; p++)
        send(k, OP_READ, CONTEND_CONTEXT, p, '0);
    wait_idle();
    clear_results();
  endtask

  // Send hit writes and reads of four ports to one bank in the same cycles, for each bank
  task automatic contend_banks();
    request_t answers [$];
    int served [longint];
    int longest = 0;
    for (int bank = 0; bank < 8; bank++) begin
      int bank_longest = 0;
      served.delete();

      // Write the port's own line every fourth request and read the lines of all four ports between
      for (int k = 0; k < 4; k++) begin
        for (int n = 0; n < BURST; n++) begin
          int owner = (k + n) % 4;
          send(k, n % 4 == 0 ? OP_WRITE : OP_READ, CONTEND_CONTEXT, bank / 4, random_line(), 4'(4 * owner + bank % 4));
        end
      end
      wait_idle();

      // Count the cycles lost in arbitration. Without a loss a response comes 6 cycles after acceptance, or in the
      // cycle after the previous response of its port.
      for (int k = 0; k < 4; k++) begin
        take_results(k, answers);
        foreach (answers[i]) begin
          int waited = latency_of(answers[i]) - HIT_LATENCY;
          if (i > 0 && answers[i].respond - answers[i - 1].respond - 1 < waited)
            waited = int'(answers[i].respond - answers[i - 1].respond - 1);
          if (waited > bank_longest)
            bank_longest = waited;
          if (waited < 0)
            fail($sformatf("port %0d response %0d from bank %0d came after %0d cycles, expected at least %0d", k, i,
                           bank, latency_of(answers[i]), HIT_LATENCY));
          if (waited > MOST_LOSSES)
            fail($sformatf("port %0d response %0d waited %0d cycles for bank %0d, at most %0d lost arbitration cycles allowed",
                           k, i, waited, bank, MOST_LOSSES));
          served[answers[i].respond]++;
        end
      end

      // Check one access per cycle
      foreach (served[c])
        if (served[c] > 1)
          fail($sformatf("bank %0d answered %0d requests in cycle %0d, expected one access per cycle", bank,
                         served[c], c));
      $display("cycle %0d: bank %0d served four ports of %0d requests, longest wait %0d cycles", now(), bank, BURST,
               bank_longest);
      if (bank_longest > longest)
        longest = bank_longest;
    end
    $display("cycle %0d: longest wait for a bank %0d cycles", now(), longest);
  endtask

  task automatic run_contention();
    $display("test contention, clk period %.3f ns", clk_period);
    start_up();
    load_contend_pages();
    contend_banks();
  endtask

  // Stop a run that hangs
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (judge);
    while (now() < watchdog_cycles)
      @(negedge clk);
    fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "tcache";
    case (test_name)
      "tcache": run_tcache();
      "contention": run_contention();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    wait_idle();
    finish_run();
  end

endmodule
