// Switched partition testbench

`timescale 1ns / 1ps

module pbuf_sw_tb;

  import pbuf_tb_pkg::*;

  localparam int TRAFFIC_CYCLES = 1500;

  // Clock and reset
  real clk_period = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Partition ports
  logic [1:0]        scan_out;
  logic [3:0][127:0] issue_wdata;
  logic [3:0][7:0]   issue_addr;
  logic [3:0]        issue_write;
  logic [15:0]       bank_grant_q;
  logic [3:0][127:0] return_data;

  int unsigned seed = 1;
  int unsigned errors = 0;
  longint cycle = 0;
  int grant_percent = 50;
  int grants = 0;

  pbuf_sw dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out),
    .p0_issue_wdata (issue_wdata[0]),
    .p0_issue_addr  (issue_addr[0]),
    .p0_issue_write (issue_write[0]),
    .p1_issue_wdata (issue_wdata[1]),
    .p1_issue_addr  (issue_addr[1]),
    .p1_issue_write (issue_write[1]),
    .p2_issue_wdata (issue_wdata[2]),
    .p2_issue_addr  (issue_addr[2]),
    .p2_issue_write (issue_write[2]),
    .p3_issue_wdata (issue_wdata[3]),
    .p3_issue_addr  (issue_addr[3]),
    .p3_issue_write (issue_write[3]),
    .bank_grant_q   (bank_grant_q),
    .p0_return_data (return_data[0]),
    .p1_return_data (return_data[1]),
    .p2_return_data (return_data[2]),
    .p3_return_data (return_data[3])
  );

  pbuf_sw_monitor u_monitor (
    .clk            (clk),
    .rst_n          (rst_n),
    .bank_grant_q   (bank_grant_q),
    .p0_issue_wdata (issue_wdata[0]),
    .p0_issue_addr  (issue_addr[0]),
    .p0_issue_write (issue_write[0]),
    .p1_issue_wdata (issue_wdata[1]),
    .p1_issue_addr  (issue_addr[1]),
    .p1_issue_write (issue_write[1]),
    .p2_issue_wdata (issue_wdata[2]),
    .p2_issue_addr  (issue_addr[2]),
    .p2_issue_write (issue_write[2]),
    .p3_issue_wdata (issue_wdata[3]),
    .p3_issue_addr  (issue_addr[3]),
    .p3_issue_write (issue_write[3]),
    .p0_return_data (return_data[0]),
    .p1_return_data (return_data[1]),
    .p2_return_data (return_data[2]),
    .p3_return_data (return_data[3])
  );

  // Generate the clock
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle++;

  // Change the inputs a quarter cycle after the edge, as flip-flops outside would, since the monitor
  // samples them at the falling edge
  task automatic next_cycle(int count = 1);
    repeat (count) @(posedge clk);
    #(clk_period / 4.0);
  endtask

  // Grant each upper bank to at most one port, and each port to at most one bank, as the arbiters do. The
  // issue fields change in every cycle, granted or not, and the addresses keep to a few lines of each bank,
  // so that reads find lines that the run has written.
  always begin
    bit [3:0] port_busy;
    int port;
    next_cycle();
    port_busy = '0;
    bank_grant_q = '0;
    for (int k = 0; k < 4; k++) begin
      issue_write[k] = 1'($urandom);
      issue_addr[k] = 8'($urandom % 12);
      issue_wdata[k] = {$urandom, $urandom, $urandom, $urandom};
    end
    for (int b = 0; b < 4; b++) begin
      port = $urandom % 4;
      if ($urandom % 100 < grant_percent && !port_busy[port]) begin
        port_busy[port] = 1'b1;
        bank_grant_q[4 * b + port] = 1'b1;
        grants++;
      end
    end
  end

  // Report a bench failure
  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    int unsigned total;
    grant_percent = 0;
    next_cycle(8);
    u_monitor.finish();
    $display("cycles %0d, grants %0d, SRAM pin checks %0d", cycle, grants, pin_checks);
    $display("return ports: %0d reads (%0d against written lines) and %0d writes checked", read_returns,
             read_data_checks, write_returns);
    if (read_data_checks == 0 || write_returns == 0)
      fail("the run checked no read data or no write at the return ports");
    total = errors + monitor_errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  // Stop a run early once it has clearly failed
  always @(posedge clk)
    if (errors + monitor_errors >= 20) begin
      $display("stopping after %0d errors", errors + monitor_errors);
      $display("BENCH FAIL (%0d errors)", errors + monitor_errors);
      $finish;
    end

  // Stop a run that hangs
  initial begin
    #(20000.0 * clk_period);
    fail("watchdog: run still going after 20000 cycles");
    $display("BENCH FAIL (%0d errors)", errors + monitor_errors);
    $finish;
  end

  // Traffic of varied density, with idle stretches and a reset in the middle of it
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("partition run, seed %0d, clk period %.3f ns", seed, clk_period);

    grant_percent = 0;
    next_cycle(8);
    rst_n = 1'b1;
    $display("cycle %0d: reset released", cycle);

    for (int phase = 0; phase < 6; phase++) begin
      grant_percent = phase % 3 == 2 ? 0 : 20 + 35 * (phase % 3);
      next_cycle(TRAFFIC_CYCLES / 6);
      $display("cycle %0d: %0d grants, %0d reads checked", cycle, grants, read_returns);
    end

    grant_percent = 60;
    next_cycle(1 + $urandom % 4);
    rst_n = 1'b0;
    $display("cycle %0d: reset asserted in traffic", cycle);
    next_cycle(2 + $urandom % 3);
    rst_n = 1'b1;

    for (int phase = 0; phase < 3; phase++) begin
      grant_percent = phase == 1 ? 0 : 70;
      next_cycle(TRAFFIC_CYCLES / 6);
      $display("cycle %0d: %0d grants, %0d reads checked", cycle, grants, read_returns);
    end
    finish_run();
  end

endmodule
