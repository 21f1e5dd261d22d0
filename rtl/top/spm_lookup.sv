// Snoop and DMA lookups to the banks, with a lookup register for each bank, the banks' credits and the hit pipeline.
module spm_lookup
  import spm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // SNOOPS
  input  logic snoop_valid,
  input  logic snoop_waiting,
  input  logic [1:0] snoop_op,
  input  logic [PA_LINE_BITS-1:0] snoop_addr,
  input  logic [WORDS-1:0] snoop_mask,
  input  logic [1:0] snoop_slot,
  output logic snoop_grant,

  // DMA
  input  logic dma_valid,
  input  logic dma_claim,
  input  logic [1:0] dma_op,
  input  logic [PA_LINE_BITS-1:0] dma_addr,
  input  logic [WORDS-1:0] dma_mask,
  input  logic dma_line_ready,
  input  logic [LINE_BITS-1:0] dma_wdata,
  input  logic [BE_BITS-1:0] dma_be,
  input  logic [1:0] dma_slot,
  output logic dma_grant,

  // LOOKUP REGISTERS, ONE FOR EACH BANK
  output logic [BANKS-1:0] lk_valid,
  output logic [BANKS-1:0][1:0] lk_op,
  output logic [BANKS-1:0][PA_LINE_BITS-1:0] lk_addr,
  output logic [BANKS-1:0][WORDS-1:0] lk_mask,
  output logic [BANKS-1:0][LK_TAG_BITS-1:0] lk_tag,
  output logic [BANKS-1:0][LINE_BITS-1:0] lk_wdata,
  output logic [BANKS-1:0][BE_BITS-1:0] lk_be,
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
  logic [1:0] op;
  logic [PA_LINE_BITS-1:0] addr;
  logic [WORDS-1:0] mask;
  logic [LK_TAG_BITS-1:0] tag;
  logic valid_q;
  logic [LK_TAG_BITS-1:0] tag_q;
  logic [LK_HIT_LATENCY-1:0] pipe_valid_q;
  logic [LK_HIT_LATENCY-1:0][LK_TAG_BITS-1:0] pipe_tag_q;

  // BANK CREDITS
  // A lookup takes a credit from every bank, so it goes only when all four hold one. A credit pulse
  // from a far bank is registered beside that bank before it is counted.
  for (genvar bank = 0; bank < BANKS; bank++) begin : per_bank_credit
    logic credit_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q <= 1'b0;
      end else begin
        credit_q <= lk_credit[bank];
      end
    end

    spm_credit_count #(
      .WIDTH(3)
    ) u_credit (
      .clk(clk),
      .rst_n(rst_n),
      .credit(credit_q),
      .spend(send),
      .count(),
      .available(credit_available[bank])
    );
  end

  assign all_credits = &credit_available;

  // SNOOPS BEFORE DMA
  // A waiting snoop goes before DMA. A DMA line that its registers already offer goes before a snoop
  // that only arrives at the pins in that cycle, which then waits one cycle in the snoop queue. Neither
  // side's grant then depends on the other side's pins, which stand on the other side of the map unit.
  assign snoop_grant = snoop_valid & all_credits & (snoop_waiting | ~dma_claim);
  assign dma_grant = dma_valid & all_credits & ~snoop_waiting;
  assign send = snoop_grant | dma_grant;

  assign op = snoop_grant ? snoop_op : dma_op;
  assign addr = snoop_grant ? snoop_addr : dma_addr;
  assign mask = snoop_grant ? snoop_mask : dma_mask;
  assign tag = snoop_grant ? {1'b0, snoop_slot} : {1'b1, dma_slot};

  // LOOKUP REGISTERS
  // Each bank has its own copy, which can stand beside its pins, so that no register drives the whole
  // row of banks. The write data copies follow the DMA's assembled line while it waits, so their enable is a
  // register of the DMA and not the grant.
  for (genvar bank = 0; bank < BANKS; bank++) begin : per_bank
    logic valid_copy_q;
    logic [1:0] op_q;
    logic [PA_LINE_BITS-1:0] addr_q;
    logic [WORDS-1:0] mask_q;
    logic [LK_TAG_BITS-1:0] copy_tag_q;
    logic [LINE_BITS-1:0] wdata_q;
    logic [BE_BITS-1:0] be_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_copy_q <= 1'b0;
      end else begin
        valid_copy_q <= send;
      end
    end

    always_ff @(posedge clk) begin
      if (send) begin
        op_q <= op;
        addr_q <= addr;
        mask_q <= mask;
        copy_tag_q <= tag;
      end
      if (dma_line_ready) begin
        wdata_q <= dma_wdata;
        be_q <= dma_be;
      end
    end

    assign lk_valid[bank] = valid_copy_q;
    assign lk_op[bank] = op_q;
    assign lk_addr[bank] = addr_q;
    assign lk_mask[bank] = mask_q;
    assign lk_tag[bank] = copy_tag_q;
    assign lk_wdata[bank] = wdata_q;
    assign lk_be[bank] = be_q;
  end

  // HIT PIPELINE
  // The banks answer fb_lk_hit exactly three cycles after the lookup, in step with this pipeline.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      pipe_valid_q <= '0;
    end else begin
      valid_q <= send;
      pipe_valid_q <= {pipe_valid_q[LK_HIT_LATENCY-2:0], valid_q};
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      tag_q <= tag;
    end
    pipe_tag_q <= {pipe_tag_q[LK_HIT_LATENCY-2:0], tag_q};
  end

  assign resolve_valid = pipe_valid_q[LK_HIT_LATENCY-1];
  assign resolve_tag = pipe_tag_q[LK_HIT_LATENCY-1];
  assign resolve_hit = lk_hit;

  // CHECKS
  hit_only_when_expected: assert property (@(posedge clk) disable iff (!rst_n) !(|lk_hit) || resolve_valid);
  one_grant: assert property (@(posedge clk) disable iff (!rst_n) !(snoop_grant && dma_grant));
  dma_valid_is_claimed: assert property (@(posedge clk) disable iff (!rst_n) !dma_valid || dma_claim);
  write_line_held: assert property (@(posedge clk) disable iff (!rst_n) !(dma_grant && dma_op == LK_DMA_WRITE) || dma_line_ready);

endmodule
