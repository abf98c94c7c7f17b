// Load enable duty

module enable_duty_count #(
  parameter string GROUP = "",
  parameter int WIDTH = 1,
  parameter int FLOPS = 0,
  parameter bit CHANGES = 1'b0
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] enable
);

  // Counts are taken at the rising edge, where the flip-flops take the values of the cycle that ends.
  // With CHANGES set, a bit counts when it differs from its value at the previous edge.
  longint unsigned cycles = 0;
  longint unsigned cycles_after = 0;
  longint unsigned any = 0;
  longint unsigned any_after = 0;
  longint unsigned hits [WIDTH];
  longint unsigned hits_after [WIDTH];
  logic [WIDTH-1:0] previous;
  bit asserted = 1'b0;
  bit released = 1'b0;
  string whole_list = "";
  string after_list = "";

  initial begin
    for (int i = 0; i < WIDTH; i++) begin
      hits[i] = 0;
      hits_after[i] = 0;
    end
  end

  // Count every edge, and separately those with the reset high after its first release. The first edges start
  // from a random state, in which a synchronized reset can read high before it has ever been asserted.
  always @(posedge clk) begin
    logic [WIDTH-1:0] value;
    value = CHANGES ? (cycles == 0 ? '0 : enable ^ previous) : enable;
    previous = enable;
    if (rst_n !== 1'b1) begin
      asserted = 1'b1;
    end else if (asserted) begin
      released = 1'b1;
    end
    cycles++;
    any += longint'(|value);
    for (int i = 0; i < WIDTH; i++) begin
      hits[i] += longint'(value[i]);
    end
    if (released && rst_n === 1'b1) begin
      cycles_after++;
      any_after += longint'(|value);
      for (int i = 0; i < WIDTH; i++) begin
        hits_after[i] += longint'(value[i]);
      end
    end
  end

  // Print one line for the summary
  final begin
    for (int i = 0; i < WIDTH; i++) begin
      whole_list = {whole_list, i == 0 ? "" : ",", $sformatf("%0d", hits[i])};
      after_list = {after_list, i == 0 ? "" : ",", $sformatf("%0d", hits_after[i])};
    end
    $display("DUTY %m group=%s flops=%0d width=%0d cycles=%0d cycles_after=%0d any=%0d any_after=%0d hits=%s hits_after=%s",
             GROUP, FLOPS, WIDTH, cycles, cycles_after, any, any_after, whole_list, after_list);
  end

endmodule

// Engine port
bind pbuf_port enable_duty_count #(
  .GROUP ("port.queue_entry"),
  .WIDTH (pbuf_pkg::QUEUE_DEPTH),
  .FLOPS ($bits(queue_opcode[0]) + $bits(queue_context[0]) + $bits(queue_offset[0]) + $bits(queue_wdata[0]))
) u_duty_queue (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({pbuf_pkg::QUEUE_DEPTH{push}} & queue_tail)
);

bind pbuf_port enable_duty_count #(
  .GROUP ("port.t_fields"),
  .FLOPS ($bits(t_opcode) + $bits(t_context) + $bits(t_offset) + $bits(t_wdata))
) u_duty_t_load (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (t_load)
);

// T fields that a request needs, since t_load also loads an empty queue's stale head
bind pbuf_port enable_duty_count #(
  .GROUP ("port.t_fields_pop"),
  .FLOPS ($bits(t_opcode) + $bits(t_context) + $bits(t_offset) + $bits(t_wdata))
) u_duty_t_pop (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (pop)
);

// Translation cache
bind pbuf_tcache enable_duty_count #(
  .GROUP ("tcache.entry"),
  .WIDTH (pbuf_pkg::TCACHE_ENTRIES),
  .FLOPS ($bits(entry_tag[0]) + $bits(entry_ppage[0]))
) u_duty_entry (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({pbuf_pkg::TCACHE_ENTRIES{fill_valid}} & (pbuf_pkg::TCACHE_ENTRIES'(1) << victim))
);

bind pbuf_tcache enable_duty_count #(
  .GROUP ("tcache.entry_valid_load"),
  .WIDTH (pbuf_pkg::TCACHE_ENTRIES),
  .FLOPS (1)
) u_duty_valid_load (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({pbuf_pkg::TCACHE_ENTRIES{!rst_n}} | shoot_match
           | ({pbuf_pkg::TCACHE_ENTRIES{fill_valid}} & (pbuf_pkg::TCACHE_ENTRIES'(1) << victim)))
);

bind pbuf_tcache enable_duty_count #(
  .GROUP ("tcache.entry_valid_change"),
  .WIDTH (pbuf_pkg::TCACHE_ENTRIES),
  .FLOPS (1),
  .CHANGES (1'b1)
) u_duty_valid_change (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (entry_valid)
);

bind pbuf_tcache enable_duty_count #(
  .GROUP ("tcache.victim"),
  .FLOPS ($bits(victim))
) u_duty_victim (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (!rst_n || fill_valid)
);

// Data bank
bind pbuf_bank enable_duty_count #(
  .GROUP ("bank.hold"),
  .FLOPS ($bits(bank_write_q) + $bits(bank_addr_q) + $bits(bank_wdata_q))
) u_duty_hold (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (granted)
);

bind pbuf_bank enable_duty_count #(
  .GROUP ("bank.output"),
  .FLOPS ($bits(rdata_q))
) u_duty_output (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (read_q)
);

// Take the macro's own pins: enable, write enable, and write
bind pbuf_bank enable_duty_count #(
  .GROUP ("sram.data"),
  .WIDTH (3)
) u_duty_sram (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({u_sram.u_macro.ce_in && u_sram.u_macro.we_in, u_sram.u_macro.we_in, u_sram.u_macro.ce_in})
);

// Register file
bind pbuf_regs enable_duty_count #(
  .GROUP ("regs.counter"),
  .WIDTH (NUM_COUNTERS),
  .FLOPS ($bits(count_q[0]))
) u_duty_counter (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({NUM_COUNTERS{!rst_n}} | pulse_q
           | ({NUM_COUNTERS{write_en}} & (NUM_COUNTERS'(1) << (xfer_addr - ADDR_ACCEPT))))
);

// Page allocator
bind pbuf_alloc enable_duty_count #(
  .GROUP ("alloc.bitmap"),
  .WIDTH ($bits(bitmap)),
  .FLOPS (1)
) u_duty_bitmap (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({$bits(bitmap){!rst_n}}
           | ({$bits(bitmap){allocate}} & ($bits(bitmap)'(1) << alloc_page))
           | ({$bits(bitmap){exit_valid}} & ($bits(bitmap)'(1) << exit_page)))
);

// A quarantine stage needs a new page only behind a valid one, although every stage loads at every edge.
bind pbuf_alloc enable_duty_count #(
  .GROUP ("alloc.held_page"),
  .WIDTH (QUARANTINE_CYCLES),
  .FLOPS ($bits(held_page[0]))
) u_duty_held (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({held_valid[6], held_valid[5], held_valid[4], held_valid[3], held_valid[2], held_valid[1],
            held_valid[0], u_shoot})
);

bind pbuf_alloc enable_duty_count #(
  .GROUP ("alloc.tag"),
  .WIDTH (pbuf_pkg::FREE_SLOTS),
  .FLOPS ($bits(tag[0]))
) u_duty_tag (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({pbuf_pkg::FREE_SLOTS{take}} & (pbuf_pkg::FREE_SLOTS'(1) << tail))
);

bind pbuf_alloc enable_duty_count #(
  .GROUP ("alloc.update"),
  .FLOPS ($bits(u_addr) + $bits(u_word) + $bits(u_page) + $bits(u_slot))
) u_duty_update (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (update_valid)
);

bind pbuf_alloc enable_duty_count #(
  .GROUP ("alloc.release_slot"),
  .FLOPS ($bits(release_slot))
) u_duty_release (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (u_valid)
);

bind pbuf_alloc enable_duty_count #(
  .GROUP ("alloc.clear_addr"),
  .FLOPS ($bits(clear_addr))
) u_duty_clear (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (!rst_n || clearing)
);

// Page walk
bind pbuf_walk enable_duty_count #(
  .GROUP ("walk.saved"),
  .WIDTH (pbuf_pkg::NUM_PORTS),
  .FLOPS ($bits(saved_tag[0]) + $bits(saved_write[0]))
) u_duty_saved (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable (walk_ready)
);

bind pbuf_walk enable_duty_count #(
  .GROUP ("walk.e_lane"),
  .WIDTH (LANES),
  .FLOPS ($bits(e_free[0]) + $bits(e_port[0]) + $bits(e_tag[0]) + $bits(e_write[0]))
) u_duty_lane (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({grant_valid[1], grant_valid[0]})
);

bind pbuf_walk enable_duty_count #(
  .GROUP ("walk.fill"),
  .WIDTH (pbuf_pkg::NUM_PORTS),
  .FLOPS ($bits(fill_status_q[0]) + $bits(fill_ppage_q[0]))
) u_duty_fill (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({(result[0] == R_FILL && e_port[0] == 2'd3) || (result[1] == R_FILL && e_port[1] == 2'd3),
            (result[0] == R_FILL && e_port[0] == 2'd2) || (result[1] == R_FILL && e_port[1] == 2'd2),
            (result[0] == R_FILL && e_port[0] == 2'd1) || (result[1] == R_FILL && e_port[1] == 2'd1),
            (result[0] == R_FILL && e_port[0] == 2'd0) || (result[1] == R_FILL && e_port[1] == 2'd0)})
);

bind pbuf_walk enable_duty_count #(
  .GROUP ("sram.table_a"),
  .WIDTH (3)
) u_duty_table_a (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({u_table_a.u_macro.ce_in && u_table_a.u_macro.we_in, u_table_a.u_macro.we_in,
            u_table_a.u_macro.ce_in})
);

bind pbuf_walk enable_duty_count #(
  .GROUP ("sram.table_b"),
  .WIDTH (3)
) u_duty_table_b (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({u_table_b.u_macro.ce_in && u_table_b.u_macro.we_in, u_table_b.u_macro.we_in,
            u_table_b.u_macro.ce_in})
);

// Sort each lane's table read in the cycle after it, when the word reaches the lane. A read is used when the
// update stage's bypass does not replace its word and the lane's result stands: a walk answered with a fill of
// any status, or a free that wins the update stage. A replayed or parked walk and a free that loses the update
// stage read the table again later, so their words are discarded.
bind pbuf_walk enable_duty_count #(
  .GROUP ("table.read_used"),
  .WIDTH (LANES)
) u_duty_read_used (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({e_valid[1] && !(table_write && table_addr == e_tag[1][TAG_BITS-1:2])
              && (e_free[1] ? winner == 1'b1 : result[1] == R_FILL),
            e_valid[0] && !(table_write && table_addr == e_tag[0][TAG_BITS-1:2])
              && (e_free[0] ? winner == 1'b0 : result[0] == R_FILL)})
);

bind pbuf_walk enable_duty_count #(
  .GROUP ("table.read_bypassed"),
  .WIDTH (LANES)
) u_duty_read_bypassed (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({e_valid[1] && table_write && table_addr == e_tag[1][TAG_BITS-1:2],
            e_valid[0] && table_write && table_addr == e_tag[0][TAG_BITS-1:2]})
);

bind pbuf_walk enable_duty_count #(
  .GROUP ("table.read_reached"),
  .WIDTH (LANES)
) u_duty_read_reached (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({e_valid[1], e_valid[0]})
);
