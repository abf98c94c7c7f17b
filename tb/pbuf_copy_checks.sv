// Register copy checks

module pbuf_alloc_copy_checks
  import pbuf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            update_clk,
  input  logic                            u_shoot,
  input  logic [PPAGE_BITS-1:0]           u_page,
  input  logic [NUM_PORTS-1:0]            flag,
  input  logic [NUM_PORTS*PPAGE_BITS-1:0] page
);

  if (NUM_PORTS != 4) begin : gen_ports_check
    $error("pbuf_alloc_copy_checks: the bind below connects exactly four copies");
  end

  bit          reset_seen = 1'b0;
  bit          reset_last = 1'b0;
  bit          loaded = 1'b0;
  int unsigned flag_checks [NUM_PORTS] = '{default: 0};
  int unsigned flag_set [NUM_PORTS] = '{default: 0};
  int unsigned page_set [NUM_PORTS] = '{default: 0};
  int unsigned page_loaded [NUM_PORTS] = '{default: 0};
  string       path;

  initial
    path = $sformatf("%m");

  // Note the first load of the unreset page registers
  // Set it on the gated clock itself, so that it changes in the same
  // update as the registers and a check at a clk edge sees both before or
  // both after the load.
  always @(posedge update_clk)
    loaded <= 1'b1;

  // Compare each copy with its original
  // The page check that runs while the flag is set stays ahead of the one
  // after the first load, so a page copy that is wrong only at a shootdown
  // reports the first.
  always @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
    reset_last <= rst_n;

    for (int k = 0; k < NUM_PORTS; k++) begin
      logic [PPAGE_BITS-1:0] copy_page;
      copy_page = page[k*PPAGE_BITS +: PPAGE_BITS];

      if (reset_seen && rst_n && reset_last) begin
        flag_checks[k]++;
        if (u_shoot)
          flag_set[k]++;
        assert (flag[k] === u_shoot)
          else $error("copy check: gen_shoot[%0d].flag %b differs from u_shoot %b", k, flag[k], u_shoot);
      end

      if (reset_seen && flag[k]) begin
        page_set[k]++;
        assert (copy_page === u_page)
          else $error("copy check: gen_shoot[%0d].page %0d differs from u_page %0d while set", k, copy_page,
                      u_page);
      end

      if (loaded) begin
        page_loaded[k]++;
        assert (copy_page === u_page)
          else $error("copy check: gen_shoot[%0d].page %0d differs from u_page %0d after the first load", k,
                      copy_page, u_page);
      end
    end
  end

  // Print the counts
  // Each line begins with a dash, because the bench's verdict is the last line
  // that does not, and these come after it.
  final
    for (int k = 0; k < NUM_PORTS; k++)
      $display("- copy checks %s gen_shoot[%0d]: flag=%0d flag_set=%0d page_set=%0d page_loaded=%0d", path, k,
               flag_checks[k], flag_set[k], page_set[k], page_loaded[k]);

endmodule

module pbuf_port_copy_checks
  import pbuf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [QUEUE_DEPTH-1:0] queue_head,
  input  logic [QUEUE_DEPTH-1:0] tag_head
);

  bit                   reset_seen = 1'b0;
  bit                   reset_last = 1'b0;
  logic [QUEUE_DEPTH-1:0] head_last;
  int unsigned          head_checks = 0;
  int unsigned          head_moved = 0;

  // Compare the tag pointer with the head pointer
  always @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
    reset_last <= rst_n;
    head_last <= queue_head;

    if (reset_seen && rst_n && reset_last) begin
      head_checks++;
      if (queue_head !== head_last)
        head_moved++;
      assert (tag_head === queue_head)
        else $error("copy check: tag_head %b differs from queue_head %b", tag_head, queue_head);
    end
  end

  // Print the counts
  final
    $display("- copy checks %m tag_head: head=%0d head_moved=%0d", head_checks, head_moved);

endmodule

bind pbuf_alloc pbuf_alloc_copy_checks u_copy_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .update_clk (update_clk),
  .u_shoot    (u_shoot),
  .u_page     (u_page),
  .flag       ({gen_shoot[3].flag, gen_shoot[2].flag, gen_shoot[1].flag, gen_shoot[0].flag}),
  .page       ({gen_shoot[3].page, gen_shoot[2].page, gen_shoot[1].page, gen_shoot[0].page})
);

bind pbuf_port pbuf_port_copy_checks u_copy_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .queue_head (queue_head),
  .tag_head   (tag_head)
);
