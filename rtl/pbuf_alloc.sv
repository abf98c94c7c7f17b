// Page allocator

module pbuf_alloc
  import pbuf_pkg::*;
#(
  parameter int QUARANTINE_CYCLES = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             upper_enable,
  output logic                             init_done,
  output logic [PPAGE_BITS-1:0]            free_lower,
  output logic [PPAGE_BITS-1:0]            free_upper,
  output logic [1:0]                       nofree_count,

  input  logic [NUM_PORTS-1:0]             free_valid,
  output logic [NUM_PORTS-1:0]             free_ready,
  input  logic [NUM_PORTS*CONTEXT_BITS-1:0] free_context,
  input  logic [NUM_PORTS*VPAGE_BITS-1:0]  free_vpage,
  output logic [FREE_SLOTS-1:0]            pend_valid,
  output logic [FREE_SLOTS*TAG_BITS-1:0]   pend_tag,
  output logic [NUM_PORTS-1:0]             shoot_valid,
  output logic [NUM_PORTS*PPAGE_BITS-1:0]  shoot_ppage,

  output logic                             table_write,
  output logic [PT_ADDR_BITS-1:0]          table_addr,
  output logic [PT_WORD_BITS-1:0]          table_wdata,
  output logic                             alloc_ok,
  output logic [PPAGE_BITS-1:0]            alloc_page,
  output logic                             alloc_wait,
  output logic                             alloc_retry,
  output logic                             head_valid,
  output logic [TAG_BITS-1:0]              head_tag,

  input  logic                             update_valid,
  input  logic                             update_free,
  input  logic [PT_ADDR_BITS-1:0]          update_addr,
  input  logic [PT_WORD_BITS-1:0]          update_word,
  input  logic [PPAGE_BITS-1:0]            update_page,
  input  logic                             update_shoot,
  input  logic [1:0]                       nofree
);

  localparam int SLOT_BITS = $clog2(FREE_SLOTS);
  localparam int HALF = 64;

  // Page-table clear
  logic                    clearing;
  logic [PT_ADDR_BITS-1:0] clear_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 1'b1;
      if (clear_addr == '1) begin
        clearing <= 1'b0;
      end
    end
  end

  assign init_done = !clearing;

  // Free queue
  logic [FREE_SLOTS-1:0]    occupied;
  logic [FREE_SLOTS-1:0]    applied;
  logic [TAG_BITS-1:0]      tag [FREE_SLOTS];
  logic [SLOT_BITS-1:0]     head;
  logic [SLOT_BITS-1:0]     tail;
  logic [$clog2(NUM_PORTS)-1:0] free_turn;
  logic                     take;
  logic [$clog2(NUM_PORTS)-1:0] taker;

  // Choose one posted free a cycle, round robin from free_turn
  always_comb begin
    take = 1'b0;
    taker = '0;
    for (int i = 0; i < NUM_PORTS; i++) begin
      logic [$clog2(NUM_PORTS)-1:0] k;
      k = free_turn + i[$clog2(NUM_PORTS)-1:0];
      if (!take && free_valid[k]) begin
        take = 1'b1;
        taker = k;
      end
    end
    if (clearing || occupied[tail]) begin
      take = 1'b0;
    end
  end

  always_comb begin
    free_ready = '0;
    free_ready[taker] = take;
  end

  // Update stage
  logic                    u_valid;
  logic                    u_free;
  logic [PT_ADDR_BITS-1:0] u_addr;
  logic [PT_WORD_BITS-1:0] u_word;
  logic [PPAGE_BITS-1:0]   u_page;
  logic                    u_shoot;
  logic                    shoot_next;
  logic [SLOT_BITS-1:0]    u_slot;
  logic                    release_valid;
  logic [SLOT_BITS-1:0]    release_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
      u_free <= 1'b0;
      u_shoot <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      u_valid <= update_valid;
      u_free <= update_valid && update_free;
      u_shoot <= shoot_next;
      release_valid <= u_valid && u_free;
    end
  end

  assign shoot_next = update_valid && update_free && update_shoot;

  // Clock the update fields only when an update arrives
  logic update_clk;

  pbuf_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_valid),
    .test_enable (scan_en),
    .gclk        (update_clk)
  );

  always_ff @(posedge update_clk) begin
    u_addr <= update_addr;
    u_word <= update_word;
    u_page <= update_page;
    u_slot <= head;
  end

  // Copy the shootdown for each port
  // Each port's caches and T stage compare the page, so one register fanned
  // out to all four ports set the clock. Every copy loads the original's next
  // value under the same clock, gate and reset, and a port reads its page only
  // while its flag is set, which is never before the first load.
  for (genvar k = 0; k < NUM_PORTS; k++) begin : gen_shoot
    logic                  flag;
    logic [PPAGE_BITS-1:0] page;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flag <= 1'b0;
      end else begin
        flag <= shoot_next;
      end
    end

    always_ff @(posedge update_clk) begin
      page <= update_page;
    end

    assign shoot_valid[k] = flag;
    assign shoot_ppage[k*PPAGE_BITS +: PPAGE_BITS] = page;
  end

  always_ff @(posedge clk) begin
    if (u_valid) begin
      release_slot <= u_slot;
    end
  end

  assign table_write = clearing || u_valid;
  assign table_addr = clearing ? clear_addr : u_addr;
  assign table_wdata = clearing ? '0 : u_word;

  // Queue pointers and slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      applied <= '0;
      head <= '0;
      tail <= '0;
      free_turn <= '0;
    end else begin
      if (release_valid) begin
        occupied[release_slot] <= 1'b0;
        applied[release_slot] <= 1'b0;
      end
      if (update_valid && update_free) begin
        applied[head] <= 1'b1;
        head <= head + 1'b1;
      end
      if (take) begin
        occupied[tail] <= 1'b1;
        tail <= tail + 1'b1;
        free_turn <= taker + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      tag[tail] <= {free_context[taker*CONTEXT_BITS +: CONTEXT_BITS],
                    free_vpage[taker*VPAGE_BITS +: VPAGE_BITS]};
    end
  end

  always_comb begin
    for (int s = 0; s < FREE_SLOTS; s++) begin
      pend_tag[s*TAG_BITS +: TAG_BITS] = tag[s];
    end
  end

  assign pend_valid = occupied;
  assign head_valid = occupied[head] && !applied[head];
  assign head_tag = tag[head];

  // Quarantine
  logic                  held_valid [QUARANTINE_CYCLES];
  logic [PPAGE_BITS-1:0] held_page [QUARANTINE_CYCLES];
  logic                  exit_valid;
  logic [PPAGE_BITS-1:0] exit_page;
  logic                  held_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < QUARANTINE_CYCLES; i++) begin
        held_valid[i] <= 1'b0;
      end
    end else begin
      held_valid[0] <= u_shoot;
      for (int i = 1; i < QUARANTINE_CYCLES; i++) begin
        held_valid[i] <= held_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    held_page[0] <= u_page;
    for (int i = 1; i < QUARANTINE_CYCLES; i++) begin
      held_page[i] <= held_page[i-1];
    end
  end

  assign exit_valid = held_valid[QUARANTINE_CYCLES-1];
  assign exit_page = held_page[QUARANTINE_CYCLES-1];

  always_comb begin
    held_any = 1'b0;
    for (int i = 0; i < QUARANTINE_CYCLES; i++) begin
      held_any = held_any || held_valid[i];
    end
  end

  assign alloc_wait = held_any || (occupied != '0);
  assign alloc_retry = exit_valid || release_valid;

  // Free bitmap
  logic [2*HALF-1:0]     bitmap;
  logic                  half_turn;
  logic                  allocate;

  // Take the allocated page from alloc_page, which is settled early, and not
  // from update_page, which waits for the page-table read.
  assign allocate = update_valid && !update_free;

  // Clock the bitmap only when a page is taken or returned
  logic bitmap_clk;

  pbuf_clock_gate u_bitmap_gate (
    .clk         (clk),
    .enable      (!rst_n || allocate || exit_valid),
    .test_enable (scan_en),
    .gclk        (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk) begin
    if (!rst_n) begin
      bitmap <= '1;
    end else begin
      for (int p = 0; p < 2*HALF; p++) begin
        if (allocate && alloc_page == p[PPAGE_BITS-1:0]) begin
          bitmap[p] <= 1'b0;
        end else if (exit_valid && exit_page == p[PPAGE_BITS-1:0]) begin
          bitmap[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_turn <= 1'b0;
    end else if (allocate) begin
      half_turn <= !alloc_page[PPAGE_BITS-1];
    end
  end

  // Find the lowest free page of each half
  logic                  lower_any;
  logic                  upper_any;
  logic [PPAGE_BITS-2:0] lower_first;
  logic [PPAGE_BITS-2:0] upper_first;

  always_comb begin
    lower_any = 1'b0;
    upper_any = 1'b0;
    lower_first = '0;
    upper_first = '0;
    for (int p = HALF - 1; p >= 0; p--) begin
      if (bitmap[p]) begin
        lower_any = 1'b1;
        lower_first = p[PPAGE_BITS-2:0];
      end
      if (bitmap[HALF + p]) begin
        upper_any = 1'b1;
        upper_first = p[PPAGE_BITS-2:0];
      end
    end
  end

  // Alternate halves, falling back to the other one
  logic prefer_upper;

  assign prefer_upper = half_turn && upper_enable;

  always_comb begin
    alloc_ok = 1'b1;
    if (prefer_upper && upper_any) begin
      alloc_page = {1'b1, upper_first};
    end else if (lower_any) begin
      alloc_page = {1'b0, lower_first};
    end else if (upper_enable && upper_any) begin
      alloc_page = {1'b1, upper_first};
    end else begin
      alloc_ok = 1'b0;
      alloc_page = '0;
    end
  end

  // Count free pages
  logic [PPAGE_BITS-1:0] lower_count;
  logic [PPAGE_BITS-1:0] upper_count;
  logic                  lower_take;
  logic                  upper_take;
  logic                  lower_return;
  logic                  upper_return;

  assign lower_take = allocate && !alloc_page[PPAGE_BITS-1];
  assign upper_take = allocate && alloc_page[PPAGE_BITS-1];
  assign lower_return = exit_valid && !exit_page[PPAGE_BITS-1];
  assign upper_return = exit_valid && exit_page[PPAGE_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_count <= PPAGE_BITS'(HALF);
      upper_count <= PPAGE_BITS'(HALF);
      nofree_count <= '0;
    end else begin
      lower_count <= lower_count - PPAGE_BITS'(lower_take) + PPAGE_BITS'(lower_return);
      upper_count <= upper_count - PPAGE_BITS'(upper_take) + PPAGE_BITS'(upper_return);
      nofree_count <= nofree;
    end
  end

  assign free_lower = lower_count;
  assign free_upper = upper_count;

endmodule
