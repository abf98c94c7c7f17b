// Engine port

module pbuf_port
  import pbuf_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          ready_enable,
  input  logic                          sw_usable,

  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic [1:0]                    req_opcode,
  input  logic [CONTEXT_BITS-1:0]       req_context,
  input  logic [OFFSET_BITS-1:0]        req_offset,
  input  logic [LINE_BITS-1:0]          req_wdata,
  output logic                          rsp_valid,
  output logic [1:0]                    rsp_status,
  output logic [LINE_BITS-1:0]          rsp_rdata,

  output logic                          walk_valid,
  output logic [CONTEXT_BITS-1:0]       walk_context,
  output logic [VPAGE_BITS-1:0]         walk_vpage,
  output logic                          walk_write,
  input  logic                          walk_ready,

  input  logic                          fill_valid,
  input  logic [1:0]                    fill_status,
  input  logic [PPAGE_BITS-1:0]         fill_ppage,

  output logic                          free_valid,
  output logic [CONTEXT_BITS-1:0]       free_context,
  output logic [VPAGE_BITS-1:0]         free_vpage,
  input  logic                          free_ready,

  input  logic [FREE_SLOTS-1:0]         pend_valid,
  input  logic [FREE_SLOTS*TAG_BITS-1:0] pend_tag,

  input  logic                          shoot_valid,
  input  logic [PPAGE_BITS-1:0]         shoot_ppage,

  output logic                          bank_req,
  output logic [BANK_BITS-1:0]          bank_sel,
  input  logic                          bank_gnt,

  output logic [LINE_BITS-1:0]          issue_wdata,
  output logic [BANK_ADDR_BITS-1:0]     issue_addr,
  output logic                          issue_write,

  output logic [BANK_BITS-1:0]          return_sel,
  input  logic [LINE_BITS-1:0]          return_lower,
  input  logic [LINE_BITS-1:0]          return_upper,

  output logic                          upper_busy,
  output logic                          count_accept,
  output logic                          count_miss
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int TRACK_STAGES = 4;

  if (PORT < 0 || PORT >= NUM_PORTS) begin : gen_port_check
    $error("pbuf_port: PORT must lie in 0 to %0d", NUM_PORTS - 1);
  end

  // Request queue
  logic [1:0]              queue_opcode [QUEUE_DEPTH];
  logic [CONTEXT_BITS-1:0] queue_context [QUEUE_DEPTH];
  logic [OFFSET_BITS-1:0]  queue_offset [QUEUE_DEPTH];
  logic [LINE_BITS-1:0]    queue_wdata [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  queue_head;
  logic [QUEUE_DEPTH-1:0]  queue_head_next;
  logic [QUEUE_DEPTH-1:0]  tag_head;
  logic [QUEUE_DEPTH-1:0]  queue_tail;
  logic [COUNT_BITS-1:0]   queue_count;
  logic [COUNT_BITS-1:0]   queue_count_next;
  logic                    ready_q;
  logic                    push;
  logic                    pop;

  logic                    head_valid;
  logic [1:0]              head_opcode;
  logic [CONTEXT_BITS-1:0] head_context;
  logic [OFFSET_BITS-1:0]  head_offset;
  logic [LINE_BITS-1:0]    head_wdata;
  logic [VPAGE_BITS-1:0]   head_vpage;
  logic [TAG_BITS-1:0]     head_tag;

  // T register
  logic                    t_access;
  logic                    t_offline;
  logic                    t_answer;
  logic                    t_free;
  logic                    t_miss;
  logic                    t_wait;
  logic                    t_blocked;
  logic [1:0]              t_status;
  logic [PPAGE_BITS-1:0]   t_ppage;
  logic [1:0]              t_opcode;
  logic [CONTEXT_BITS-1:0] t_context;
  logic [OFFSET_BITS-1:0]  t_offset;
  logic [LINE_BITS-1:0]    t_wdata;
  logic [TAG_BITS-1:0]     t_tag;

  logic                    t_access_next;
  logic                    t_offline_next;
  logic                    t_answer_next;
  logic                    t_free_next;
  logic                    t_miss_next;
  logic                    t_wait_next;
  logic                    t_blocked_next;
  logic [1:0]              t_status_next;
  logic [PPAGE_BITS-1:0]   t_ppage_next;

  logic                    t_empty;
  logic                    t_pass;
  logic                    t_leave;
  logic                    t_load;
  logic                    t_shot;

  // Lookup and pending frees
  logic                    lookup_hit;
  logic [PPAGE_BITS-1:0]   lookup_ppage;
  logic                    head_translate;
  logic                    head_offline;
  logic                    head_pending;
  logic                    t_pending;

  // Walk answer
  logic                    walk_sent;
  logic                    fill_done;
  logic                    fill_mapped;
  logic                    fill_stale;
  logic                    fill_used;
  logic                    fill_offline;

  // G, X, M and R tracking
  logic [TRACK_STAGES-1:0] track_valid;
  logic [TRACK_STAGES-1:0] track_access;
  logic [TRACK_STAGES-1:0] track_read;
  logic [BANK_BITS-1:0]    track_bank [TRACK_STAGES];
  logic [1:0]              track_status [TRACK_STAGES];
  logic [TRACK_STAGES-1:0] track_upper;
  logic                    take_lower;
  logic                    take_upper;

  // Accept into the queue
  // Drop ready with the synchronized reset, because ready_q is cleared only at the edge after it, which
  // also clears the queue. A push at that edge writes a slot that the reset leaves empty.
  assign req_ready = ready_q && rst_n;
  assign push = req_valid && ready_q;
  assign pop = t_load && head_valid;
  assign head_valid = queue_count != '0;

  // Write the tail slot
  // Each slot is clocked only when it is written. Its registers are declared
  // per slot, because one array written under several clocks is taken for a
  // memory.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_slot
    logic                    slot_clk;
    logic [1:0]              slot_opcode;
    logic [CONTEXT_BITS-1:0] slot_context;
    logic [OFFSET_BITS-1:0]  slot_offset;
    logic [LINE_BITS-1:0]    slot_wdata;

    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && queue_tail[i]),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_opcode <= req_opcode;
      slot_context <= req_context;
      slot_offset <= req_offset;
      slot_wdata <= req_wdata;
    end

    assign queue_opcode[i] = slot_opcode;
    assign queue_context[i] = slot_context;
    assign queue_offset[i] = slot_offset;
    assign queue_wdata[i] = slot_wdata;
  end

  // Count entries and register ready
  always_comb begin
    queue_count_next = queue_count;
    if (push && !pop) begin
      queue_count_next = queue_count + 1'b1;
    end else if (pop && !push) begin
      queue_count_next = queue_count - 1'b1;
    end
  end

  // Advance the head
  // tag_head is a copy of queue_head that selects only the head's tag, since
  // the one pointer selecting every field of the head set the lookup's clock.
  // Both load the same next value under the same reset.
  assign queue_head_next = pop ? {queue_head[QUEUE_DEPTH-2:0], queue_head[QUEUE_DEPTH-1]} : queue_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= QUEUE_DEPTH'(1);
      tag_head <= QUEUE_DEPTH'(1);
      queue_tail <= QUEUE_DEPTH'(1);
      queue_count <= '0;
      ready_q <= 1'b0;
      count_accept <= 1'b0;
    end else begin
      queue_head <= queue_head_next;
      tag_head <= queue_head_next;

      if (push) begin
        queue_tail <= {queue_tail[QUEUE_DEPTH-2:0], queue_tail[QUEUE_DEPTH-1]};
      end

      queue_count <= queue_count_next;
      ready_q <= ready_enable && queue_count_next < COUNT_BITS'(QUEUE_DEPTH);
      count_accept <= push;
    end
  end

  // Select the queue head
  always_comb begin
    head_opcode = '0;
    head_context = '0;
    head_vpage = '0;
    head_offset = '0;
    head_wdata = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_opcode |= queue_opcode[i] & {2{queue_head[i]}};
      head_context |= queue_context[i] & {CONTEXT_BITS{tag_head[i]}};
      head_vpage |= queue_offset[i][OFFSET_BITS-1 -: VPAGE_BITS] & {VPAGE_BITS{tag_head[i]}};
      head_offset |= queue_offset[i] & {OFFSET_BITS{queue_head[i]}};
      head_wdata |= queue_wdata[i] & {LINE_BITS{queue_head[i]}};
    end
  end

  assign head_tag = {head_context, head_vpage};
  assign t_tag = {t_context, t_offset[OFFSET_BITS-1 -: VPAGE_BITS]};

  // Look up the queue head
  pbuf_tcache u_tcache (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lookup_context (head_context),
    .lookup_vpage   (head_vpage),
    .lookup_hit     (lookup_hit),
    .lookup_ppage   (lookup_ppage),
    .fill_valid     (fill_mapped),
    .fill_context   (t_context),
    .fill_vpage     (t_offset[OFFSET_BITS-1 -: VPAGE_BITS]),
    .fill_ppage     (fill_ppage),
    .shoot_valid    (shoot_valid),
    .shoot_ppage    (shoot_ppage)
  );

  assign head_translate = head_valid && !head_opcode[1];
  assign head_offline = lookup_ppage[PPAGE_BITS-1] && !sw_usable;

  // Match pending frees. T registers the match to keep these compares out of
  // the grant loop, so a free posted by another port holds T one cycle late
  // and that request is ordered ahead of the free.
  always_comb begin
    head_pending = 1'b0;
    t_pending = 1'b0;
    for (int i = 0; i < FREE_SLOTS; i++) begin
      head_pending |= pend_valid[i] && pend_tag[i*TAG_BITS +: TAG_BITS] == head_tag;
      t_pending |= pend_valid[i] && pend_tag[i*TAG_BITS +: TAG_BITS] == t_tag;
    end
  end

  // Decide whether T moves on
  assign bank_req = t_access && !t_blocked;
  assign bank_sel = {t_ppage[PPAGE_BITS-1], t_offset[1:0]};
  assign free_valid = t_free && !t_blocked;
  assign t_pass = (t_offline || t_answer) && !t_blocked;
  assign t_leave = (bank_req && bank_gnt) || (free_valid && free_ready) || t_pass;
  assign t_empty = !(t_access || t_offline || t_answer || t_free || t_miss || t_wait);
  assign t_load = t_empty || t_leave;

  // Handle the walk and its fill
  assign walk_valid = t_miss && !t_blocked;
  assign walk_context = t_context;
  assign walk_vpage = t_offset[OFFSET_BITS-1 -: VPAGE_BITS];
  assign walk_write = t_opcode == OP_WRITE;
  assign walk_sent = walk_valid && walk_ready;

  assign fill_done = fill_valid && t_wait;
  assign fill_mapped = fill_done && fill_status == ST_DONE;
  assign fill_stale = fill_mapped && shoot_valid && fill_ppage == shoot_ppage;
  assign fill_used = fill_mapped && !fill_stale;
  assign fill_offline = fill_ppage[PPAGE_BITS-1] && !sw_usable;

  // Cancel a held translation whose page is shot down. The request then
  // walks again and finds the page table as the free left it.
  assign t_shot = shoot_valid && (t_access || t_offline) && t_ppage == shoot_ppage;

  // Post frees
  assign free_context = t_context;
  assign free_vpage = t_offset[OFFSET_BITS-1 -: VPAGE_BITS];

  // Next T state
  always_comb begin
    if (t_load) begin
      t_access_next = head_translate && lookup_hit && !head_offline;
      t_offline_next = head_translate && lookup_hit && head_offline;
      t_miss_next = head_translate && !lookup_hit;
      t_free_next = head_valid && head_opcode == OP_FREE;
      t_answer_next = head_valid && head_opcode == OP_RESERVED;
      t_wait_next = 1'b0;
      t_ppage_next = lookup_ppage;

      // Compare against a free leaving T at this edge, because it appears in
      // pend_valid only after the edge.
      t_blocked_next = head_pending || (t_free && t_tag == head_tag);

      if (head_opcode == OP_RESERVED) begin
        t_status_next = ST_UNMAPPED;
      end else if (t_offline_next) begin
        t_status_next = ST_OFFLINE;
      end else begin
        t_status_next = ST_DONE;
      end
    end else begin
      t_access_next = (t_access && !t_shot) || (fill_used && !fill_offline);
      t_offline_next = (t_offline && !t_shot) || (fill_used && fill_offline);
      t_miss_next = (t_miss && !walk_sent) || t_shot || fill_stale;
      t_free_next = t_free;
      t_answer_next = t_answer || (fill_done && fill_status != ST_DONE);
      t_wait_next = (t_wait && !fill_valid) || walk_sent;
      t_ppage_next = t_ppage;
      t_blocked_next = t_pending;
      t_status_next = t_status;

      if (fill_done) begin
        t_ppage_next = fill_ppage;
        if (fill_status != ST_DONE) begin
          t_status_next = fill_status;
        end else if (fill_offline) begin
          t_status_next = ST_OFFLINE;
        end else begin
          t_status_next = ST_DONE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_access <= 1'b0;
      t_offline <= 1'b0;
      t_answer <= 1'b0;
      t_free <= 1'b0;
      t_miss <= 1'b0;
      t_wait <= 1'b0;
      t_blocked <= 1'b0;
      count_miss <= 1'b0;
    end else begin
      t_access <= t_access_next;
      t_offline <= t_offline_next;
      t_answer <= t_answer_next;
      t_free <= t_free_next;
      t_miss <= t_miss_next;
      t_wait <= t_wait_next;
      t_blocked <= t_blocked_next;
      count_miss <= walk_sent;
    end
  end

  always_ff @(posedge clk) begin
    t_status <= t_status_next;
    t_ppage <= t_ppage_next;
  end

  // Load the request fields
  always_ff @(posedge clk) begin
    if (t_load) begin
      t_opcode <= head_opcode;
      t_context <= head_context;
      t_offset <= head_offset;
      t_wdata <= head_wdata;
    end
  end

  // Copy T into the issue register at every edge, without an enable. The
  // crossbar samples it only in the cycle after a grant, when it holds the
  // granted request, so neither the grant nor the T state loads these flops.
  always_ff @(posedge clk) begin
    issue_wdata <= t_wdata;
    issue_addr <= {t_ppage[PPAGE_BITS-2:0], t_offset[3:2]};
    issue_write <= t_opcode == OP_WRITE;
  end

  // Track G, X, M and R
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= '0;
      track_access <= '0;
    end else begin
      track_valid <= {track_valid[TRACK_STAGES-2:0], t_leave};
      track_access <= {track_access[TRACK_STAGES-2:0], bank_req && bank_gnt};
    end
  end

  always_ff @(posedge clk) begin
    track_read[0] <= t_opcode == OP_READ;
    track_bank[0] <= bank_sel;
    track_status[0] <= t_status;
    for (int i = 1; i < TRACK_STAGES; i++) begin
      track_read[i] <= track_read[i-1];
      track_bank[i] <= track_bank[i-1];
      track_status[i] <= track_status[i-1];
    end
  end

  assign return_sel = track_bank[TRACK_STAGES-1];

  // Count upper accesses in flight
  always_comb begin
    for (int i = 0; i < TRACK_STAGES; i++) begin
      track_upper[i] = track_access[i] && track_bank[i][BANK_BITS-1];
    end
  end

  assign upper_busy = (t_access && t_ppage[PPAGE_BITS-1]) || |track_upper;

  // Register the response
  assign take_lower = track_access[TRACK_STAGES-1] && track_read[TRACK_STAGES-1]
                      && !return_sel[BANK_BITS-1];
  assign take_upper = track_access[TRACK_STAGES-1] && track_read[TRACK_STAGES-1]
                      && return_sel[BANK_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_status <= ST_DONE;
    end else begin
      rsp_valid <= track_valid[TRACK_STAGES-1];
      rsp_status <= track_valid[TRACK_STAGES-1] ? track_status[TRACK_STAGES-1] : ST_DONE;
    end
  end

  // Return zeros for every response but a completed read.
  always_ff @(posedge clk) begin
    rsp_rdata <= (return_lower & {LINE_BITS{take_lower}})
               | (return_upper & {LINE_BITS{take_upper}});
  end

endmodule
