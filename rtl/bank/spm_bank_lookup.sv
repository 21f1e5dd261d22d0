// Snoop and DMA lookups: reverse-tag search, hit answer and the snoop and DMA queues.
module spm_bank_lookup
  import spm_pkg::*;
  import spm_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic open,

  // LOOKUPS
  input  logic fb_lk_valid,
  input  logic [1:0] fb_lk_op,
  input  logic [PA_LINE_BITS-1:0] fb_lk_addr,
  input  logic [WORDS-1:0] fb_lk_mask,
  input  logic [LK_TAG_BITS-1:0] fb_lk_tag,
  input  logic [LINE_BITS-1:0] fb_lk_wdata,
  input  logic [BE_BITS-1:0] fb_lk_be,
  output logic fb_lk_credit,
  output logic fb_lk_hit,

  // REVERSE TAG FOR COMMANDS
  input  logic command_select,
  input  logic command_write,
  input  logic [5:0] command_address,
  input  logic [255:0] command_write_data,
  input  logic command_waiting,
  output logic port_free,
  output logic [255:0] tag_read_data,

  // SNOOP HEAD
  output logic snoop_valid,
  output logic snoop_revoke,
  output logic [BANK_LINE_BITS-1:0] snoop_line,
  output logic [WORDS-1:0] snoop_mask,
  output logic [LK_TAG_BITS-1:0] snoop_tag,
  output logic [1:0] snoop_entry,
  input  logic snoop_pop,

  // DMA HEAD
  output logic dma_valid,
  output logic dma_write,
  output logic [BANK_LINE_BITS-1:0] dma_line,
  output logic [WORDS-1:0] dma_mask,
  output logic [LK_TAG_BITS-1:0] dma_tag,
  output logic [1:0] dma_entry,
  output logic dma_full,
  output logic dma_partial,
  output logic [WORDS-1:0] dma_touched_words,
  output logic [WORDS-1:0] dma_partial_words,
  input  logic dma_pop,

  // ACCESS STAGE READ
  input  logic [1:0] read_entry,
  input  logic [1:0] read_be_entry,
  output logic [LINE_BITS-1:0] read_wdata,
  output logic [BE_BITS-1:0] read_be,

  // DMA HEAD CONDITIONS
  input  logic retire_busy,
  input  logic [BANK_LINE_BITS-1:0] block_line,
  input  logic block,
  input  logic block_row,
  output logic [LOOKUPS-1:0][BANK_LINE_BITS-1:0] lookup_line,
  input  logic [LOOKUPS-1:0] lookup_match,
  output logic dma_blocked,
  output logic dma_in_stage,

  // RETIRE DRAIN
  input  logic [BANK_PAGE_BITS-1:0] drain_page,
  output logic drain_pending
);

  logic [LOOKUPS-1:0] used;
  logic [LOOKUPS-1:0] resolved;
  logic [BANK_PAGE_BITS-1:0] entry_page [LOOKUPS];
  logic [1:0] entry_op [LOOKUPS];
  logic [PA_LINE_BITS-1:0] entry_addr [LOOKUPS];
  logic [WORDS-1:0] entry_mask [LOOKUPS];
  logic [LK_TAG_BITS-1:0] entry_tag [LOOKUPS];
  logic [LINE_BITS-1:0] entry_wdata [LOOKUPS];
  logic [BE_BITS-1:0] entry_be [LOOKUPS];
  logic [BANK_LINE_BITS-1:0] entry_line [LOOKUPS];
  logic [LOOKUPS-1:0] entry_revoke;
  logic [LOOKUPS-1:0] entry_dma_write;
  logic [LOOKUPS-1:0] entry_full;
  logic [LOOKUPS-1:0] entry_partial;
  logic [WORDS-1:0] entry_touched_words [LOOKUPS];
  logic [WORDS-1:0] entry_partial_words [LOOKUPS];
  logic [LOOKUPS-1:0] entry_retiring;
  logic [LOOKUPS-1:0] entry_in_stage;
  logic [LOOKUPS-1:0] entry_blocked;

  logic [1:0] free_entry;
  logic stage1_valid;
  logic [1:0] stage1_entry;
  logic [5:0] stage1_set;
  logic stage2_valid;
  logic [1:0] stage2_entry;
  logic [PA_PAGE_BITS-1:0] stage2_page;
  logic stage2_dma;
  logic [3:0] way_hit;
  logic hit;
  logic [BANK_PAGE_BITS-1:0] hit_page;
  logic snoop_push;
  logic dma_push;
  logic miss;
  logic [2:0] credits_owed;
  logic [2:0] credits_early;
  logic [2:0] credits_one;
  logic [2:0] credits_two;
  logic returns_one;
  logic returns_two;
  logic [2:0] snoop_more;
  logic [2:0] snoop_less;
  logic [2:0] dma_more;
  logic [2:0] dma_less;

  logic [1:0] snoop_fifo [LOOKUPS];
  logic [1:0] snoop_write_pointer;
  logic [1:0] snoop_read_pointer;
  logic [1:0] snoop_next_pointer;
  logic [2:0] snoop_count;
  logic [LOOKUPS-1:0] snoop_head;
  logic [1:0] dma_fifo [LOOKUPS];
  logic [1:0] dma_write_pointer;
  logic [1:0] dma_read_pointer;
  logic [1:0] dma_next_pointer;
  logic [2:0] dma_count;
  logic [LOOKUPS-1:0] dma_head;

  // FREE ENTRY
  // The top sends a lookup only with a credit, so an entry is always free when one arrives.
  always_comb begin
    free_entry = '0;
    for (int e = LOOKUPS - 1; e >= 0; e--)
      if (!used[e])
        free_entry = 2'(e);
  end

  // ENTRY STORAGE
  // The free entry that the next lookup takes loads the ports in every cycle, whether or not a lookup
  // arrives, and fb_lk_valid only marks it used. The enable so comes from the used bits: from the
  // port, it had to reach 2,500 registers through the clock gates that synthesis adds, and their setup
  // and early clock left it no room in the port's budget. An entry that a pop has just freed is read by
  // the access stage in the next cycle, before it can be written over.
  for (genvar e = 0; e < LOOKUPS; e++) begin : g_entry
    logic [1:0] op_q;
    logic [PA_LINE_BITS-1:0] addr_q;
    logic [WORDS-1:0] mask_q;
    logic [LK_TAG_BITS-1:0] tag_q;
    logic [LINE_BITS-1:0] wdata_q;
    logic [BE_BITS-1:0] be_q;
    logic written_q;
    logic revoke_q;
    logic dma_write_q;
    logic full_q;
    logic partial_q;
    logic [WORDS-1:0] touched_words_q;
    logic [WORDS-1:0] partial_words_q;

    always_ff @(posedge clk) begin
      if (!used[e] && free_entry == 2'(e)) begin
        op_q <= fb_lk_op;
        addr_q <= fb_lk_addr;
        mask_q <= fb_lk_mask;
        tag_q <= fb_lk_tag;
        wdata_q <= fb_lk_wdata;
        be_q <= fb_lk_be;
      end
    end

    // The flags that the queue heads read are formed from the entry in the cycle after it is written,
    // so the port's lookup goes straight into registers by the pins. The entry can head a queue three
    // cycles after it is written at the soonest, after its reverse-tag compare.
    always_ff @(posedge clk) begin
      written_q <= fb_lk_valid && free_entry == 2'(e);
      if (written_q) begin
        revoke_q <= op_q == LK_REVOKE;
        dma_write_q <= op_q == LK_DMA_WRITE;
        full_q <= &be_q;
        partial_q <= |words_partial(be_q);
        touched_words_q <= words_touched(be_q);
        partial_words_q <= words_partial(be_q);
      end
    end

    assign entry_op[e] = op_q;
    assign entry_addr[e] = addr_q;
    assign entry_mask[e] = mask_q;
    assign entry_tag[e] = tag_q;
    assign entry_wdata[e] = wdata_q;
    assign entry_be[e] = be_q;
    assign entry_revoke[e] = revoke_q;
    assign entry_dma_write[e] = dma_write_q;
    assign entry_full[e] = full_q;
    assign entry_partial[e] = partial_q;
    assign entry_touched_words[e] = touched_words_q;
    assign entry_partial_words[e] = partial_words_q;
    assign entry_line[e] = {entry_page[e], addr_q[1:0]};
    assign lookup_line[e] = entry_line[e];
  end

  // SEARCH STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= fb_lk_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_entry <= free_entry;
    stage1_set <= fb_lk_addr[9:4] ^ fb_lk_addr[15:10];
    stage2_entry <= stage1_entry;
    stage2_page <= entry_addr[stage1_entry][PA_LINE_BITS-1:2];
    stage2_dma <= entry_op[stage1_entry][1];
  end

  // REVERSE TAG
  // A lookup always wins the macro, so the hit answer has a fixed latency.
  spm_sram_64x256 u_reverse_tag (
    .clk        (clk),
    .select     (stage1_valid || command_select),
    .write      (!stage1_valid && command_write),
    .address    (stage1_valid ? stage1_set : command_address),
    .write_data (command_write_data),
    .read_data  (tag_read_data)
  );

  assign port_free = !stage1_valid;

  // COMPARE
  // The lookup's page and kind are registered beside the reverse-tag read, so the compare starts
  // from registers and not from the entry multiplexer.
  always_comb begin
    hit_page = '0;
    for (int w = 0; w < 4; w++) begin
      way_hit[w] = tag_read_data[64*w+63] && tag_read_data[64*w+7+:PA_PAGE_BITS] == stage2_page;
      hit_page = hit_page | (way_hit[w] ? tag_read_data[64*w+:BANK_PAGE_BITS] : '0);
    end
  end

  assign hit = |way_hit;
  assign miss = stage2_valid && !hit;
  assign snoop_push = stage2_valid && hit && !stage2_dma;
  assign dma_push = stage2_valid && hit && stage2_dma;

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      resolved <= '0;
    end else begin
      for (int e = 0; e < LOOKUPS; e++) begin
        if (fb_lk_valid && free_entry == 2'(e)) begin
          used[e] <= 1'b1;
          resolved[e] <= 1'b0;
        end
        if (stage2_valid && stage2_entry == 2'(e)) begin
          resolved[e] <= 1'b1;
          if (!hit)
            used[e] <= 1'b0;
        end
        if (snoop_pop && snoop_entry == 2'(e))
          used[e] <= 1'b0;
        if (dma_pop && dma_entry == 2'(e))
          used[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid && hit)
      entry_page[stage2_entry] <= hit_page;
  end

  // ENTRY CONDITIONS
  // Every entry is checked in parallel for a retiring page, a busy line buffer and the access stage's
  // hazard, so the DMA head's readiness follows from its one-hot select. Only the page of the running
  // RETIRE can be retiring.
  always_comb begin
    for (int e = 0; e < LOOKUPS; e++) begin
      entry_retiring[e] = retire_busy && entry_page[e] == drain_page;
      entry_in_stage[e] = hazard(entry_line[e], block_line, block, block_row);
      entry_blocked[e] = entry_retiring[e] || lookup_match[e] || entry_in_stage[e];
    end
  end

  // HIT ANSWER AND CREDITS
  // Credits are held back while a command waits for the reverse tag, so the lookups in flight run
  // out and the command finds the macro free without delaying any lookup. The counters here and in
  // the queues add their early terms first, so the late miss, pushes and pops only choose a sum.
  assign credits_early = credits_owed - 3'(credits_owed != '0 && !command_waiting) + (open ? 3'(LOOKUPS) : 3'd0);
  assign credits_one = credits_early + 3'd1;
  assign credits_two = credits_early + 3'd2;
  assign returns_one = miss != (snoop_pop || dma_pop);
  assign returns_two = miss && (snoop_pop || dma_pop);
  assign snoop_more = snoop_count + 3'd1;
  assign snoop_less = snoop_count - 3'd1;
  assign dma_more = dma_count + 3'd1;
  assign dma_less = dma_count - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_lk_hit <= 1'b0;
      fb_lk_credit <= 1'b0;
      credits_owed <= '0;
    end else begin
      fb_lk_hit <= stage2_valid && hit;
      fb_lk_credit <= credits_owed != '0 && !command_waiting;
      credits_owed <= returns_two ? credits_two : (returns_one ? credits_one : credits_early);
    end
  end

  // SNOOP QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_write_pointer <= '0;
      snoop_read_pointer <= '0;
      snoop_count <= '0;
    end else begin
      if (snoop_push)
        snoop_write_pointer <= snoop_write_pointer + 2'd1;
      if (snoop_pop)
        snoop_read_pointer <= snoop_read_pointer + 2'd1;
      if (snoop_push && !snoop_pop)
        snoop_count <= snoop_more;
      if (snoop_pop && !snoop_push)
        snoop_count <= snoop_less;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_push)
      snoop_fifo[snoop_write_pointer] <= stage2_entry;
  end

  // The head's entry is kept in registers, binary and one-hot, so the issue stage reads the head's
  // line straight from the entry registers.
  assign snoop_next_pointer = snoop_read_pointer + 2'(snoop_pop);

  always_ff @(posedge clk) begin
    if (snoop_push && snoop_write_pointer == snoop_next_pointer)
      snoop_entry <= stage2_entry;
    else
      snoop_entry <= snoop_fifo[snoop_next_pointer];
  end

  always_ff @(posedge clk) begin
    if (snoop_push && snoop_write_pointer == snoop_next_pointer)
      snoop_head <= LOOKUPS'(1) << stage2_entry;
    else
      snoop_head <= LOOKUPS'(1) << snoop_fifo[snoop_next_pointer];
  end

  always_comb begin
    snoop_revoke = 1'b0;
    snoop_line = '0;
    snoop_mask = '0;
    snoop_tag = '0;
    for (int e = 0; e < LOOKUPS; e++) begin
      snoop_revoke = snoop_revoke | (snoop_head[e] && entry_revoke[e]);
      snoop_line = snoop_line | ({BANK_LINE_BITS{snoop_head[e]}} & entry_line[e]);
      snoop_mask = snoop_mask | ({WORDS{snoop_head[e]}} & entry_mask[e]);
      snoop_tag = snoop_tag | ({LK_TAG_BITS{snoop_head[e]}} & entry_tag[e]);
    end
  end

  assign snoop_valid = snoop_count != '0;

  // DMA QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_write_pointer <= '0;
      dma_read_pointer <= '0;
      dma_count <= '0;
    end else begin
      if (dma_push)
        dma_write_pointer <= dma_write_pointer + 2'd1;
      if (dma_pop)
        dma_read_pointer <= dma_read_pointer + 2'd1;
      if (dma_push && !dma_pop)
        dma_count <= dma_more;
      if (dma_pop && !dma_push)
        dma_count <= dma_less;
    end
  end

  always_ff @(posedge clk) begin
    if (dma_push)
      dma_fifo[dma_write_pointer] <= stage2_entry;
  end

  assign dma_next_pointer = dma_read_pointer + 2'(dma_pop);

  always_ff @(posedge clk) begin
    if (dma_push && dma_write_pointer == dma_next_pointer)
      dma_entry <= stage2_entry;
    else
      dma_entry <= dma_fifo[dma_next_pointer];
  end

  always_ff @(posedge clk) begin
    if (dma_push && dma_write_pointer == dma_next_pointer)
      dma_head <= LOOKUPS'(1) << stage2_entry;
    else
      dma_head <= LOOKUPS'(1) << dma_fifo[dma_next_pointer];
  end

  always_comb begin
    dma_write = 1'b0;
    dma_full = 1'b0;
    dma_partial = 1'b0;
    dma_blocked = 1'b0;
    dma_in_stage = 1'b0;
    dma_line = '0;
    dma_mask = '0;
    dma_tag = '0;
    dma_touched_words = '0;
    dma_partial_words = '0;
    for (int e = 0; e < LOOKUPS; e++) begin
      dma_write = dma_write | (dma_head[e] && entry_dma_write[e]);
      dma_touched_words = dma_touched_words | ({WORDS{dma_head[e]}} & entry_touched_words[e]);
      dma_partial_words = dma_partial_words | ({WORDS{dma_head[e]}} & entry_partial_words[e]);
      dma_full = dma_full | (dma_head[e] && entry_full[e]);
      dma_partial = dma_partial | (dma_head[e] && entry_partial[e]);
      dma_blocked = dma_blocked | (dma_head[e] && entry_blocked[e]);
      dma_in_stage = dma_in_stage | (dma_head[e] && entry_in_stage[e]);
      dma_line = dma_line | ({BANK_LINE_BITS{dma_head[e]}} & entry_line[e]);
      dma_mask = dma_mask | ({WORDS{dma_head[e]}} & entry_mask[e]);
      dma_tag = dma_tag | ({LK_TAG_BITS{dma_head[e]}} & entry_tag[e]);
    end
  end

  assign dma_valid = dma_count != '0;

  // ACCESS STAGE READ
  assign read_wdata = entry_wdata[read_entry];
  assign read_be = entry_be[read_be_entry];

  // RETIRE DRAIN
  always_comb begin
    drain_pending = 1'b0;
    for (int e = 0; e < LOOKUPS; e++)
      drain_pending = drain_pending || (used[e] && (!resolved[e] || entry_page[e] == drain_page));
  end

endmodule
