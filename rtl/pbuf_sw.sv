// Switched bank partition

module pbuf_sw (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Scan chains are stitched after placement, so the RTL leaves these open.
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out,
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
  input  logic [15:0]  bank_grant_q,
  output logic [127:0] p0_return_data,
  output logic [127:0] p1_return_data,
  output logic [127:0] p2_return_data,
  output logic [127:0] p3_return_data
);

  logic [3:0][127:0] bank_rdata;
  logic [3:0][3:0]   owner_x_q;
  logic [3:0][3:0]   owner_m_q;
  logic [3:0][3:0]   owner_r_q;
  logic [3:0][127:0] return_data;

  // scan
  assign scan_out = '0;

  // bank 4
  pbuf_bank #(
    .GATE_SRAM_CLOCK (1'b1)
  ) u_bank4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .gnt_q          (bank_grant_q[3:0]),
    .p0_issue_wdata (p0_issue_wdata),
    .p0_issue_addr  (p0_issue_addr),
    .p0_issue_write (p0_issue_write),
    .p1_issue_wdata (p1_issue_wdata),
    .p1_issue_addr  (p1_issue_addr),
    .p1_issue_write (p1_issue_write),
    .p2_issue_wdata (p2_issue_wdata),
    .p2_issue_addr  (p2_issue_addr),
    .p2_issue_write (p2_issue_write),
    .p3_issue_wdata (p3_issue_wdata),
    .p3_issue_addr  (p3_issue_addr),
    .p3_issue_write (p3_issue_write),
    .rdata_q        (bank_rdata[0])
  );

  // bank 5
  pbuf_bank #(
    .GATE_SRAM_CLOCK (1'b1)
  ) u_bank5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .gnt_q          (bank_grant_q[7:4]),
    .p0_issue_wdata (p0_issue_wdata),
    .p0_issue_addr  (p0_issue_addr),
    .p0_issue_write (p0_issue_write),
    .p1_issue_wdata (p1_issue_wdata),
    .p1_issue_addr  (p1_issue_addr),
    .p1_issue_write (p1_issue_write),
    .p2_issue_wdata (p2_issue_wdata),
    .p2_issue_addr  (p2_issue_addr),
    .p2_issue_write (p2_issue_write),
    .p3_issue_wdata (p3_issue_wdata),
    .p3_issue_addr  (p3_issue_addr),
    .p3_issue_write (p3_issue_write),
    .rdata_q        (bank_rdata[1])
  );

  // bank 6
  pbuf_bank #(
    .GATE_SRAM_CLOCK (1'b1)
  ) u_bank6 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .gnt_q          (bank_grant_q[11:8]),
    .p0_issue_wdata (p0_issue_wdata),
    .p0_issue_addr  (p0_issue_addr),
    .p0_issue_write (p0_issue_write),
    .p1_issue_wdata (p1_issue_wdata),
    .p1_issue_addr  (p1_issue_addr),
    .p1_issue_write (p1_issue_write),
    .p2_issue_wdata (p2_issue_wdata),
    .p2_issue_addr  (p2_issue_addr),
    .p2_issue_write (p2_issue_write),
    .p3_issue_wdata (p3_issue_wdata),
    .p3_issue_addr  (p3_issue_addr),
    .p3_issue_write (p3_issue_write),
    .rdata_q        (bank_rdata[2])
  );

  // bank 7
  pbuf_bank #(
    .GATE_SRAM_CLOCK (1'b1)
  ) u_bank7 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .gnt_q          (bank_grant_q[15:12]),
    .p0_issue_wdata (p0_issue_wdata),
    .p0_issue_addr  (p0_issue_addr),
    .p0_issue_write (p0_issue_write),
    .p1_issue_wdata (p1_issue_wdata),
    .p1_issue_addr  (p1_issue_addr),
    .p1_issue_write (p1_issue_write),
    .p2_issue_wdata (p2_issue_wdata),
    .p2_issue_addr  (p2_issue_addr),
    .p2_issue_write (p2_issue_write),
    .p3_issue_wdata (p3_issue_wdata),
    .p3_issue_addr  (p3_issue_addr),
    .p3_issue_write (p3_issue_write),
    .rdata_q        (bank_rdata[3])
  );

  // Follow each grant down to the bank output register, so that the return mux
  // is steered by flip-flops of the partition. A select from outside would run
  // straight through the partition, which its input and output budgets leave
  // no time for.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_x_q <= '0;
      owner_m_q <= '0;
      owner_r_q <= '0;
    end else begin
      owner_x_q <= bank_grant_q;
      owner_m_q <= owner_x_q;
      owner_r_q <= owner_m_q;
    end
  end

  // upper return mux
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      return_data[k] = '0;
      for (int b = 0; b < 4; b++) begin
        return_data[k] = return_data[k] | ({128{owner_r_q[b][k]}} & bank_rdata[b]);
      end
    end
  end

  assign p0_return_data = return_data[0];
  assign p1_return_data = return_data[1];
  assign p2_return_data = return_data[2];
  assign p3_return_data = return_data[3];

endmodule
