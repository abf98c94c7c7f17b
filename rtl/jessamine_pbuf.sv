// Packet buffer slice

module jessamine_pbuf
  import pbuf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         eng0_req_valid,
  output logic         eng0_req_ready,
  input  logic [1:0]   eng0_req_opcode,
  input  logic [3:0]   eng0_req_context,
  input  logic [9:0]   eng0_req_offset,
  input  logic [127:0] eng0_req_wdata,
  output logic         eng0_rsp_valid,
  output logic [1:0]   eng0_rsp_status,
  output logic [127:0] eng0_rsp_rdata,

  input  logic         eng1_req_valid,
  output logic         eng1_req_ready,
  input  logic [1:0]   eng1_req_opcode,
  input  logic [3:0]   eng1_req_context,
  input  logic [9:0]   eng1_req_offset,
  input  logic [127:0] eng1_req_wdata,
  output logic         eng1_rsp_valid,
  output logic [1:0]   eng1_rsp_status,
  output logic [127:0] eng1_rsp_rdata,

  input  logic         eng2_req_valid,
  output logic         eng2_req_ready,
  input  logic [1:0]   eng2_req_opcode,
  input  logic [3:0]   eng2_req_context,
  input  logic [9:0]   eng2_req_offset,
  input  logic [127:0] eng2_req_wdata,
  output logic         eng2_rsp_valid,
  output logic [1:0]   eng2_rsp_status,
  output logic [127:0] eng2_rsp_rdata,

  input  logic         eng3_req_valid,
  output logic         eng3_req_ready,
  input  logic [1:0]   eng3_req_opcode,
  input  logic [3:0]   eng3_req_context,
  input  logic [9:0]   eng3_req_offset,
  input  logic [127:0] eng3_req_wdata,
  output logic         eng3_rsp_valid,
  output logic [1:0]   eng3_rsp_status,
  output logic [127:0] eng3_rsp_rdata,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  input  logic [2:0]   pprot,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  output logic         sw_pwr_req,
  input  logic         sw_pwr_ack,

  input  logic         test_mode,
  input  logic         scan_en,
  // Chains 0 to 9 are stitched after placement, so only the partition's two
  // chains pass through the RTL.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0]  scan_out
);

  logic core_rst_n;
  logic apb_rst_n;
  logic apb_rst_n_early;

  logic [NUM_PORTS-1:0]                   eng_req_valid;
  logic [NUM_PORTS-1:0]                   eng_req_ready;
  logic [NUM_PORTS-1:0][1:0]              eng_req_opcode;
  logic [NUM_PORTS-1:0][CONTEXT_BITS-1:0] eng_req_context;
  logic [NUM_PORTS-1:0][OFFSET_BITS-1:0]  eng_req_offset;
  logic [NUM_PORTS-1:0][LINE_BITS-1:0]    eng_req_wdata;
  logic [NUM_PORTS-1:0]                   eng_rsp_valid;
  logic [NUM_PORTS-1:0][1:0]              eng_rsp_status;
  logic [NUM_PORTS-1:0][LINE_BITS-1:0]    eng_rsp_rdata;

  logic [NUM_PORTS-1:0]                   walk_valid;
  logic [NUM_PORTS-1:0][CONTEXT_BITS-1:0] walk_context;
  logic [NUM_PORTS-1:0][VPAGE_BITS-1:0]   walk_vpage;
  logic [NUM_PORTS-1:0]                   walk_write;
  logic [NUM_PORTS-1:0]                   walk_ready;
  logic [NUM_PORTS-1:0]                   fill_valid;
  logic [NUM_PORTS-1:0][1:0]              fill_status;
  logic [NUM_PORTS-1:0][PPAGE_BITS-1:0]   fill_ppage;
  logic [NUM_PORTS-1:0]                   free_valid;
  logic [NUM_PORTS-1:0][CONTEXT_BITS-1:0] free_context;
  logic [NUM_PORTS-1:0][VPAGE_BITS-1:0]   free_vpage;
  logic [NUM_PORTS-1:0]                   free_ready;
  logic [FREE_SLOTS-1:0]                  pend_valid;
  logic [FREE_SLOTS-1:0][TAG_BITS-1:0]    pend_tag;
  logic [NUM_PORTS-1:0]                   shoot_valid;
  logic [NUM_PORTS-1:0][PPAGE_BITS-1:0]   shoot_ppage;
  logic                                   init_done;
  logic [6:0]                             free_lower;
  logic [6:0]                             free_upper;
  logic [1:0]                             count_nofree;

  logic                      table_write;
  logic [PT_ADDR_BITS-1:0]   table_addr;
  logic [PT_WORD_BITS-1:0]   table_wdata;
  logic                      alloc_ok;
  logic [PPAGE_BITS-1:0]     alloc_page;
  logic                      alloc_wait;
  logic                      alloc_retry;
  logic                      head_valid;
  logic [TAG_BITS-1:0]       head_tag;
  logic                      update_valid;
  logic                      update_free;
  logic [PT_ADDR_BITS-1:0]   update_addr;
  logic [PT_WORD_BITS-1:0]   update_word;
  logic [PPAGE_BITS-1:0]     update_page;
  logic                      update_shoot;
  logic [1:0]                walk_nofree;

  logic [NUM_PORTS-1:0]                     port_bank_req;
  logic [NUM_PORTS-1:0][BANK_BITS-1:0]      port_bank_sel;
  logic [NUM_PORTS-1:0]                     port_bank_gnt;
  logic [NUM_PORTS-1:0][LINE_BITS-1:0]      issue_wdata;
  logic [NUM_PORTS-1:0][BANK_ADDR_BITS-1:0] issue_addr;
  logic [NUM_PORTS-1:0]                     issue_write;
  // The top of return_sel picks the half inside the port.
  // verilator lint_off UNUSEDSIGNAL
  logic [NUM_PORTS-1:0][BANK_BITS-1:0]      return_sel;
  // verilator lint_on UNUSEDSIGNAL
  logic [NUM_PORTS-1:0][LINE_BITS-1:0]      return_lower;
  logic [NUM_PORTS-1:0][LINE_BITS-1:0]      return_upper;
  logic [NUM_PORTS-1:0]                     upper_busy;
  logic [NUM_PORTS-1:0]                     count_accept;
  logic [NUM_PORTS-1:0]                     count_miss;

  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] bank_req;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] bank_gnt;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] bank_gnt_q;
  logic [3:0][LINE_BITS-1:0]           lower_rdata;
  logic [NUM_PORTS-1:0][LINE_BITS-1:0] sw_return_data;
  logic [1:0]                          sw_scan_out;

  logic       sw_clk;
  logic       sw_clk_enable;
  logic       sw_rst_n;
  logic       sw_usable;
  logic       clamp_open;
  logic [2:0] pwr_state;
  logic       ctrl_power;
  logic       ctrl_isolate;

  logic        xfer_req;
  logic [9:0]  xfer_addr;
  logic        xfer_write;
  logic [31:0] xfer_wdata;
  logic [3:0]  xfer_strb;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic        xfer_error;

  // reset synchronizers
  pbuf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in    (rst_n),
    .rst_n_out   (core_rst_n),
    // verilator lint_off PINCONNECTEMPTY
    .rst_n_early ()
    // verilator lint_on PINCONNECTEMPTY
  );

  pbuf_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in    (presetn),
    .rst_n_out   (apb_rst_n),
    .rst_n_early (apb_rst_n_early)
  );

  // gather engine pins
  assign eng_req_valid = {eng3_req_valid, eng2_req_valid, eng1_req_valid, eng0_req_valid};
  assign eng_req_opcode = {eng3_req_opcode, eng2_req_opcode, eng1_req_opcode, eng0_req_opcode};
  assign eng_req_context = {eng3_req_context, eng2_req_context, eng1_req_context, eng0_req_context};
  assign eng_req_offset = {eng3_req_offset, eng2_req_offset, eng1_req_offset, eng0_req_offset};
  assign eng_req_wdata = {eng3_req_wdata, eng2_req_wdata, eng1_req_wdata, eng0_req_wdata};

  assign {eng3_req_ready, eng2_req_ready, eng1_req_ready, eng0_req_ready} = eng_req_ready;
  assign {eng3_rsp_valid, eng2_rsp_valid, eng1_rsp_valid, eng0_rsp_valid} = eng_rsp_valid;
  assign {eng3_rsp_status, eng2_rsp_status, eng1_rsp_status, eng0_rsp_status} = eng_rsp_status;
  assign {eng3_rsp_rdata, eng2_rsp_rdata, eng1_rsp_rdata, eng0_rsp_rdata} = eng_rsp_rdata;

  // engine ports
  for (genvar k = 0; k < NUM_PORTS; k++) begin : gen_port
    pbuf_port #(
      .PORT (k)
    ) u_port (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .ready_enable (init_done),
      .sw_usable    (sw_usable),
      .req_valid    (eng_req_valid[k]),
      .req_ready    (eng_req_ready[k]),
      .req_opcode   (eng_req_opcode[k]),
      .req_context  (eng_req_context[k]),
      .req_offset   (eng_req_offset[k]),
      .req_wdata    (eng_req_wdata[k]),
      .rsp_valid    (eng_rsp_valid[k]),
      .rsp_status   (eng_rsp_status[k]),
      .rsp_rdata    (eng_rsp_rdata[k]),
      .walk_valid   (walk_valid[k]),
      .walk_context (walk_context[k]),
      .walk_vpage   (walk_vpage[k]),
      .walk_write   (walk_write[k]),
      .walk_ready   (walk_ready[k]),
      .fill_valid   (fill_valid[k]),
      .fill_status  (fill_status[k]),
      .fill_ppage   (fill_ppage[k]),
      .free_valid   (free_valid[k]),
      .free_context (free_context[k]),
      .free_vpage   (free_vpage[k]),
      .free_ready   (free_ready[k]),
      .pend_valid   (pend_valid),
      .pend_tag     (pend_tag),
      .shoot_valid  (shoot_valid[k]),
      .shoot_ppage  (shoot_ppage[k]),
      .bank_req     (port_bank_req[k]),
      .bank_sel     (port_bank_sel[k]),
      .bank_gnt     (port_bank_gnt[k]),
      .issue_wdata  (issue_wdata[k]),
      .issue_addr   (issue_addr[k]),
      .issue_write  (issue_write[k]),
      .return_sel   (return_sel[k]),
      .return_lower (return_lower[k]),
      .return_upper (return_upper[k]),
      .upper_busy   (upper_busy[k]),
      .count_accept (count_accept[k]),
      .count_miss   (count_miss[k])
    );
  end

  pbuf_walk u_walk (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .init_done    (init_done),
    .walk_valid   (walk_valid),
    .walk_context (walk_context),
    .walk_vpage   (walk_vpage),
    .walk_write   (walk_write),
    .walk_ready   (walk_ready),
    .fill_valid   (fill_valid),
    .fill_status  (fill_status),
    .fill_ppage   (fill_ppage),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .alloc_ok     (alloc_ok),
    .alloc_page   (alloc_page),
    .alloc_wait   (alloc_wait),
    .alloc_retry  (alloc_retry),
    .head_valid   (head_valid),
    .head_tag     (head_tag),
    .update_valid (update_valid),
    .update_free  (update_free),
    .update_addr  (update_addr),
    .update_word  (update_word),
    .update_page  (update_page),
    .update_shoot (update_shoot),
    .nofree       (walk_nofree)
  );

  pbuf_alloc u_alloc (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .upper_enable (sw_usable),
    .init_done    (init_done),
    .free_valid   (free_valid),
    .free_context (free_context),
    .free_vpage   (free_vpage),
    .free_ready   (free_ready),
    .pend_valid   (pend_valid),
    .pend_tag     (pend_tag),
    .shoot_valid  (shoot_valid),
    .shoot_ppage  (shoot_ppage),
    .free_lower   (free_lower),
    .free_upper   (free_upper),
    .nofree_count (count_nofree),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata),
    .alloc_ok     (alloc_ok),
    .alloc_page   (alloc_page),
    .alloc_wait   (alloc_wait),
    .alloc_retry  (alloc_retry),
    .head_valid   (head_valid),
    .head_tag     (head_tag),
    .update_valid (update_valid),
    .update_free  (update_free),
    .update_addr  (update_addr),
    .update_word  (update_word),
    .update_page  (update_page),
    .update_shoot (update_shoot),
    .nofree       (walk_nofree)
  );

  // decode bank requests
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        bank_req[b][k] = port_bank_req[k] & (port_bank_sel[k] == BANK_BITS'(b));
      end
    end
  end

  // bank arbiters
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_arb
    pbuf_bank_arb u_arb (
      .clk   (clk),
      .rst_n (core_rst_n),
      .req   (bank_req[b]),
      .gnt   (bank_gnt[b]),
      .gnt_q (bank_gnt_q[b])
    );
  end

  // return grants
  always_comb begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      port_bank_gnt[k] = bank_gnt[port_bank_sel[k]][k];
    end
  end

  // bank 0
  pbuf_bank #(
    .GATE_SRAM_CLOCK (1'b1)
  ) u_bank0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .gnt_q          (bank_gnt_q[0]),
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
    .rdata_q        (lower_rdata[0])
  );

  // bank 1
  pbuf_bank #(
    .GATE_SRAM_CLOCK (1'b1)
  ) u_bank1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .gnt_q          (bank_gnt_q[1]),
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
    .rdata_q        (lower_rdata[1])
  );

  // bank 2
  pbuf_bank #(
    .GATE_SRAM_CLOCK (1'b1)
  ) u_bank2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .gnt_q          (bank_gnt_q[2]),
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
    .rdata_q        (lower_rdata[2])
  );

  // bank 3
  pbuf_bank #(
    .GATE_SRAM_CLOCK (1'b1)
  ) u_bank3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .gnt_q          (bank_gnt_q[3]),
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
    .rdata_q        (lower_rdata[3])
  );

  // lower return mux
  for (genvar k = 0; k < NUM_PORTS; k++) begin : gen_return
    assign return_lower[k] = lower_rdata[return_sel[k][1:0]];
  end

  // switched domain clock
  pbuf_clock_gate u_sw_clock_gate (
    .clk         (clk),
    .enable      (sw_clk_enable),
    .test_enable (test_mode),
    .gclk        (sw_clk)
  );

  // switched partition
  pbuf_sw u_sw (
    .clk            (sw_clk),
    .rst_n          (sw_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (sw_scan_out),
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
    .bank_grant_q   (bank_gnt_q[7:4]),
    .p0_return_data (sw_return_data[0]),
    .p1_return_data (sw_return_data[1]),
    .p2_return_data (sw_return_data[2]),
    .p3_return_data (sw_return_data[3])
  );

  // clamps
  pbuf_clamp #(
    .WIDTH (LINE_BITS)
  ) u_clamp_p0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sw_pwr_ack (sw_pwr_ack),
    .open_next  (clamp_open),
    .sw_out     (sw_return_data[0]),
    .aon_in     (return_upper[0])
  );

  pbuf_clamp #(
    .WIDTH (LINE_BITS)
  ) u_clamp_p1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sw_pwr_ack (sw_pwr_ack),
    .open_next  (clamp_open),
    .sw_out     (sw_return_data[1]),
    .aon_in     (return_upper[1])
  );

  pbuf_clamp #(
    .WIDTH (LINE_BITS)
  ) u_clamp_p2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sw_pwr_ack (sw_pwr_ack),
    .open_next  (clamp_open),
    .sw_out     (sw_return_data[2]),
    .aon_in     (return_upper[2])
  );

  pbuf_clamp #(
    .WIDTH (LINE_BITS)
  ) u_clamp_p3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sw_pwr_ack (sw_pwr_ack),
    .open_next  (clamp_open),
    .sw_out     (sw_return_data[3]),
    .aon_in     (return_upper[3])
  );

  pbuf_clamp #(
    .WIDTH (2)
  ) u_clamp_scan (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sw_pwr_ack (sw_pwr_ack),
    .open_next  (clamp_open),
    .sw_out     (sw_scan_out),
    .aon_in     (scan_out[11:10])
  );

  // top-level chains
  assign scan_out[9:0] = '0;

  // power sequencer
  pbuf_power_seq u_power_seq (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ctrl_power    (ctrl_power),
    .ctrl_isolate  (ctrl_isolate),
    .sw_pwr_ack    (sw_pwr_ack),
    .upper_busy    (|upper_busy),
    .test_mode     (test_mode),
    .sw_pwr_req    (sw_pwr_req),
    .sw_clk_enable (sw_clk_enable),
    .sw_rst_n      (sw_rst_n),
    .clamp_open    (clamp_open),
    .sw_usable     (sw_usable),
    .state         (pwr_state)
  );

  // APB slave
  pbuf_apb u_apb (
    .pclk       (pclk),
    .presetn    (apb_rst_n),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pprot      (pprot),
    .pwdata     (pwdata),
    .pstrb      (pstrb),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .xfer_req   (xfer_req),
    .xfer_addr  (xfer_addr),
    .xfer_write (xfer_write),
    .xfer_wdata (xfer_wdata),
    .xfer_strb  (xfer_strb),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata),
    .xfer_error (xfer_error)
  );

  // registers
  pbuf_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .apb_rst_n_early (apb_rst_n_early),
    .xfer_req        (xfer_req),
    .xfer_addr    (xfer_addr),
    .xfer_write   (xfer_write),
    .xfer_wdata   (xfer_wdata),
    .xfer_strb    (xfer_strb),
    .xfer_ack     (xfer_ack),
    .xfer_rdata   (xfer_rdata),
    .xfer_error   (xfer_error),
    .ctrl_power   (ctrl_power),
    .ctrl_isolate (ctrl_isolate),
    .pwr_state    (pwr_state),
    .sw_pwr_req   (sw_pwr_req),
    .sw_pwr_ack   (sw_pwr_ack),
    .clearing     (~init_done),
    .free_lower   (free_lower),
    .free_upper   (free_upper),
    .count_accept (count_accept),
    .count_miss   (count_miss),
    .count_nofree (count_nofree)
  );

endmodule
