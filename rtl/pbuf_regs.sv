// Register file

module pbuf_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_rst_n_early,

  input  logic        xfer_req,
  input  logic [9:0]  xfer_addr,
  input  logic        xfer_write,
  input  logic [31:0] xfer_wdata,
  input  logic [3:0]  xfer_strb,
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,
  output logic        xfer_error,

  output logic        ctrl_power,
  output logic        ctrl_isolate,

  input  logic [2:0]  pwr_state,
  input  logic        sw_pwr_req,
  input  logic        sw_pwr_ack,
  input  logic        clearing,
  input  logic [6:0]  free_lower,
  input  logic [6:0]  free_upper,
  input  logic [3:0]  count_accept,
  input  logic [3:0]  count_miss,
  input  logic [1:0]  count_nofree
);

  localparam logic [31:0] ID_VALUE = 32'h5042_5546;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'd0;
  localparam logic [9:0] ADDR_CTRL = 10'd1;
  localparam logic [9:0] ADDR_STATUS = 10'd2;
  localparam logic [9:0] ADDR_FREE = 10'd3;
  localparam logic [9:0] ADDR_ACCEPT = 10'd4;
  localparam int NUM_COUNTERS = 9;
  localparam int COUNT_NOFREE = 8;

  logic        req_sync;
  logic        apb_alive;
  logic        ack_q;
  logic        serve;
  logic        write_en;
  logic        power_q;
  logic        isolate_q;
  logic        hold_q;
  logic [31:0] rdata_q;
  logic        error_q;
  logic [NUM_COUNTERS-1:0] pulse_q;
  logic        nofree_pair_q;
  logic [31:0] count_q [NUM_COUNTERS];
  logic [31:0] byte_mask;
  logic [31:0] read_value;
  logic        read_error;

  // Synchronize the request
  pbuf_sync u_req_sync (
    .clk (clk),
    .d   (xfer_req),
    .q   (req_sync)
  );

  // Follow the APB side's reset
  // Its flip-flops take up to three pclk edges to clear after presetn falls, so a request seen in that
  // time, or from an APB side that has not been reset since power-on, is ignored.
  pbuf_sync u_apb_reset_sync (
    .clk (clk),
    .d   (apb_rst_n_early),
    .q   (apb_alive)
  );

  // Serve once per request
  // The answer registers have no reset, so a serve is also held off while rst_n is asserted.
  assign serve = rst_n && apb_alive && req_sync && !ack_q;
  assign write_en = serve && xfer_write;

  // Hold the acknowledge through a core reset
  // It is cleared by the APB side's reset instead, so that a request that is still raised after a core reset
  // is not served a second time.
  always_ff @(posedge clk) begin
    if (!apb_alive) begin
      ack_q <= 1'b0;
    end else if (serve) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  // Expand the byte strobes
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_mask[8*b +: 8] = {8{xfer_strb[b]}};
    end
  end

  // Control register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_q <= 1'b1;
      isolate_q <= 1'b0;
      hold_q <= 1'b0;
    end else if (write_en && xfer_addr == ADDR_CTRL && xfer_strb[0]) begin
      power_q <= xfer_wdata[0];
      isolate_q <= xfer_wdata[1];
      hold_q <= xfer_wdata[2];
    end
  end

  assign ctrl_power = power_q;
  assign ctrl_isolate = isolate_q;

  // Register the count pulses
  // While HOLD is set no event is taken, so that every counter stops at the same edge. Both walk lanes can
  // answer status 2 in one cycle, so NOFREE can step by two.
  always_ff @(posedge clk) begin
    if (!rst_n || hold_q) begin
      pulse_q <= '0;
      nofree_pair_q <= 1'b0;
    end else begin
      pulse_q <= {count_nofree != 2'd0, count_miss, count_accept};
      nofree_pair_q <= count_nofree == 2'd2;
    end
  end

  // Count, or load on a write
  // A write in the same cycle as a pulse wins, and that pulse is not counted.
  // Each counter is clocked only in a cycle that changes it.
  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : gen_count
    logic        count_clk;
    logic [31:0] count;
    logic [31:0] step;

    assign step = (i == COUNT_NOFREE && nofree_pair_q) ? 32'd2 : 32'd1;

    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_en && xfer_addr == ADDR_ACCEPT + 10'(i)) || pulse_q[i]),
      .test_enable (scan_en),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (write_en && xfer_addr == ADDR_ACCEPT + 10'(i)) begin
        count <= (count & ~byte_mask) | (xfer_wdata & byte_mask);
      end else if (pulse_q[i]) begin
        count <= count + step;
      end
    end

    assign count_q[i] = count;
  end

  // Select the read data
  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (xfer_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {29'd0, hold_q, isolate_q, power_q};
      ADDR_STATUS: read_value = {25'd0, sw_pwr_ack, sw_pwr_req, clearing, 1'b0, pwr_state};
      ADDR_FREE: read_value = {17'd0, free_upper, 1'b0, free_lower};
      default: begin
        read_error = 1'b1;
        for (int i = 0; i < NUM_COUNTERS; i++) begin
          if (xfer_addr == ADDR_ACCEPT + 10'(i)) begin
            read_value = count_q[i];
            read_error = 1'b0;
          end
        end
      end
    endcase
  end

  // Hold the answer while the acknowledge is high
  // These registers take no reset, so that an answer already seen by the APB side survives a core reset.
  always_ff @(posedge clk) begin
    if (serve) begin
      rdata_q <= xfer_write ? 32'd0 : read_value;
      error_q <= read_error;
    end
  end

  assign xfer_ack = ack_q;
  assign xfer_rdata = rdata_q;
  assign xfer_error = error_q;

endmodule
