// Data bank SRAM wrapper

module pbuf_sram_256x128 #(
  parameter bit GATE_CLOCK = 1'b0
) (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clk;

  // Clock the macro only in enabled cycles
  // Its view charges every clock edge, enabled or not.
  if (GATE_CLOCK) begin : gen_gate
    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (ce),
      .test_enable (test_enable),
      .gclk        (macro_clk)
    );
  end else begin : gen_free
    assign macro_clk = clk;
  end

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
