// Testbench shared types

`timescale 1ns / 1ps

package pbuf_tb_pkg;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_FREE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // One request, from acceptance to its check
  typedef struct {
    int           port;
    longint       seq;
    longint       accept;
    longint       respond;
    logic [1:0]   opcode;
    logic [3:0]   context_id;
    logic [5:0]   vpage;
    logic [3:0]   line;
    logic [127:0] wdata;
    logic [1:0]   status;
    logic [127:0] rdata;
    bit           usable_window;
    bit           unusable_window;
  } request_t;

  // One request waiting to be driven
  typedef struct {
    logic [1:0]   opcode;
    logic [3:0]   context_id;
    logic [5:0]   vpage;
    logic [3:0]   line;
    logic [127:0] wdata;
  } stimulus_t;

  // State shared with the SRAM model and the partition monitor
  int unsigned monitor_errors = 0;
  bit quiet = 1'b0;
  longint unsigned quiet_checks = 0;
  longint unsigned pin_checks = 0;
  longint unsigned read_returns = 0;
  longint unsigned read_data_checks = 0;
  longint unsigned write_returns = 0;
  longint unsigned sram_rises [8] = '{default: 0};
  longint unsigned sram_falls [8] = '{default: 0};
  logic sram_ce [8];
  logic sram_we [8];
  logic [7:0] sram_addr [8];
  logic [127:0] sram_wdata [8];

  function automatic void monitor_fail(string text);
    monitor_errors = monitor_errors + 1;
    if (monitor_errors <= 20)
      $display("ERROR %.1f ns: %s", $realtime, text);
  endfunction

endpackage
