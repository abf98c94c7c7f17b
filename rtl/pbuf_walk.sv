// Page walk pipeline

module pbuf_walk
  import pbuf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              init_done,

  input  logic [NUM_PORTS-1:0]              walk_valid,
  output logic [NUM_PORTS-1:0]              walk_ready,
  input  logic [NUM_PORTS*CONTEXT_BITS-1:0] walk_context,
  input  logic [NUM_PORTS*VPAGE_BITS-1:0]   walk_vpage,
  input  logic [NUM_PORTS-1:0]              walk_write,
  output logic [NUM_PORTS-1:0]              fill_valid,
  output logic [NUM_PORTS*2-1:0]            fill_status,
  output logic [NUM_PORTS*PPAGE_BITS-1:0]   fill_ppage,

  input  logic                              table_write,
  input  logic [PT_ADDR_BITS-1:0]           table_addr,
  input  logic [PT_WORD_BITS-1:0]           table_wdata,
  input  logic                              alloc_ok,
  input  logic [PPAGE_BITS-1:0]             alloc_page,
  input  logic                              alloc_wait,
  input  logic                              alloc_retry,
  input  logic                              head_valid,
  input  logic [TAG_BITS-1:0]               head_tag,

  output logic                              update_valid,
  output logic                              update_free,
  output logic [PT_ADDR_BITS-1:0]           update_addr,
  output logic [PT_WORD_BITS-1:0]           update_word,
  output logic [PPAGE_BITS-1:0]             update_page,
  output logic                              update_shoot,
  output logic [1:0]                        nofree
);

  localparam int PORT_BITS = $clog2(NUM_PORTS);
  localparam int LANES = 2;

  typedef enum logic [1:0] {
    W_IDLE,
    W_BUSY,
    W_REPLAY,
    W_PARKED
  } walker_t;

  walker_t              walker [NUM_PORTS];
  logic [TAG_BITS-1:0]  saved_tag [NUM_PORTS];
  logic                 saved_write [NUM_PORTS];
  logic [PORT_BITS-1:0] walk_turn;

  // Lookup stage registers
  logic                 e_valid [LANES];
  logic                 e_free [LANES];
  logic [PORT_BITS-1:0] e_port [LANES];
  logic [TAG_BITS-1:0]  e_tag [LANES];
  logic                 e_write [LANES];

  // Collect walk requests
  logic [NUM_PORTS-1:0] requests;
  logic [TAG_BITS-1:0]  request_tag [NUM_PORTS];
  logic                 request_write [NUM_PORTS];

  always_comb begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      requests[k] = (walker[k] == W_IDLE && walk_valid[k]) || walker[k] == W_REPLAY;
      if (walker[k] == W_REPLAY) begin
        request_tag[k] = saved_tag[k];
        request_write[k] = saved_write[k];
      end else begin
        request_tag[k] = {walk_context[k*CONTEXT_BITS +: CONTEXT_BITS],
                          walk_vpage[k*VPAGE_BITS +: VPAGE_BITS]};
        request_write[k] = walk_write[k];
      end
    end
  end

  // Pick two walks round robin, the posted free taking the second lane
  logic                 arbitrate;
  logic                 free_in_flight;
  logic                 free_pick;
  logic                 first_found;
  logic                 second_found;
  logic [PORT_BITS-1:0] first_port;
  logic [PORT_BITS-1:0] second_port;

  assign arbitrate = init_done && !table_write;
  assign free_in_flight = (e_valid[0] && e_free[0]) || (e_valid[1] && e_free[1]);
  assign free_pick = arbitrate && head_valid && !free_in_flight;

  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_port = '0;
    second_port = '0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      logic [PORT_BITS-1:0] k;
      k = walk_turn + i[PORT_BITS-1:0];
      if (requests[k]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_port = k;
        end else if (!second_found) begin
          second_found = 1'b1;
          second_port = k;
        end
      end
    end
    first_found = first_found && arbitrate;
    second_found = second_found && arbitrate && !free_pick;
  end

  logic                 grant_valid [LANES];
  logic                 grant_free [LANES];
  logic [PORT_BITS-1:0] grant_port [LANES];
  logic [TAG_BITS-1:0]  grant_tag [LANES];
  logic                 grant_write [LANES];
  logic [NUM_PORTS-1:0] granted;

  always_comb begin
    grant_valid[0] = first_found || free_pick;
    grant_free[0] = !first_found;
    grant_port[0] = first_port;
    grant_valid[1] = first_found && (free_pick || second_found);
    grant_free[1] = free_pick;
    grant_port[1] = second_port;
    for (int l = 0; l < LANES; l++) begin
      if (grant_free[l]) begin
        grant_tag[l] = head_tag;
        grant_write[l] = 1'b0;
      end else begin
        grant_tag[l] = request_tag[grant_port[l]];
        grant_write[l] = request_write[grant_port[l]];
      end
    end
    granted = '0;
    if (first_found) begin
      granted[first_port] = 1'b1;
    end
    if (second_found) begin
      granted[second_port] = 1'b1;
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      walk_ready[k] = granted[k] && walker[k] == W_IDLE;
    end
  end

  // Page-table copies
  logic [PT_WORD_BITS-1:0] table_rdata [LANES];

  pbuf_sram_256x32 u_table_a (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (table_write || grant_valid[0]),
    .we          (table_write),
    .addr        (table_write ? table_addr : grant_tag[0][TAG_BITS-1:2]),
    .wdata       (table_wdata),
    .rdata       (table_rdata[0])
  );

  pbuf_sram_256x32 u_table_b (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (table_write || grant_valid[1]),
    .we          (table_write),
    .addr        (table_write ? table_addr : grant_tag[1][TAG_BITS-1:2]),
    .wdata       (table_wdata),
    .rdata       (table_rdata[1])
  );

  // Register the granted lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        e_valid[l] <= 1'b0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        e_valid[l] <= grant_valid[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (grant_valid[l]) begin
        e_free[l] <= grant_free[l];
        e_port[l] <= grant_port[l];
        e_tag[l] <= grant_tag[l];
        e_write[l] <= grant_write[l];
      end
    end
  end

  // Read the entries, taking the word from the update stage when it writes the same one
  logic [PT_WORD_BITS-1:0] word [LANES];
  logic [7:0]              entry [LANES];
  logic                    candidate [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (table_write && table_addr == e_tag[l][TAG_BITS-1:2]) begin
        word[l] = table_wdata;
      end else begin
        word[l] = table_rdata[l];
      end
      case (e_tag[l][1:0])
        2'd0: entry[l] = word[l][7:0];
        2'd1: entry[l] = word[l][15:8];
        2'd2: entry[l] = word[l][23:16];
        default: entry[l] = word[l][31:24];
      endcase
      candidate[l] = e_valid[l] && (e_free[l] || (e_write[l] && !entry[l][7] && alloc_ok));
    end
  end

  // Give the update stage to one lane and replay the other on a collision
  logic same_word;
  logic winner;
  logic replay [LANES];

  assign same_word = e_tag[0][TAG_BITS-1:2] == e_tag[1][TAG_BITS-1:2];
  assign winner = !candidate[0];
  assign replay[0] = e_valid[0] && !candidate[0] && candidate[1] && same_word;
  assign replay[1] = e_valid[1] && candidate[0] && (candidate[1] || same_word);

  logic [7:0] new_entry;

  always_comb begin
    update_valid = candidate[0] || candidate[1];
    update_free = e_free[winner];
    update_addr = e_tag[winner][TAG_BITS-1:2];
    new_entry = e_free[winner] ? 8'h00 : {1'b1, alloc_page};
    update_word = word[winner];
    // Select the byte by a case, because one SystemVerilog front end misread the indexed part-select here
    case (e_tag[winner][1:0])
      2'd0: update_word[7:0] = new_entry;
      2'd1: update_word[15:8] = new_entry;
      2'd2: update_word[23:16] = new_entry;
      default: update_word[31:24] = new_entry;
    endcase
    update_page = e_free[winner] ? entry[winner][6:0] : alloc_page;
    update_shoot = entry[winner][7];
  end

  // Answer each walk, or replay or park it
  typedef enum logic [1:0] {
    R_NONE,
    R_FILL,
    R_REPLAY,
    R_PARK
  } result_t;

  result_t               result [LANES];
  logic [1:0]            status [LANES];
  logic [PPAGE_BITS-1:0] ppage [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      result[l] = R_NONE;
      status[l] = ST_DONE;
      ppage[l] = entry[l][6:0];
      if (e_valid[l] && !e_free[l]) begin
        if (replay[l]) begin
          result[l] = R_REPLAY;
        end else if (entry[l][7]) begin
          result[l] = R_FILL;
        end else if (!e_write[l]) begin
          result[l] = R_FILL;
          status[l] = ST_UNMAPPED;
        end else if (candidate[l]) begin
          result[l] = R_FILL;
          ppage[l] = alloc_page;
        end else if (alloc_retry) begin
          result[l] = R_REPLAY;
        end else if (alloc_wait) begin
          result[l] = R_PARK;
        end else begin
          result[l] = R_FILL;
          status[l] = ST_NO_PAGE;
        end
      end
    end
  end

  // Count the lanes that answer status 2
  assign nofree = 2'(result[0] == R_FILL && status[0] == ST_NO_PAGE) +
                  2'(result[1] == R_FILL && status[1] == ST_NO_PAGE);

  // Move the per-port walk state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        walker[k] <= W_IDLE;
      end
      walk_turn <= '0;
    end else begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        if (walker[k] == W_PARKED && alloc_retry) begin
          walker[k] <= W_REPLAY;
        end
        for (int l = 0; l < LANES; l++) begin
          if (e_valid[l] && !e_free[l] && e_port[l] == k[PORT_BITS-1:0]) begin
            case (result[l])
              R_REPLAY: walker[k] <= W_REPLAY;
              R_PARK:   walker[k] <= W_PARKED;
              default:  walker[k] <= W_IDLE;
            endcase
          end
        end
        if (granted[k]) begin
          walker[k] <= W_BUSY;
        end
      end
      if (second_found) begin
        walk_turn <= second_port + 1'b1;
      end else if (first_found) begin
        walk_turn <= first_port + 1'b1;
      end
    end
  end

  // Clock the saved requests only when a walk starts
  logic saved_clk;

  pbuf_clock_gate u_saved_gate (
    .clk         (clk),
    .enable      (|walk_ready),
    .test_enable (scan_en),
    .gclk        (saved_clk)
  );

  always_ff @(posedge saved_clk) begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      if (walk_ready[k]) begin
        saved_tag[k] <= request_tag[k];
        saved_write[k] <= request_write[k];
      end
    end
  end

  // Fill registers
  logic [NUM_PORTS-1:0] fill_valid_q;
  logic [1:0]           fill_status_q [NUM_PORTS];
  logic [PPAGE_BITS-1:0] fill_ppage_q [NUM_PORTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= '0;
    end else begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        fill_valid_q[k] <= 1'b0;
        for (int l = 0; l < LANES; l++) begin
          if (result[l] == R_FILL && e_port[l] == k[PORT_BITS-1:0]) begin
            fill_valid_q[k] <= 1'b1;
          end
        end
      end
    end
  end

  // Clock the fill results only when a lane fills
  logic fill_any;
  logic fill_clk;

  always_comb begin
    fill_any = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      fill_any |= result[l] == R_FILL;
    end
  end

  pbuf_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_any),
    .test_enable (scan_en),
    .gclk        (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      for (int l = 0; l < LANES; l++) begin
        if (result[l] == R_FILL && e_port[l] == k[PORT_BITS-1:0]) begin
          fill_status_q[k] <= status[l];
          fill_ppage_q[k] <= ppage[l];
        end
      end
    end
  end

  always_comb begin
    fill_valid = fill_valid_q;
    for (int k = 0; k < NUM_PORTS; k++) begin
      fill_status[2*k +: 2] = fill_status_q[k];
      fill_ppage[k*PPAGE_BITS +: PPAGE_BITS] = fill_ppage_q[k];
    end
  end

endmodule
