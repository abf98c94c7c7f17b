// Data bank

module pbuf_bank #(
  parameter bit GATE_SRAM_CLOCK = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   gnt_q,
  input  logic [127:0] p0_issue_wdata,
  input  logic [7:0]   p0_issue_addr,
  input  logic         p0_issue_write,
  input  logic [127:0] p1_issue_wdata,
  input  logic [7:0]   p1_issue_addr,
  input  logic         p1_issue_write,
  input  logic [127:0] p2_issue_wdata,
  input  logic [7:0]   p2_issue_addr,
  input  logic         p2_issue_write,
  input  logic [127:0] p3_issue_wdata,
  input  logic [7:0]   p3_issue_addr,
  input  logic         p3_issue_write,
  output logic [127:0] rdata_q
);

  logic         granted;
  logic [127:0] cross_wdata;
  logic [7:0]   cross_addr;
  logic         cross_write;
  logic         bank_valid_q;
  logic         bank_write_q;
  logic [7:0]   bank_addr_q;
  logic [127:0] bank_wdata_q;
  logic         read_q;
  logic [127:0] sram_rdata;
  logic         hold_clk;
  logic         output_clk;

  // crossbar leg
  assign granted = |gnt_q;

  assign cross_wdata = ({128{gnt_q[0]}} & p0_issue_wdata)
                     | ({128{gnt_q[1]}} & p1_issue_wdata)
                     | ({128{gnt_q[2]}} & p2_issue_wdata)
                     | ({128{gnt_q[3]}} & p3_issue_wdata);

  assign cross_addr = ({8{gnt_q[0]}} & p0_issue_addr)
                    | ({8{gnt_q[1]}} & p1_issue_addr)
                    | ({8{gnt_q[2]}} & p2_issue_addr)
                    | ({8{gnt_q[3]}} & p3_issue_addr);

  assign cross_write = (gnt_q[0] & p0_issue_write)
                     | (gnt_q[1] & p1_issue_write)
                     | (gnt_q[2] & p2_issue_write)
                     | (gnt_q[3] & p3_issue_write);

  // bank input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid_q <= 1'b0;
    end else begin
      bank_valid_q <= granted;
    end
  end

  // Load the address and data only on a grant, so that the SRAM pins stay
  // still while the bank is idle.
  pbuf_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (granted),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    bank_write_q <= cross_write;
    bank_addr_q <= cross_addr;
    bank_wdata_q <= cross_wdata;
  end

  // SRAM
  pbuf_sram_256x128 #(
    .GATE_CLOCK (GATE_SRAM_CLOCK)
  ) u_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (bank_valid_q),
    .we          (bank_write_q),
    .addr        (bank_addr_q),
    .wdata       (bank_wdata_q),
    .rdata       (sram_rdata)
  );

  // track reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= bank_valid_q & ~bank_write_q;
    end
  end

  // Load the output register only in the cycle after a read, because the macro
  // drives unknown data after every edge at which it is not enabled.
  pbuf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rdata_q <= sram_rdata;
  end

endmodule
