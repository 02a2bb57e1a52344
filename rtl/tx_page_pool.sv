// ============================================================================
// tx_page_pool.sv : frame buffer free map and page allocation
// ============================================================================

module tx_page_pool
  import lingcod_agg_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Allocation to the ingress
  output logic                      alloc_valid,
  output logic [TX_PAGE_BITS-1:0]   alloc_page,
  input  logic                      alloc_take,
  input  logic                      alloc_cont,

  // Frame decision from the ingress
  input  logic                      decide_valid,
  input  logic                      decide_drop,
  input  logic                      decide_first_valid,
  input  logic [TX_PAGE_BITS-1:0]   decide_first_page,

  // Frees from the distributor
  input  logic [1:0]                free_valid,
  input  logic [2*TX_PAGE_BITS-1:0] free_page,

  // Status
  output logic [8:0]                stat_tx_free_pages,
  output logic                      low_pages
);

  localparam int GROUPS     = 16;
  localparam int GROUP_SIZE = TX_PAGES / GROUPS;

  logic [TX_PAGES-1:0] free_map;
  logic [TX_PAGES-1:0] frame_mask;
  logic [4:0]          mask_count;
  logic [8:0]          free_total;

  // --------------------------------------------------------------------------
  // First-free search, stage 1: per group of 16 pages
  // --------------------------------------------------------------------------

  logic [GROUPS-1:0] group_any;
  logic [3:0]        group_first [GROUPS];
  logic [GROUPS-1:0] group_stale;
  logic [GROUPS-1:0] map_write;
  logic              search_fresh;

  // A group's search result only moves in the cycle after its part of the
  // map was written, so its registers load only then. Reset marks every
  // group stale to load the first result from the reset map.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_stale <= '1;
    end else begin
      group_stale <= map_write;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_search
    logic search_gclk;

    clock_gate u_search_gate (
      .clk     (clk),
      .enable  (group_stale[g]),
      .test_en (scan_en),
      .gclk    (search_gclk)
    );

    logic       any_q;
    logic [3:0] first_q;

    always_ff @(posedge search_gclk or negedge rst_n) begin
      if (!rst_n) begin
        any_q   <= 1'b0;
        first_q <= '0;
      end else begin
        any_q   <= |free_map[g*GROUP_SIZE +: GROUP_SIZE];
        first_q <= '0;
        for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
          if (free_map[g*GROUP_SIZE + i]) begin
            first_q <= 4'(i);
          end
        end
      end
    end

    assign group_any[g]   = any_q;
    assign group_first[g] = first_q;

    search_current : assert property (@(posedge clk)
      !group_stale[g] |-> (group_any[g] == (|free_map[g*GROUP_SIZE +: GROUP_SIZE])));
  end

  // --------------------------------------------------------------------------
  // First-free search, stage 2: lowest group, then fill the stock
  // --------------------------------------------------------------------------

  logic                    found;
  logic [TX_PAGE_BITS-1:0] found_page;

  always_comb begin
    found      = 1'b0;
    found_page = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        found      = 1'b1;
        found_page = {4'(g), group_first[g]};
      end
    end
  end

  // Two pages are held ready for the ingress. They are out of the free map,
  // but still count as free.
  logic                    stock_valid [2];
  logic [TX_PAGE_BITS-1:0] stock_page  [2];
  logic                    take;
  logic                    head_valid;
  logic                    tail_valid;
  logic                    fill;

  assign alloc_valid = stock_valid[0];
  assign alloc_page  = stock_page[0];
  assign take        = alloc_take && stock_valid[0];

  assign head_valid = take ? stock_valid[1] : stock_valid[0];
  assign tail_valid = take ? 1'b0 : stock_valid[1];
  assign fill       = search_fresh && found && !tail_valid;

  // A fill clears its page from the map at the same edge as the search
  // registers sample the map, so the next cycle's result is stale.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_fresh <= 1'b0;
    end else begin
      search_fresh <= !fill;
    end
  end

  // Stock valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stock_valid[0] <= 1'b0;
      stock_valid[1] <= 1'b0;
    end else begin
      stock_valid[0] <= head_valid || fill;
      stock_valid[1] <= tail_valid || (fill && head_valid);
    end
  end

  // The stock gate opens on a wider condition than a fill, built from the
  // take request and registers, because found_page ends a long search.
  // This gate and those below also open while the core is in reset. The
  // synchronized reset can be low from power-up with no falling edge, and a
  // closed gate would then leave its registers unreset in simulation.
  logic refill_window;
  logic stock_write;
  logic stock_gclk;

  assign refill_window = search_fresh && (alloc_take || !stock_valid[1]);
  assign stock_write   = alloc_take || refill_window;

  clock_gate u_stock_gate (
    .clk     (clk),
    .enable  (stock_write || !rst_n),
    .test_en (scan_en),
    .gclk    (stock_gclk)
  );

  always_ff @(posedge stock_gclk or negedge rst_n) begin
    if (!rst_n) begin
      stock_page[0] <= '0;
      stock_page[1] <= '0;
    end else begin
      if (take) begin
        stock_page[0] <= stock_page[1];
      end
      if (fill && !head_valid) begin
        stock_page[0] <= found_page;
      end
      if (fill && head_valid) begin
        stock_page[1] <= found_page;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Free map and frame mask
  // --------------------------------------------------------------------------

  logic                set_first;
  logic                drop_mask;
  logic [TX_PAGES-1:0] page_set;
  logic [TX_PAGES-1:0] page_clear;
  logic [TX_PAGES-1:0] cont_set;

  assign set_first = decide_valid && decide_drop && decide_first_valid;
  assign drop_mask = decide_valid && decide_drop;

  always_comb begin
    for (int p = 0; p < TX_PAGES; p++) begin
      page_set[p]   = (free_valid[0] && (free_page[7:0] == 8'(p)))
                   || (free_valid[1] && (free_page[15:8] == 8'(p)))
                   || (set_first && (decide_first_page == 8'(p)))
                   || (drop_mask && frame_mask[p]);
      page_clear[p] = fill && (found_page == 8'(p));
      cont_set[p]   = take && alloc_cont && (stock_page[0] == 8'(p));
    end
  end

  // Lowest group with a free page, the only one a fill can take from
  logic [GROUPS-1:0] group_lower;
  logic [GROUPS-1:0] group_lowest;

  assign group_lower[0] = 1'b0;

  for (genvar g = 1; g < GROUPS; g++) begin : g_lower
    assign group_lower[g] = group_lower[g-1] | group_any[g-1];
  end

  assign group_lowest = group_any & ~group_lower;

  // The map and the mask are gated per group of 16 pages. Each enable
  // decodes only the group bits of a page number, and each page keeps its
  // own set and clear terms behind it.
  for (genvar g = 0; g < GROUPS; g++) begin : g_map
    logic mask_any;
    logic mask_write;
    logic map_gclk;
    logic mask_gclk;

    assign mask_any = |frame_mask[g*GROUP_SIZE +: GROUP_SIZE];

    assign map_write[g] = (free_valid[0] && (free_page[7:4] == 4'(g)))
                       || (free_valid[1] && (free_page[15:12] == 4'(g)))
                       || (set_first && (decide_first_page[7:4] == 4'(g)))
                       || (drop_mask && mask_any)
                       || (refill_window && group_lowest[g]);

    assign mask_write = (decide_valid && mask_any)
                     || (alloc_take && alloc_cont && stock_valid[0] && (stock_page[0][7:4] == 4'(g)));

    clock_gate u_map_gate (
      .clk     (clk),
      .enable  (map_write[g] || !rst_n),
      .test_en (scan_en),
      .gclk    (map_gclk)
    );

    clock_gate u_mask_gate (
      .clk     (clk),
      .enable  (mask_write || !rst_n),
      .test_en (scan_en),
      .gclk    (mask_gclk)
    );

    logic [GROUP_SIZE-1:0] map_q;
    logic [GROUP_SIZE-1:0] mask_q;

    always_ff @(posedge map_gclk or negedge rst_n) begin
      if (!rst_n) begin
        map_q <= '1;
      end else begin
        map_q <= (map_q | page_set[g*GROUP_SIZE +: GROUP_SIZE]) & ~page_clear[g*GROUP_SIZE +: GROUP_SIZE];
      end
    end

    always_ff @(posedge mask_gclk or negedge rst_n) begin
      if (!rst_n) begin
        mask_q <= '0;
      end else begin
        mask_q <= (decide_valid ? '0 : mask_q) | cont_set[g*GROUP_SIZE +: GROUP_SIZE];
      end
    end

    assign free_map[g*GROUP_SIZE +: GROUP_SIZE]   = map_q;
    assign frame_mask[g*GROUP_SIZE +: GROUP_SIZE] = mask_q;

    // Closed gates must hide no change of a page
    map_gate_covers : assert property (@(posedge clk)
      !map_write[g] |-> ((page_set[g*GROUP_SIZE +: GROUP_SIZE] | page_clear[g*GROUP_SIZE +: GROUP_SIZE]) == '0));

    mask_gate_covers : assert property (@(posedge clk)
      !mask_write |-> (cont_set[g*GROUP_SIZE +: GROUP_SIZE] == '0));
  end

  // --------------------------------------------------------------------------
  // Free page count
  // --------------------------------------------------------------------------

  logic [8:0] freed;
  logic [8:0] free_total_next;
  logic       count_write;
  logic       count_gclk;

  assign freed = 9'(free_valid[0]) + 9'(free_valid[1]) + 9'(set_first) + (drop_mask ? 9'(mask_count) : 9'd0);
  assign free_total_next = free_total + freed - 9'(take);

  assign count_write = (|free_valid) || decide_valid || alloc_take;

  clock_gate u_count_gate (
    .clk     (clk),
    .enable  (count_write || !rst_n),
    .test_en (scan_en),
    .gclk    (count_gclk)
  );

  always_ff @(posedge count_gclk or negedge rst_n) begin
    if (!rst_n) begin
      free_total <= 9'(TX_PAGES);
      mask_count <= '0;
    end else begin
      free_total <= free_total_next;
      mask_count <= (decide_valid ? 5'd0 : mask_count) + 5'(take && alloc_cont);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_pages <= 1'b0;
    end else begin
      low_pages <= free_total < 9'(LOW_PAGE_MARK);
    end
  end

  assign stat_tx_free_pages = free_total;

endmodule
