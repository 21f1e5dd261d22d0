// Answer slots for snoop or DMA lookups, reserved before each lookup and drained in the order reserved.
module spm_answer
  import spm_pkg::*;
  import spm_top_pkg::*;
#(
  parameter logic TAG_HIGH = 1'b0,
  parameter int INFO_BITS = 8
) (
  input  logic clk,
  input  logic rst_n,

  // RESERVATION
  output logic slot_free,
  output logic [1:0] slot,
  input  logic reserve,
  input  logic [INFO_BITS-1:0] reserve_info,

  // HIT RESULT
  input  logic resolve_valid,
  input  logic [LK_TAG_BITS-1:0] resolve_tag,
  input  logic [BANKS-1:0] resolve_hit,

  // BANK ANSWERS
  input  lookup_answer_t [BANKS-1:0] answer,

  // OLDEST SLOT
  output logic head_valid,
  output logic head_beat,
  output logic head_nohit,
  output logic [1:0] head_status,
  output logic [WORDS-1:0] head_mask,
  output logic [BEAT_BITS-1:0] head_data,
  output logic [INFO_BITS-1:0] head_info,
  output logic head_follows,
  input  logic head_take,
  input  logic head_last
);

  localparam int SLOTS = ANSWER_SLOTS;

  logic [SLOTS-1:0] used_q;
  logic [SLOTS-1:0] resolved_q;
  logic [SLOTS-1:0] nohit_q;
  logic [SLOTS-1:0][BANKS-1:0] bank_q;
  logic [SLOTS-1:0][1:0] stored_q;
  logic [SLOTS-1:0][1:0] status_q;
  logic [SLOTS-1:0][WORDS-1:0] mask_q;
  logic [SLOTS-1:0][1:0][BEAT_BITS-1:0] data_q;
  logic [SLOTS-1:0][INFO_BITS-1:0] info_q;
  logic [1:0] head_q;
  logic [1:0] tail_q;
  logic head_beat_q;
  logic [2:0] count_q;
  lookup_answer_t [SLOTS-1:0] slot_answer;
  logic [SLOTS-1:0] arrive;
  logic [SLOTS-1:0] arrive_beat;
  logic [SLOTS-1:0][1:0] arrive_status;
  logic [SLOTS-1:0][WORDS-1:0] arrive_mask;
  logic [SLOTS-1:0][BEAT_BITS-1:0] arrive_data;
  logic [BANKS-1:0] head_bank;
  logic [BEAT_BITS-1:0] head_answer_data;
  logic head_stored;
  logic head_bypass;
  logic head_resolved_nohit;
  logic head_first_arriving;
  logic free_head;

  // ARRIVING BEATS
  // A slot learns its bank when the hit result comes, and the bank answers at least two cycles later,
  // so each slot takes the beats of its own bank through a multiplexer that registers select. Only
  // the valid and the tag of the arriving beat then decide, and not its data.
  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      slot_answer[index] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        slot_answer[index] = slot_answer[index] | (answer[bank] & {$bits(lookup_answer_t){bank_q[index][bank]}});
      end
      arrive[index] = resolved_q[index] & slot_answer[index].valid & (slot_answer[index].tag == {TAG_HIGH, 2'(index)});
      arrive_beat[index] = slot_answer[index].beat;
      arrive_status[index] = slot_answer[index].status;
      arrive_mask[index] = slot_answer[index].mask;
      arrive_data[index] = slot_answer[index].data;
    end
  end

  // HEAD BANK
  assign head_bank = bank_q[head_q];

  always_comb begin
    head_answer_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      head_answer_data = head_answer_data | (answer[bank].data & {BEAT_BITS{head_bank[bank]}});
    end
  end

  // OLDEST SLOT
  // A beat for the oldest slot goes straight to the consumer when its bank is known, and is also written into the slot.
  assign head_stored = stored_q[head_q][head_beat_q];
  assign head_resolved_nohit = resolved_q[head_q] & nohit_q[head_q];
  assign head_bypass = resolved_q[head_q] & ~nohit_q[head_q] & arrive[head_q] & (arrive_beat[head_q] == head_beat_q);
  assign head_first_arriving = ~head_beat_q & ~stored_q[head_q][0] & head_bypass;

  assign head_valid = used_q[head_q] & (head_resolved_nohit | head_stored | head_bypass);
  assign head_beat = head_beat_q;
  assign head_nohit = head_resolved_nohit;
  assign head_status = head_resolved_nohit ? LKR_NACK : (head_first_arriving ? arrive_status[head_q] : status_q[head_q]);
  assign head_mask = head_resolved_nohit ? '0 : (head_first_arriving ? arrive_mask[head_q] : mask_q[head_q]);
  assign head_data = head_resolved_nohit ? '0 : (head_stored ? data_q[head_q][head_beat_q] : head_answer_data);
  assign head_info = info_q[head_q];
  assign head_follows = stored_q[head_q][1] | (arrive[head_q] & arrive_beat[head_q]) | head_first_arriving;

  assign free_head = head_take & head_last;
  assign slot_free = count_q != 3'(SLOTS);
  assign slot = tail_q;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      head_beat_q <= 1'b0;
      count_q <= '0;
    end else begin
      if (reserve) begin
        tail_q <= tail_q + 1'b1;
      end
      if (free_head) begin
        head_q <= head_q + 1'b1;
      end
      if (head_take) begin
        head_beat_q <= ~head_last;
      end
      case ({reserve, free_head})
        2'b10: count_q <= count_q + 1'b1;
        2'b01: count_q <= count_q - 1'b1;
        default: count_q <= count_q;
      endcase
    end
  end

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
      resolved_q <= '0;
      stored_q <= '0;
    end else begin
      for (int index = 0; index < SLOTS; index++) begin
        if (reserve && tail_q == 2'(index)) begin
          used_q[index] <= 1'b1;
          resolved_q[index] <= 1'b0;
          stored_q[index] <= '0;
        end else begin
          if (free_head && head_q == 2'(index)) begin
            used_q[index] <= 1'b0;
          end
          if (resolve_valid && resolve_tag == {TAG_HIGH, 2'(index)}) begin
            resolved_q[index] <= 1'b1;
          end
          if (arrive[index]) begin
            stored_q[index][arrive_beat[index]] <= 1'b1;
          end
        end
      end
    end
  end

  // SLOT CONTENTS
  always_ff @(posedge clk) begin
    for (int index = 0; index < SLOTS; index++) begin
      if (resolve_valid && resolve_tag == {TAG_HIGH, 2'(index)}) begin
        nohit_q[index] <= ~|resolve_hit;
        bank_q[index] <= resolve_hit;
      end
      if (reserve && tail_q == 2'(index)) begin
        info_q[index] <= reserve_info;
      end
      if (arrive[index]) begin
        data_q[index][arrive_beat[index]] <= arrive_data[index];
      end
      if (arrive[index] && !arrive_beat[index]) begin
        status_q[index] <= arrive_status[index];
        mask_q[index] <= arrive_mask[index];
      end
    end
  end

  // CHECKS
  one_bank_hits: assert property (@(posedge clk) disable iff (!rst_n) !resolve_valid || ((resolve_hit & (resolve_hit - 1'b1)) == '0));
  take_only_valid: assert property (@(posedge clk) disable iff (!rst_n) !head_take || head_valid);
  reserve_only_free: assert property (@(posedge clk) disable iff (!rst_n) !reserve || slot_free);
  answer_only_used: assert property (@(posedge clk) disable iff (!rst_n) (arrive & ~used_q) == '0);
  for (genvar index = 0; index < SLOTS; index++) begin : per_slot_check
    for (genvar bank = 0; bank < BANKS; bank++) begin : per_bank_check
      answer_from_hit_bank: assert property (@(posedge clk) disable iff (!rst_n)
        !(answer[bank].valid && answer[bank].tag == {TAG_HIGH, 2'(index)}) || (resolved_q[index] && bank_q[index][bank]));
    end
  end

endmodule
