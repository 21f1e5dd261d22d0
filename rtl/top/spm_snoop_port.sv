// L2 snoop channels: the snoop input register and queue, their lookups, and the snoop response output register.
module spm_snoop_port
  import spm_pkg::*;
  import spm_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic credit_rst_n,
  input  logic sys_ready,

  // L2 SNOOP CHANNEL
  input  logic l2_snp_valid,
  input  logic [HDR_BITS-1:0] l2_snp_hdr,
  output logic l2_snp_credit,

  // L2 SNOOP RESPONSE CHANNEL
  output logic l2_snprsp_valid,
  output logic [HDR_BITS-1:0] l2_snprsp_hdr,
  output logic [BEAT_BITS-1:0] l2_snprsp_data,
  input  logic l2_snprsp_credit,

  // LOOKUPS
  output logic lk_valid,
  output logic lk_waiting,
  output logic [1:0] lk_op,
  output logic [PA_LINE_BITS-1:0] lk_addr,
  output logic [WORDS-1:0] lk_mask,
  output logic [1:0] lk_slot,
  input  logic lk_grant,
  input  logic resolve_valid,
  input  logic [LK_TAG_BITS-1:0] resolve_tag,
  input  logic [BANKS-1:0] resolve_hit,
  input  lookup_answer_t [BANKS-1:0] answer
);

  localparam int INFO_BITS = TID_BITS + PA_LINE_BITS;
  localparam int SNOOP_BITS = 3 + TID_BITS + PA_LINE_BITS + WORDS;

  typedef struct packed {
    logic [2:0]              kind;
    logic [TID_BITS-1:0]     tid;
    logic [PA_LINE_BITS-1:0] addr;
    logic [WORDS-1:0]        mask;
  } snoop_t;

  l2_hdr_t header;
  snoop_t incoming;
  logic queued;
  snoop_t queue_head;
  snoop_t candidate;
  logic slot_free;
  logic head_valid;
  logic head_beat;
  logic head_nohit;
  logic [1:0] head_status;
  logic [WORDS-1:0] head_mask;
  logic [BEAT_BITS-1:0] head_data;
  logic [INFO_BITS-1:0] head_info;
  logic head_follows;
  logic head_take;
  logic head_last;
  logic data_answer;
  logic credit_in_q;
  logic [SNPRSP_CREDIT_BITS-1:0] credits;
  logic [2:0] kind;
  logic rsp_valid_q;
  l2_hdr_t rsp_hdr_q;
  logic [BEAT_BITS-1:0] rsp_data_q;

  // SNOOP QUEUE
  // A snoop that finds the queue empty and its lookup free goes straight into the lookup registers, which then act
  // as its input register. Otherwise the queue entries beside the pins take it. With four credits a push always fits.
  assign header = l2_snp_hdr;
  assign incoming.kind = header.kind;
  assign incoming.tid = header.tid;
  assign incoming.addr = header.addr;
  assign incoming.mask = header.mask;

  spm_queue #(
    .DEPTH(SNOOP_CREDITS),
    .WIDTH(SNOOP_BITS)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(l2_snp_valid & (queued | ~lk_grant)),
    .push_data(incoming),
    .pop(queued & lk_grant),
    .nonempty(queued),
    .head(queue_head)
  );

  assign candidate = queued ? queue_head : incoming;

  // LOOKUP REQUEST
  assign lk_valid = (queued | l2_snp_valid) & slot_free;
  assign lk_waiting = queued & slot_free;
  assign lk_op = (candidate.kind == MSG_REVOKE) ? LK_REVOKE : LK_FWD_READ;
  assign lk_addr = candidate.addr;
  assign lk_mask = candidate.mask;

  // SNOOP CREDITS
  spm_credit_grant #(
    .INITIAL(SNOOP_CREDITS),
    .WIDTH(3)
  ) u_snoop_credit (
    .clk(clk),
    .rst_n(rst_n),
    .ready(sys_ready),
    .freed(lk_grant),
    .credit(l2_snp_credit)
  );

  // ANSWER SLOTS
  spm_answer #(
    .TAG_HIGH(1'b0),
    .INFO_BITS(INFO_BITS)
  ) u_answer (
    .clk(clk),
    .rst_n(rst_n),
    .slot_free(slot_free),
    .slot(lk_slot),
    .reserve(lk_grant),
    .reserve_info({candidate.tid, candidate.addr}),
    .resolve_valid(resolve_valid),
    .resolve_tag(resolve_tag),
    .resolve_hit(resolve_hit),
    .answer(answer),
    .head_valid(head_valid),
    .head_beat(head_beat),
    .head_nohit(head_nohit),
    .head_status(head_status),
    .head_mask(head_mask),
    .head_data(head_data),
    .head_info(head_info),
    .head_follows(head_follows),
    .head_take(head_take),
    .head_last(head_last)
  );

  // SNOOP RESPONSE CREDITS
  // The router grants these from the first cycle after rst_n rises, so the input register has no reset
  // and the counter leaves reset on the edge that the first of them reaches it, ahead of this port.
  always_ff @(posedge clk) begin
    credit_in_q <= l2_snprsp_credit;
  end

  spm_credit_count #(
    .WIDTH(SNPRSP_CREDIT_BITS)
  ) u_snprsp_credit (
    .clk(clk),
    .rst_n(credit_rst_n),
    .credit(credit_in_q),
    .spend(head_take),
    .count(credits),
    .available()
  );

  // ANSWER SELECTION
  // SNP_DATA starts only with two credits and its second beat due next cycle, so its beats leave back to back.
  assign data_answer = ~head_nohit & (head_status == LKR_DATA);
  assign head_take = head_valid & (head_beat ? 1'b1 : (data_answer ? ((credits >= SNPRSP_CREDIT_BITS'(2)) & head_follows) : (credits != '0)));
  assign head_last = head_beat | ~data_answer;

  always_comb begin
    case (head_status)
      LKR_DATA: kind = MSG_SNP_DATA;
      LKR_ACK:  kind = MSG_SNP_ACK;
      default:  kind = MSG_SNP_NACK;
    endcase
  end

  // SNOOP RESPONSE OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= head_take;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take && !head_beat) begin
      rsp_hdr_q.kind <= kind;
      rsp_hdr_q.tid <= head_info[INFO_BITS-1 -: TID_BITS];
      rsp_hdr_q.addr <= head_info[PA_LINE_BITS-1:0];
      rsp_hdr_q.mask <= head_mask;
      rsp_hdr_q.map <= '0;
    end
    if (head_take) begin
      rsp_data_q <= head_data;
    end
  end

  assign l2_snprsp_valid = rsp_valid_q;
  assign l2_snprsp_hdr = rsp_hdr_q;
  assign l2_snprsp_data = rsp_data_q;

  // CHECKS
  second_beat_follows: assert property (@(posedge clk) disable iff (!rst_n) !$past(head_take && !head_last) || head_take);

endmodule
