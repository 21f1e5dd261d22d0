// Snoop and DMA lookups on the broadcast bus to the banks, with the banks' credits and the hit pipeline.
module spm_lookup
  import spm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // SNOOPS
  input  logic snoop_valid,
  input  logic [1:0] snoop_op,
  input  logic [PA_LINE_BITS-1:0] snoop_addr,
  input  logic [WORDS-1:0] snoop_mask,
  input  logic [1:0] snoop_slot,
  output logic snoop_grant,

  // DMA
  input  logic dma_valid,
  input  logic [1:0] dma_op,
  input  logic [PA_LINE_BITS-1:0] dma_addr,
  input  logic [WORDS-1:0] dma_mask,
  input  logic [LINE_BITS-1:0] dma_wdata,
  input  logic [BE_BITS-1:0] dma_be,
  input  logic [1:0] dma_slot,
  output logic dma_grant,

  // LOOKUP BUS
  output logic lk_valid,
  output logic [1:0] lk_op,
  output logic [PA_LINE_BITS-1:0] lk_addr,
  output logic [WORDS-1:0] lk_mask,
  output logic [LK_TAG_BITS-1:0] lk_tag,
  output logic [LINE_BITS-1:0] lk_wdata,
  output logic [BE_BITS-1:0] lk_be,
  input  logic [BANKS-1:0] lk_credit,
  input  logic [BANKS-1:0] lk_hit,

  // HIT RESULT
  output logic resolve_valid,
  output logic [LK_TAG_BITS-1:0] resolve_tag,
  output logic [BANKS-1:0] resolve_hit
);

  logic [BANKS-1:0] credit_available;
  logic all_credits;
  logic send;
  logic valid_q;
  logic [1:0] op_q;
  logic [PA_LINE_BITS-1:0] addr_q;
  logic [WORDS-1:0] mask_q;
  logic [LK_TAG_BITS-1:0] tag_q;
  logic [LINE_BITS-1:0] wdata_q;
  logic [BE_BITS-1:0] be_q;
  logic [LK_HIT_LATENCY-1:0] pipe_valid_q;
  logic [LK_HIT_LATENCY-1:0][LK_TAG_BITS-1:0] pipe_tag_q;

  // BANK CREDITS
  // A lookup takes a credit from every bank, so it goes only when all four hold one.
  for (genvar bank = 0; bank < BANKS; bank++) begin : per_bank
    spm_credit_count #(
      .WIDTH(3)
    ) u_credit (
      .clk(clk),
      .rst_n(rst_n),
      .credit(lk_credit[bank]),
      .spend(send),
      .count(),
      .available(credit_available[bank])
    );
  end

  assign all_credits = &credit_available;

  // SNOOPS BEFORE DMA
  assign snoop_grant = snoop_valid & all_credits;
  assign dma_grant = dma_valid & all_credits & ~snoop_valid;
  assign send = snoop_grant | dma_grant;

  // LOOKUP REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_grant) begin
      op_q <= snoop_op;
      addr_q <= snoop_addr;
      mask_q <= snoop_mask;
      tag_q <= {1'b0, snoop_slot};
    end else if (dma_grant) begin
      op_q <= dma_op;
      addr_q <= dma_addr;
      mask_q <= dma_mask;
      tag_q <= {1'b1, dma_slot};
    end
    if (dma_grant) begin
      wdata_q <= dma_wdata;
      be_q <= dma_be;
    end
  end

  assign lk_valid = valid_q;
  assign lk_op = op_q;
  assign lk_addr = addr_q;
  assign lk_mask = mask_q;
  assign lk_tag = tag_q;
  assign lk_wdata = wdata_q;
  assign lk_be = be_q;

  // HIT PIPELINE
  // The banks answer fb_lk_hit exactly three cycles after the lookup, in step with this pipeline.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid_q <= '0;
    end else begin
      pipe_valid_q <= {pipe_valid_q[LK_HIT_LATENCY-2:0], valid_q};
    end
  end

  always_ff @(posedge clk) begin
    pipe_tag_q <= {pipe_tag_q[LK_HIT_LATENCY-2:0], tag_q};
  end

  assign resolve_valid = pipe_valid_q[LK_HIT_LATENCY-1];
  assign resolve_tag = pipe_tag_q[LK_HIT_LATENCY-1];
  assign resolve_hit = lk_hit;

  // CHECKS
  hit_only_when_expected: assert property (@(posedge clk) disable iff (!rst_n) !(|lk_hit) || resolve_valid);

endmodule
