// Page flags and the vector of fully Registered lines, read in the issue cycle.
module spm_bank_pages
  import spm_pkg::*;
  import spm_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [MAPS-1:0] mu_coherent,

  // PAGE UPDATES
  input  logic install,
  input  logic [BANK_PAGE_BITS-1:0] install_page,
  input  logic [MAP_BITS-1:0] install_map,
  input  logic retire_start,
  input  logic retire_end,
  input  logic [BANK_PAGE_BITS-1:0] retire_page,

  // LINE UPDATES
  input  logic full_set,
  input  logic [BANK_LINE_BITS-1:0] full_set_line,
  input  logic full_update,
  input  logic [BANK_LINE_BITS-1:0] full_update_line,
  input  logic full_update_value,

  // CORE HEAD
  input  logic [BANK_LINE_BITS-1:0] core_line,
  input  logic [BANK_PAGE_BITS-1:0] core_page,
  output logic core_page_valid,
  output logic [MAP_BITS-1:0] core_page_map,
  output logic core_page_retiring,
  output logic core_line_full,

  // DMA HEAD
  input  logic [BANK_LINE_BITS-1:0] dma_line,
  output logic dma_page_valid,
  output logic [MAP_BITS-1:0] dma_page_map,
  output logic dma_line_full,

  // RETIRING PAGE
  output logic retire_busy,

  // SWEEP PAGE
  input  logic [BANK_PAGE_BITS-1:0] sweep_page,
  output logic sweep_coherent
);

  localparam int PAGES = 1 << BANK_PAGE_BITS;
  localparam int LINES = 1 << BANK_LINE_BITS;

  logic [PAGES-1:0] page_valid;
  logic [MAP_BITS-1:0] page_map [PAGES];
  logic [LINES-1:0] line_full;
  logic [MAPS-1:0] coherent;
  logic [MAPS-1:0] coherent_before;
  logic sweep_page_valid;
  logic [MAPS-1:0] sweep_map_select;
  logic set_pending;
  logic [BANK_LINE_BITS-1:0] set_line;
  logic update_pending;
  logic [BANK_LINE_BITS-1:0] update_line;
  logic update_value;
  logic clear_pending;
  logic [BANK_PAGE_BITS-1:0] clear_page;

  // PAGE FLAGS
  // Commands run one at a time, so only the page of the running RETIRE can be retiring, and its
  // number stays in the command's register until the RETIRE ends. A flag and a compare take the
  // place of a flag for each page.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_valid <= '0;
      retire_busy <= 1'b0;
    end else begin
      if (install)
        page_valid[install_page] <= 1'b1;
      if (retire_start)
        retire_busy <= 1'b1;
      if (retire_end) begin
        page_valid[retire_page] <= 1'b0;
        retire_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (install)
      page_map[install_page] <= install_map;
    coherent <= mu_coherent;
  end

  // FULLY REGISTERED LINES
  // An install clears the page's four lines, a blind write sets its line from the issue cycle, and
  // an access that rewrites a state row sets or clears it when the new row is known. The updates are
  // registered and reach the vector one cycle later, in that order, so a read in that cycle takes the
  // pending value instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      set_pending <= 1'b0;
      update_pending <= 1'b0;
    end else begin
      clear_pending <= install;
      set_pending <= full_set;
      update_pending <= full_update;
    end
  end

  always_ff @(posedge clk) begin
    clear_page <= install_page;
    set_line <= full_set_line;
    update_line <= full_update_line;
    update_value <= full_update_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_full <= '0;
    end else begin
      // Spelled out by page, as the line buffers' fill beats are, to keep variable starts off the left
      for (int page = 0; page < PAGES; page++) begin
        if (clear_pending && clear_page == BANK_PAGE_BITS'(page))
          line_full[4*page+:4] <= 4'd0;
      end
      if (set_pending)
        line_full[set_line] <= 1'b1;
      if (update_pending)
        line_full[update_line] <= update_value;
    end
  end

  // QUERIES
  assign core_page_valid = page_valid[core_page];
  assign core_page_map = page_map[core_page];
  assign core_page_retiring = retire_busy && core_page == retire_page;
  assign core_line_full = update_pending && update_line == core_line ? update_value
                        : set_pending && set_line == core_line ? 1'b1
                        : clear_pending && clear_page == core_line[BANK_LINE_BITS-1:2] ? 1'b0
                        : line_full[core_line];

  assign dma_page_valid = page_valid[dma_line[BANK_LINE_BITS-1:2]];
  assign dma_page_map = page_map[dma_line[BANK_LINE_BITS-1:2]];

  assign dma_line_full = update_pending && update_line == dma_line ? update_value
                       : set_pending && set_line == dma_line ? 1'b1
                       : clear_pending && clear_page == dma_line[BANK_LINE_BITS-1:2] ? 1'b0
                       : line_full[dma_line];

  // SWEEP PAGE
  // The flags of the sweep page are registered in the issue cycle, its map one-hot, and the coherent
  // flag of its map is looked up in the access stage from a copy of the flags one cycle older. The
  // access stage so sees the value of the issue cycle.
  always_ff @(posedge clk) begin
    sweep_page_valid <= page_valid[sweep_page];
    sweep_map_select <= MAPS'(1) << page_map[sweep_page];
    coherent_before <= coherent;
  end

  assign sweep_coherent = sweep_page_valid && |(coherent_before & sweep_map_select);

endmodule
