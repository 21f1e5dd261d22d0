// Snoop and DMA lookups to the banks: the lookup register, the write data stages, and the banks' credits, hits and answers.
module spm_lookup
  import spm_pkg::*;
  import spm_top_pkg::*;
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

  // BANKS
  output logic [BANKS-1:0] lk_valid,
  output logic [BANKS-1:0][1:0] lk_op,
  output logic [BANKS-1:0][PA_LINE_BITS-1:0] lk_addr,
  output logic [BANKS-1:0][WORDS-1:0] lk_mask,
  output logic [BANKS-1:0][LK_TAG_BITS-1:0] lk_tag,
  output logic [BANKS-1:0][LINE_BITS-1:0] lk_wdata,
  output logic [BANKS-1:0][BE_BITS-1:0] lk_be,
  input  logic [BANKS-1:0] lk_credit,
  input  logic [BANKS-1:0] lk_hit,
  input  lookup_answer_t [BANKS-1:0] bank_answer,

  // HIT RESULT AND ANSWERS
  output logic resolve_valid,
  output logic [LK_TAG_BITS-1:0] resolve_tag,
  output logic [BANKS-1:0] resolve_hit,
  output lookup_answer_t [BANKS-1:0] answer
);

  // The hits of a lookup arrive one edge after the banks give them.
  localparam int HIT_STAGES = LK_HIT_LATENCY + 1;

  logic [BANKS-1:0] credit_available;
  logic all_credits;
  logic send;
  logic prefer_snoop;
  logic [1:0] op;
  logic [PA_LINE_BITS-1:0] addr;
  logic [WORDS-1:0] mask;
  logic [LK_TAG_BITS-1:0] tag;
  logic valid_q;
  logic [1:0] op_q;
  logic [PA_LINE_BITS-1:0] addr_q;
  logic [WORDS-1:0] mask_q;
  logic [LK_TAG_BITS-1:0] tag_q;
  logic [HIT_STAGES-1:0] pipe_valid_q;
  logic [HIT_STAGES-1:0][LK_TAG_BITS-1:0] pipe_tag_q;
  logic [BANKS-1:0] hit_q;

  // BANK CREDITS
  // A lookup takes a credit from every bank, so it goes only when all four hold one. A credit pulse
  // from a far bank is registered before it is counted.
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

  // A sent lookup is the snoop's exactly when a snoop waits or the DMA makes no claim, so the header is
  // chosen by registers and not by the late l2_snp_valid pin.
  assign prefer_snoop = snoop_waiting | ~dma_claim;
  assign op = prefer_snoop ? snoop_op : dma_op;
  assign addr = prefer_snoop ? snoop_addr : dma_addr;
  assign mask = prefer_snoop ? snoop_mask : dma_mask;
  assign tag = prefer_snoop ? {1'b0, snoop_slot} : {1'b1, dma_slot};

  // LOOKUP REGISTER
  // The lookup register stands beside the L2 and DMA pins, where the lookup is chosen, and drives the
  // four banks' pins. Its header follows the chosen side in every cycle and only its valid is reset, so
  // the grant reaches one register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    op_q <= op;
    addr_q <= addr;
    mask_q <= mask;
    tag_q <= tag;
  end

  // WRITE DATA STAGES
  // A DMA write line stays in its assembly registers from two cycles before its lookup is sent, so two
  // stages for each bank bring it to the banks with the lookup, and the wire from the assembly registers
  // to a far bank has two registers on the way. The stages follow their inputs in every cycle.
  for (genvar bank = 0; bank < BANKS; bank++) begin : per_bank
    logic [LINE_BITS-1:0] wdata_stage_q;
    logic [BE_BITS-1:0] be_stage_q;
    logic [LINE_BITS-1:0] wdata_q;
    logic [BE_BITS-1:0] be_q;

    always_ff @(posedge clk) begin
      wdata_stage_q <= dma_wdata;
      be_stage_q <= dma_be;
      wdata_q <= wdata_stage_q;
      be_q <= be_stage_q;
    end

    assign lk_valid[bank] = valid_q;
    assign lk_op[bank] = op_q;
    assign lk_addr[bank] = addr_q;
    assign lk_mask[bank] = mask_q;
    assign lk_tag[bank] = tag_q;
    assign lk_wdata[bank] = wdata_q;
    assign lk_be[bank] = be_q;
  end

  // HITS AND ANSWERS
  // Each bank's hit and answer are registered on arrival beside the answer slots, so no path runs from a
  // far bank's pins through the slots' logic. The hit and the answer of a lookup both take one edge more,
  // and a bank still answers at least two cycles after its hit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= '0;
    end else begin
      hit_q <= lk_hit;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : per_bank_answer
    lookup_answer_t answer_q;

    always_ff @(posedge clk) begin
      answer_q <= bank_answer[bank];
      if (!rst_n) begin
        answer_q.valid <= 1'b0;
      end
    end

    assign answer[bank] = answer_q;
  end

  // HIT PIPELINE
  // The banks answer fb_lk_hit exactly three cycles after the lookup, in step with this pipeline.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid_q <= '0;
    end else begin
      pipe_valid_q <= {pipe_valid_q[HIT_STAGES-2:0], valid_q};
    end
  end

  always_ff @(posedge clk) begin
    pipe_tag_q <= {pipe_tag_q[HIT_STAGES-2:0], tag_q};
  end

  assign resolve_valid = pipe_valid_q[HIT_STAGES-1];
  assign resolve_tag = pipe_tag_q[HIT_STAGES-1];
  assign resolve_hit = hit_q;

  // CHECKS
  hit_only_when_expected: assert property (@(posedge clk) disable iff (!rst_n) !(|hit_q) || resolve_valid);
  one_grant: assert property (@(posedge clk) disable iff (!rst_n) !(snoop_grant && dma_grant));
  header_of_grant: assert property (@(posedge clk) disable iff (!rst_n) !send || (prefer_snoop == snoop_grant));
  dma_valid_is_claimed: assert property (@(posedge clk) disable iff (!rst_n) !dma_valid || dma_claim);
  write_line_held: assert property (@(posedge clk) disable iff (!rst_n) !(dma_grant && dma_op == LK_DMA_WRITE) || dma_line_ready);

endmodule
