// ============================================================================
// tx_page_pool.sv : frame buffer free map and page allocation
// ============================================================================

module tx_page_pool
  import lingcod_agg_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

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
  logic              search_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_any <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        group_first[g] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g] <= |free_map[g*GROUP_SIZE +: GROUP_SIZE];
        group_first[g] <= '0;
        for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
          if (free_map[g*GROUP_SIZE + i]) begin
            group_first[g] <= 4'(i);
          end
        end
      end
    end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stock_valid[0] <= 1'b0;
      stock_valid[1] <= 1'b0;
      stock_page[0]  <= '0;
      stock_page[1]  <= '0;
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
      stock_valid[0] <= head_valid || fill;
      stock_valid[1] <= tail_valid || (fill && head_valid);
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

  // The map and the mask take their reset values without a clock edge, so
  // they stay on the ungated clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map   <= '1;
      frame_mask <= '0;
      mask_count <= '0;
    end else begin
      free_map   <= (free_map | page_set) & ~page_clear;
      frame_mask <= (decide_valid ? '0 : frame_mask) | cont_set;
      mask_count <= (decide_valid ? 5'd0 : mask_count) + 5'(take && alloc_cont);
    end
  end

  // --------------------------------------------------------------------------
  // Free page count
  // --------------------------------------------------------------------------

  logic [8:0] freed;
  logic [8:0] free_total_next;

  assign freed = 9'(free_valid[0]) + 9'(free_valid[1]) + 9'(set_first) + (drop_mask ? 9'(mask_count) : 9'd0);
  assign free_total_next = free_total + freed - 9'(take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_total <= 9'(TX_PAGES);
      low_pages  <= 1'b0;
    end else begin
      free_total <= free_total_next;
      low_pages  <= free_total < 9'(LOW_PAGE_MARK);
    end
  end

  assign stat_tx_free_pages = free_total;

endmodule
