// Page table SRAM model with pin checks

`timescale 1ns / 1ps

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // Frees posted before a quiet window may still read their word in it, one read each
  localparam int FREE_SLOTS = 4;

  logic [31:0] memory [256];

  // Read the old word on a write, lose every word on an unknown control, and scramble the output after an edge
  // without enable, as the kit's model does
  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        foreach (memory[i])
          memory[i] <= 'x;
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= $urandom;
    end
  end

  // Learn the clock period from the table clear, which clocks the macro in every cycle. An interval counts once it
  // has been seen 8 times in a row, so that a stray edge at time zero teaches nothing.
  realtime last_edge = -1.0;
  realtime gap;
  realtime interval = 0.0;
  realtime period = 0.0;
  int repeats = 0;

  always @(posedge clk) begin
    if (last_edge >= 0.0) begin
      gap = $realtime - last_edge;
      repeats = gap > interval - 0.001 && gap < interval + 0.001 ? repeats + 1 : 0;
      interval = gap;
      if (repeats >= 8 && (period == 0.0 || interval < period))
        period = interval;
    end
    last_edge = $realtime;
  end

  // Check that an enable is always taken by a clock edge. The macro's clock is gated by the same enable, so an
  // enable held while the clock stays still is a fault that the macro's own edges would never show.
  realtime raised;

  always begin
    wait (period > 0.0 && ce_in === 1'b1);
    raised = $realtime;
    #(1.5 * period);
    if (ce_in === 1'b1 && last_edge < raised) begin
      pbuf_tb_pkg::monitor_fail($sformatf("%m: ce_in held high for %.2f ns with no clock edge (we_in %b)",
                                          $realtime - raised, we_in));

      // Report a held enable once, until it falls or the macro is clocked again
      wait (ce_in !== 1'b1 || last_edge >= raised);
    end
  end

  // Count reads while no request is open. Only frees applied after their response may read then, and the
  // table clear after a core reset only writes.
  int quiet_reads = 0;

  always @(posedge clk) begin
    if (pbuf_tb_pkg::quiet && ce_in === 1'b1 && we_in !== 1'b1) begin
      quiet_reads = quiet_reads + 1;
      if (quiet_reads > FREE_SLOTS)
        pbuf_tb_pkg::monitor_fail($sformatf("%m: read %0d at %h while no request is open, more than the %0d frees that can be pending",
                                            quiet_reads, addr_in, FREE_SLOTS));
    end
  end

  always @(negedge pbuf_tb_pkg::quiet)
    quiet_reads = 0;

endmodule
