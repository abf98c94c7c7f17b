// Switched partition monitor

`timescale 1ns / 1ps

module pbuf_sw_monitor (
  input logic         clk,
  input logic         rst_n,
  input logic [15:0]  bank_grant_q,
  input logic [127:0] p0_issue_wdata,
  input logic [7:0]   p0_issue_addr,
  input logic         p0_issue_write,
  input logic [127:0] p1_issue_wdata,
  input logic [7:0]   p1_issue_addr,
  input logic         p1_issue_write,
  input logic [127:0] p2_issue_wdata,
  input logic [7:0]   p2_issue_addr,
  input logic         p2_issue_write,
  input logic [127:0] p3_issue_wdata,
  input logic [7:0]   p3_issue_addr,
  input logic         p3_issue_write,
  input logic [127:0] p0_return_data,
  input logic [127:0] p1_return_data,
  input logic [127:0] p2_return_data,
  input logic [127:0] p3_return_data
);

  import pbuf_tb_pkg::*;

  localparam int FIRST_BANK = 4;

  // One access on its way through a bank
  typedef struct {
    bit           valid;
    bit           write;
    int           port;
    logic [7:0]   addr;
    logic [127:0] wdata;
    bit           expect_known;
    logic [127:0] expect_data;
  } access_t;

  logic [3:0]        issue_write;
  logic [3:0][7:0]   issue_addr;
  logic [3:0][127:0] issue_wdata;
  logic [3:0][127:0] return_data;

  assign issue_write = {p3_issue_write, p2_issue_write, p1_issue_write, p0_issue_write};
  assign issue_addr = {p3_issue_addr, p2_issue_addr, p1_issue_addr, p0_issue_addr};
  assign issue_wdata = {p3_issue_wdata, p2_issue_wdata, p1_issue_wdata, p0_issue_wdata};
  assign return_data = {p3_return_data, p2_return_data, p1_return_data, p0_return_data};

  // Model of each bank after the last edge: input register (X), SRAM access (M) and output register (R)
  bit started = 1'b0;
  bit pins_known = 1'b0;
  access_t empty;
  access_t stage_x [4];
  access_t stage_m [4];
  access_t stage_r [4];
  access_t loaded [4];
  logic bank_we [4];
  logic [7:0] bank_addr [4];
  logic [127:0] bank_wdata [4];

  // Contents of each SRAM, as far as the bench has written them
  logic [127:0] memory [4][256];
  bit written [4][256];

  // Line that each output register holds, once it is known
  bit known [4] = '{default: 1'b0};
  logic [127:0] last_read [4];

  // Pins that each SRAM must sample at its next rising edge
  logic due_ce [4];
  logic due_we [4];
  logic [7:0] due_addr [4];
  logic [127:0] due_wdata [4];
  int due_port [4];
  longint unsigned rises_seen [4] = '{default: 0};
  longint unsigned falls_seen [4] = '{default: 0};
  longint cycle = 0;

  // A gated macro clock may stop only where no access is due. With +sram_clock=gated an edge also needs one.
  bit gated_only = 1'b0;

  // Counts for the summary
  longint unsigned accesses [4] = '{default: 0};
  longint unsigned accesses_pin_checked [4] = '{default: 0};
  longint unsigned edge_cycles [4] = '{default: 0};
  longint unsigned idle_cycles [4] = '{default: 0};

  // Clear the model at the first reset, since nothing in the banks is known before it
  function automatic void start();
    empty = '{valid: 1'b0, write: 1'b0, port: 0, addr: '0, wdata: '0, expect_known: 1'b0, expect_data: '0};
    for (int b = 0; b < 4; b++) begin
      stage_x[b] = empty;
      stage_m[b] = empty;
      stage_r[b] = empty;
      loaded[b] = empty;
      known[b] = 1'b0;
      for (int a = 0; a < 256; a++)
        written[b][a] = 1'b0;
    end
    started = 1'b1;
    pins_known = 1'b0;
  endfunction

  // Check the return ports against the output registers
  function automatic void check_returns();
    bit [3:0] owned = '0;
    for (int b = 0; b < 4; b++) begin
      access_t slot = stage_r[b];
      access_t read = loaded[b];
      if (slot.valid) begin
        logic [127:0] data = return_data[slot.port];
        owned[slot.port] = 1'b1;
        if (read.valid) begin
          read_returns++;
          if (read.expect_known)
            read_data_checks++;
          if (read.expect_known && data !== read.expect_data)
            monitor_fail($sformatf("p%0d_return_data %h for a read of bank %0d address %h, expected %h", slot.port,
                                   data, FIRST_BANK + b, read.addr, read.expect_data));
          last_read[b] = data;
          known[b] = 1'b1;
        end else if (known[b]) begin
          write_returns++;
          if (data !== last_read[b])
            monitor_fail($sformatf("p%0d_return_data %h for a write to bank %0d, expected the last read %h",
                                   slot.port, data, FIRST_BANK + b, last_read[b]));
        end
      end else if (read.valid) begin
        // A reset cleared the owner of this read, so the register took the line unseen
        last_read[b] = read.expect_data;
        known[b] = read.expect_known;
      end
    end
    for (int k = 0; k < 4; k++)
      if (!owned[k] && return_data[k] !== '0)
        monitor_fail($sformatf("p%0d_return_data %h with no upper bank owning the port", k, return_data[k]));
  endfunction

  // Follow the grants one edge on, as the bank registers and SRAMs take them
  function automatic void advance();
    bit [3:0] port_taken = '0;
    for (int b = 0; b < 4; b++) begin
      logic [3:0] grant = bank_grant_q[4 * b +: 4];
      access_t access = empty;

      // Take the granted port's request into the input register
      for (int k = 0; k < 4; k++) begin
        if (grant[k] === 1'b1) begin
          if (rst_n && access.valid)
            monitor_fail($sformatf("bank %0d granted to ports %b at once", FIRST_BANK + b, grant));
          if (rst_n && port_taken[k])
            monitor_fail($sformatf("port %0d granted by two upper banks at once", k));
          port_taken[k] = 1'b1;
          access.valid = 1'b1;
          access.write = issue_write[k];
          access.port = k;
          access.addr = issue_addr[k];
          access.wdata = issue_wdata[k];
          bank_we[b] = issue_write[k];
          bank_addr[b] = issue_addr[k];
          bank_wdata[b] = issue_wdata[k];
        end
      end

      // Access the SRAM at the coming edge, which sees no reset
      if (stage_x[b].valid) begin
        if (stage_x[b].write) begin
          memory[b][stage_x[b].addr] = stage_x[b].wdata;
          written[b][stage_x[b].addr] = 1'b1;
        end else begin
          stage_x[b].expect_known = written[b][stage_x[b].addr];
          stage_x[b].expect_data = memory[b][stage_x[b].addr];
        end
      end

      // Load the output register after a read, and shift the owners
      loaded[b] = stage_m[b].valid && !stage_m[b].write ? stage_m[b] : empty;
      stage_r[b] = rst_n ? stage_m[b] : empty;
      stage_m[b] = rst_n ? stage_x[b] : empty;
      stage_x[b] = rst_n ? access : empty;
    end
  endfunction

  // Check the rising edges of each macro clock since the last falling edge of clk, which sample the pins that
  // the monitor set due then
  function automatic void check_edges();
    for (int b = 0; b < 4; b++) begin
      int bank;
      longint unsigned rises;
      bank = FIRST_BANK + b;
      rises = sram_rises[bank] - rises_seen[b];
      rises_seen[b] = sram_rises[bank];
      if (due_ce[b])
        accesses[b]++;
      if (rises == 0) begin
        idle_cycles[b]++;
        if (due_ce[b])
          monitor_fail($sformatf("no SRAM clock edge on bank %0d in cycle %0d for the access of port %0d granted in cycle %0d",
                                 bank, cycle, due_port[b], cycle - 2));
        continue;
      end
      edge_cycles[b]++;
      pin_checks++;
      if (due_ce[b])
        accesses_pin_checked[b]++;
      if (rises > 1) begin
        monitor_fail($sformatf("%0d SRAM clock edges on bank %0d in cycle %0d", rises, bank, cycle));
      end else if (gated_only && !due_ce[b]) begin
        monitor_fail($sformatf("bank %0d SRAM clocked in cycle %0d with no access due", bank, cycle));
      end else if (sram_ce[bank] !== due_ce[b]) begin
        monitor_fail($sformatf("bank %0d SRAM ce_in %b, expected %b from the grants", bank, sram_ce[bank], due_ce[b]));
      end else if (due_ce[b] && sram_we[bank] !== due_we[b]) begin
        monitor_fail($sformatf("bank %0d SRAM we_in %b, expected %b from the granted port", bank, sram_we[bank],
                               due_we[b]));
      end else if (due_ce[b] && sram_addr[bank] !== due_addr[b]) begin
        monitor_fail($sformatf("bank %0d SRAM addr_in %h, expected %h from the granted port", bank, sram_addr[bank],
                               due_addr[b]));
      end else if (due_ce[b] && due_we[b] && sram_wdata[bank] !== due_wdata[b]) begin
        monitor_fail($sformatf("bank %0d SRAM wd_in %h, expected %h from the granted port", bank, sram_wdata[bank],
                               due_wdata[b]));
      end
    end
  endfunction

  initial
    gated_only = $test$plusargs("sram_clock=gated");

  // Sample between edges, where every input and output has settled
  always @(negedge clk) begin
    if (started) begin
      if (pins_known)
        check_edges();
      for (int b = 0; b < 4; b++) begin
        due_ce[b] = stage_x[b].valid;
        due_port[b] = stage_x[b].port;
        due_we[b] = bank_we[b];
        due_addr[b] = bank_addr[b];
        due_wdata[b] = bank_wdata[b];
        if (!pins_known)
          rises_seen[b] = sram_rises[FIRST_BANK + b];
      end
      pins_known = 1'b1;
      check_returns();
      advance();
    end else if (rst_n === 1'b0) begin
      start();
      advance();
    end
  end

  // Count the falling edges of each macro clock in the cycle, so that a second pulse after the first one's falling
  // edge fails as well
  always @(posedge clk) begin
    cycle++;
    for (int b = 0; b < 4; b++) begin
      int bank;
      longint unsigned falls;
      bank = FIRST_BANK + b;
      falls = sram_falls[bank] - falls_seen[b];
      falls_seen[b] = sram_falls[bank];
      if (pins_known && falls > 1)
        monitor_fail($sformatf("%0d SRAM clock edges on bank %0d in cycle %0d", falls, bank, cycle - 1));
    end
  end

  // Check the last rising edge before the run ends, and print the clocking of each bank
  function automatic void finish();
    if (pins_known)
      check_edges();
    pins_known = 1'b0;
    for (int b = 0; b < 4; b++)
      $display("bank %0d SRAM: %0d accesses (%0d with pins checked), clock edge in %0d cycles and none in %0d",
               FIRST_BANK + b, accesses[b], accesses_pin_checked[b], edge_cycles[b], idle_cycles[b]);
  endfunction

endmodule
