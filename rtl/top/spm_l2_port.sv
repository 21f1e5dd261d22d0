// L2 request and response channels: the request output register, the response input register and the fill registers.
module spm_l2_port
  import spm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sys_ready,

  // L2 REQUEST CHANNEL
  output logic l2_req_valid,
  output logic [HDR_BITS-1:0] l2_req_hdr,
  output logic [BEAT_BITS-1:0] l2_req_data,
  input  logic l2_req_credit,

  // L2 RESPONSE CHANNEL
  input  logic l2_rsp_valid,
  input  logic [HDR_BITS-1:0] l2_rsp_hdr,
  input  logic [BEAT_BITS-1:0] l2_rsp_data,
  output logic l2_rsp_credit,

  // MAP UNIT
  input  logic fab_req_valid,
  input  logic [HDR_BITS-1:0] fab_req_hdr,
  input  logic [BEAT_BITS-1:0] fab_req_data,
  output logic fab_req_credit,
  output logic fab_ack_valid,
  output logic [2:0] fab_ack_kind,
  output logic [TID_BITS-1:0] fab_ack_tid,

  // FILL REGISTERS, ONE FOR EACH BANK
  output logic [BANKS-1:0] fill_valid,
  output logic [BANKS-1:0][4:0] fill_tag,
  output logic [BANKS-1:0] fill_beat,
  output logic [BANKS-1:0][BEAT_BITS-1:0] fill_data
);

  logic req_valid_q;
  logic [HDR_BITS-1:0] req_hdr_q;
  logic [BEAT_BITS-1:0] req_data_q;
  logic req_credit_q;
  logic req_credit_map_q;
  l2_hdr_t incoming;
  logic rsp_valid_q;
  logic [2:0] rsp_kind_q;
  logic [TID_BITS-1:0] rsp_tid_q;
  logic [BEAT_BITS-1:0] rsp_data_q;
  logic second_beat_q;
  logic [TID_BITS-1:0] data_tid_q;
  logic first_data;
  logic is_fill;
  logic is_ack;
  logic [TID_BITS-1:0] fill_tid;
  logic ack_valid_q;
  logic [2:0] ack_kind_q;
  logic [TID_BITS-1:0] ack_tid_q;

  // REQUEST OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= fab_req_valid;
    end
  end

  // REQUEST CREDITS
  // The router grants these from the first cycle after rst_n rises, while this port and the map unit are
  // still in reset. They pass two registers without reset here and the map unit's input register, so the
  // first of them reaches the map unit's counter on the edge on which it leaves reset.
  always_ff @(posedge clk) begin
    req_credit_q <= l2_req_credit;
    req_credit_map_q <= req_credit_q;
  end

  always_ff @(posedge clk) begin
    if (fab_req_valid) begin
      req_hdr_q <= fab_req_hdr;
      req_data_q <= fab_req_data;
    end
  end

  assign l2_req_valid = req_valid_q;
  assign l2_req_hdr = req_hdr_q;
  assign l2_req_data = req_data_q;
  assign fab_req_credit = req_credit_map_q;

  // RESPONSE INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= l2_rsp_valid;
    end
  end

  // Only kind and tid of a response header are used.
  assign incoming = l2_rsp_hdr;

  always_ff @(posedge clk) begin
    if (l2_rsp_valid) begin
      rsp_kind_q <= incoming.kind;
      rsp_tid_q <= incoming.tid;
      rsp_data_q <= l2_rsp_data;
    end
  end

  // MESSAGE DECODE
  // The second beat of DATA has no header, so its line buffer comes from the first beat.
  assign first_data = rsp_valid_q & ~second_beat_q & (rsp_kind_q == MSG_DATA);
  assign is_fill = first_data | (rsp_valid_q & second_beat_q);
  assign is_ack = rsp_valid_q & ~second_beat_q & ((rsp_kind_q == MSG_REG_ACK) | (rsp_kind_q == MSG_WB_ACK));
  assign fill_tid = second_beat_q ? data_tid_q : rsp_tid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat_q <= 1'b0;
    end else if (rsp_valid_q) begin
      second_beat_q <= first_data;
    end
  end

  always_ff @(posedge clk) begin
    if (first_data) begin
      data_tid_q <= rsp_tid_q;
    end
  end

  // FILL REGISTERS
  // Each bank has two fill registers of its own, loaded with every beat but valid only for that bank's
  // beats, so the wire to a far bank has a register at both ends, the second beside the bank's pins, and
  // no bank's valid reaches a register's enable.
  for (genvar bank = 0; bank < BANKS; bank++) begin : per_bank
    logic stage_valid_q;
    logic [4:0] stage_tag_q;
    logic stage_beat_q;
    logic [BEAT_BITS-1:0] stage_data_q;
    logic valid_q;
    logic [4:0] tag_q;
    logic beat_q;
    logic [BEAT_BITS-1:0] data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid_q <= 1'b0;
        valid_q <= 1'b0;
      end else begin
        stage_valid_q <= is_fill & (fill_tid[6:5] == 2'(bank));
        valid_q <= stage_valid_q;
      end
    end

    always_ff @(posedge clk) begin
      stage_tag_q <= fill_tid[4:0];
      stage_beat_q <= second_beat_q;
      stage_data_q <= rsp_data_q;
      tag_q <= stage_tag_q;
      beat_q <= stage_beat_q;
      data_q <= stage_data_q;
    end

    assign fill_valid[bank] = valid_q;
    assign fill_tag[bank] = tag_q;
    assign fill_beat[bank] = beat_q;
    assign fill_data[bank] = data_q;
  end

  // ACKNOWLEDGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= is_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (is_ack) begin
      ack_kind_q <= rsp_kind_q;
      ack_tid_q <= rsp_tid_q;
    end
  end

  assign fab_ack_valid = ack_valid_q;
  assign fab_ack_kind = ack_kind_q;
  assign fab_ack_tid = ack_tid_q;

  // RESPONSE CREDITS
  // Every beat leaves the input register in the cycle after it arrives, so its credit returns at once.
  spm_credit_grant #(
    .INITIAL(spm_top_pkg::FILL_CREDITS),
    .WIDTH(4)
  ) u_credit (
    .clk(clk),
    .rst_n(rst_n),
    .ready(sys_ready),
    .freed(rsp_valid_q),
    .credit(l2_rsp_credit)
  );

  // CHECKS
  data_beats_back_to_back: assert property (@(posedge clk) disable iff (!rst_n) !$past(first_data) || rsp_valid_q);
  fill_tid_names_line_buffer: assert property (@(posedge clk) disable iff (!rst_n) !first_data || !rsp_tid_q[7]);

endmodule
