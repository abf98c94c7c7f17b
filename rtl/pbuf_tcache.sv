// Translation cache

module pbuf_tcache
  import pbuf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [CONTEXT_BITS-1:0] lookup_context,
  input  logic [VPAGE_BITS-1:0]   lookup_vpage,
  output logic                    lookup_hit,
  output logic [PPAGE_BITS-1:0]   lookup_ppage,

  input  logic                    fill_valid,
  input  logic [CONTEXT_BITS-1:0] fill_context,
  input  logic [VPAGE_BITS-1:0]   fill_vpage,
  input  logic [PPAGE_BITS-1:0]   fill_ppage,

  input  logic                    shoot_valid,
  input  logic [PPAGE_BITS-1:0]   shoot_ppage
);

  localparam int INDEX_BITS = $clog2(TCACHE_ENTRIES);

  logic [TCACHE_ENTRIES-1:0] entry_valid;
  logic [TAG_BITS-1:0]       entry_tag [TCACHE_ENTRIES];
  logic [PPAGE_BITS-1:0]     entry_ppage [TCACHE_ENTRIES];
  logic [INDEX_BITS-1:0]     victim;

  logic [TAG_BITS-1:0]       lookup_tag;
  logic [TCACHE_ENTRIES-1:0] tag_match;
  logic [TCACHE_ENTRIES-1:0] shoot_match;
  logic [TCACHE_ENTRIES-1:0] hit_select;
  logic                      fill_shot;

  // Compare every entry
  assign lookup_tag = {lookup_context, lookup_vpage};

  always_comb begin
    for (int i = 0; i < TCACHE_ENTRIES; i++) begin
      tag_match[i] = entry_tag[i] == lookup_tag;
      shoot_match[i] = shoot_valid && entry_ppage[i] == shoot_ppage;
    end
  end

  // Mask entries that are shot down in the lookup cycle, so that the
  // T register never takes a translation that the allocator has just revoked.
  assign hit_select = entry_valid & tag_match & ~shoot_match;

  // Select the physical page
  assign lookup_hit = |hit_select;

  always_comb begin
    lookup_ppage = '0;
    for (int i = 0; i < TCACHE_ENTRIES; i++) begin
      lookup_ppage |= entry_ppage[i] & {PPAGE_BITS{hit_select[i]}};
    end
  end

  // Apply the shootdown after the fill, so that a fill of a page shot down
  // in the same cycle leaves its entry invalid.
  assign fill_shot = shoot_valid && fill_ppage == shoot_ppage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      victim <= '0;
    end else begin
      for (int i = 0; i < TCACHE_ENTRIES; i++) begin
        if (fill_valid && victim == INDEX_BITS'(i)) begin
          entry_valid[i] <= !fill_shot;
        end else if (shoot_match[i]) begin
          entry_valid[i] <= 1'b0;
        end
      end

      if (fill_valid) begin
        victim <= victim + 1'b1;
      end
    end
  end

  // Write the victim entry
  // Each entry is clocked only when it is filled, with its registers declared
  // per entry. The valid bits stay on the free clock, since a shootdown clears
  // them too.
  for (genvar i = 0; i < TCACHE_ENTRIES; i++) begin : gen_entry
    logic                  entry_clk;
    logic [TAG_BITS-1:0]   tag;
    logic [PPAGE_BITS-1:0] ppage;

    pbuf_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_valid && victim == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag <= {fill_context, fill_vpage};
      ppage <= fill_ppage;
    end

    assign entry_tag[i] = tag;
    assign entry_ppage[i] = ppage;
  end

endmodule
