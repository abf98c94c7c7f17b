// APB slave

module pbuf_apb (
  input  logic        pclk,
  input  logic        presetn,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  input  logic [2:0]  pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        xfer_req,
  output logic [9:0]  xfer_addr,
  output logic        xfer_write,
  output logic [31:0] xfer_wdata,
  output logic [3:0]  xfer_strb,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata,
  input  logic        xfer_error
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] RELEASE = 2'd2;

  logic [1:0]  state_q;
  logic        ack_sync;
  logic        req_q;
  logic        pready_q;
  logic [31:0] prdata_q;
  logic        pslverr_q;
  logic [9:0]  addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic [3:0]  strb_q;
  logic        capture;

  // Synchronize the acknowledge
  pbuf_sync u_ack_sync (
    .clk (pclk),
    .d   (xfer_ack),
    .q   (ack_sync)
  );

  // Start on the access phase
  assign capture = (state_q == IDLE) && psel && penable;

  // Hold the request fields
  // These registers take no reset, because a transfer already passed to the core clock may still be
  // reading them when presetn asserts.
  always_ff @(posedge pclk) begin
    if (capture) begin
      addr_q <= paddr[11:2];
      write_q <= pwrite;
      wdata_q <= pwdata;
      strb_q <= pstrb;
    end
  end

  // Run the handshake
  // After reset the state waits in RELEASE until the acknowledge of an earlier transfer has fallen.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      state_q <= RELEASE;
      req_q <= 1'b0;
      pready_q <= 1'b0;
    end else begin
      pready_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (capture) begin
            state_q <= REQUEST;
            req_q <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            state_q <= RELEASE;
            req_q <= 1'b0;
            pready_q <= 1'b1;
          end
        end
        default: begin
          if (!ack_sync) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the answer
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      prdata_q <= '0;
      pslverr_q <= 1'b0;
    end else if (state_q == REQUEST && ack_sync) begin
      prdata_q <= xfer_rdata;
      pslverr_q <= xfer_error;
    end
  end

  assign prdata = prdata_q;
  // Drop pready with the synchronized reset, because pready_q is cleared only at the edge after it, which
  // also clears the handshake.
  assign pready = pready_q && presetn;
  assign pslverr = pslverr_q;

  assign xfer_req = req_q;
  assign xfer_addr = addr_q;
  assign xfer_write = write_q;
  assign xfer_wdata = wdata_q;
  assign xfer_strb = strb_q;

endmodule
