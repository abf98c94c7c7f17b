// Data SRAM model with pin checks

`timescale 1ns / 1ps

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];
  int bank = -1;

  // Take the bank number from the last "bank<digit>" in a path
  function automatic int bank_of(string path);
    for (int i = path.len() - 5; i >= 0; i--)
      if (path.substr(i, i + 3) == "bank" && path[i + 4] >= "0" && path[i + 4] <= "7")
        return path[i + 4] - "0";
    return -1;
  endfunction

  // Every form of the design keeps the bank in the macro's instance name (u_bank4.u_sram.u_macro as RTL,
  // flattened or laid out), so the path tells which grants belong to this macro.
  initial begin
    string path;
    path = $sformatf("%m");
    bank = bank_of(path);
    if (bank < 0)
      pbuf_tb_pkg::monitor_fail($sformatf("no bank number in the SRAM path %s", path));
  end

  // Read the old word on a write, lose every word on an unknown control, and give no data after an edge without
  // enable, as the kit's model does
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
      rd_out <= 'x;
    end
  end

  // Publish the pins that each rising edge samples, where a bench of the partition compares them with its grants
  always @(posedge clk) begin
    if (bank >= 0) begin
      pbuf_tb_pkg::sram_ce[bank] = ce_in;
      pbuf_tb_pkg::sram_we[bank] = we_in;
      pbuf_tb_pkg::sram_addr[bank] = addr_in;
      pbuf_tb_pkg::sram_wdata[bank] = wd_in;
      pbuf_tb_pkg::sram_rises[bank] = pbuf_tb_pkg::sram_rises[bank] + 1;
    end
  end

  // Count the falling edges, so that a bench can tell a second pulse in one cycle
  always @(negedge clk) begin
    if (bank >= 0)
      pbuf_tb_pkg::sram_falls[bank] = pbuf_tb_pkg::sram_falls[bank] + 1;

    // No request is open, so no bank may be enabled
    if (pbuf_tb_pkg::quiet) begin
      pbuf_tb_pkg::quiet_checks = pbuf_tb_pkg::quiet_checks + 1;
      if (ce_in !== 1'b0)
        pbuf_tb_pkg::monitor_fail($sformatf("bank %0d SRAM ce_in %b while no request is open", bank, ce_in));
    end
  end

endmodule
