// Arbiter that merges the four bank queues onto the L2 request channel.
module spm_map_arbiter
  import spm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // BANK QUEUES
  input  logic [BANKS-1:0][2:0] queue_count,
  input  logic [BANKS-1:0][1:0] head_kind,
  input  logic [BANKS-1:0][4:0] head_tag,
  input  logic [BANKS-1:0][PA_LINE_BITS-1:0] head_addr,
  input  logic [BANKS-1:0][WORDS-1:0] head_mask,
  input  logic [BANKS-1:0][MAP_BITS-1:0] head_map,
  input  logic [BANKS-1:0][BEAT_BITS-1:0] head_data,
  input  logic [BANKS-1:0] head_epoch,
  output logic [BANKS-1:0] pop,

  // HANDOVERS FROM THE ARRIVAL REGISTERS
  input  logic [BANKS-1:0] handed_register,
  input  logic [BANKS-1:0] handed_epoch,
  input  logic [BANKS-1:0] handed_writeback,

  // L2 REQUEST CHANNEL
  output logic fab_req_valid,
  output logic [HDR_BITS-1:0] fab_req_hdr,
  output logic [BEAT_BITS-1:0] fab_req_data,
  input  logic fab_req_credit,
  input  logic fab_ack_valid,
  input  logic [2:0] fab_ack_kind,
  input  logic [TID_BITS-1:0] fab_ack_tid,

  // OUTSTANDING MESSAGES
  output logic epoch,
  input  logic epoch_flip,
  output logic older_registers,
  output logic writebacks_pending,

  // DIRTY COUNTS
  output logic register_sent,
  output logic [MAP_BITS-1:0] register_sent_map
);

  localparam int SEQUENCES = 128;

  logic credit_in;
  logic [7:0] credits;
  logic [7:0] credits_sum;
  logic credits_one;
  logic credits_two;
  logic ack_valid;
  logic [2:0] ack_kind;
  logic [TID_BITS-1:0] ack_tid;

  logic [BANKS-1:0] eligible;
  logic [BANKS-1:0] rotated;
  logic [1:0] priority_bank;
  logic [1:0] pick;
  logic grant;
  logic [1:0] grant_bank;
  logic second_beat;
  logic [1:0] second_bank;
  logic starts_writeback;

  logic [6:0] sequence_number;
  logic [6:0] sequence_following;
  logic sequence_free;
  logic free_after_hold;
  logic free_after_send;
  logic [SEQUENCES-1:0] tid_busy;
  logic [SEQUENCES-1:0] tid_epoch;
  logic send_register;
  logic register_ack;
  logic writeback_ack;
  logic ack_epoch;
  logic ack_even;
  logic ack_odd;

  logic [2:0] handed_even;
  logic [2:0] handed_odd;
  logic [2:0] handed_writebacks;
  logic [8:0] registers_even;
  logic [8:0] registers_odd;
  logic [11:0] writebacks;

  l2_hdr_t header;
  logic [BEAT_BITS-1:0] fab_data_next;
  logic [MAP_BITS-1:0] sent_map_next;

  // INPUT REGISTERS
  // The router's credits arrive from the first cycle after reset, so their register has none.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= fab_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    credit_in <= fab_req_credit;
    ack_kind <= fab_ack_kind;
    ack_tid <= fab_ack_tid;
  end

  // ELIGIBLE QUEUES
  // A WRITEBACK starts only with both beats queued and two credits, so its beats leave back to back.
  // Every term is a register, because the choice still has to steer the wide beat into the output register.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      case (head_kind[b])
        MU_READ: eligible[b] = (queue_count[b] != '0) && credits_one;
        MU_REGISTER: eligible[b] = (queue_count[b] != '0) && credits_one && sequence_free;
        MU_WRITEBACK: eligible[b] = (queue_count[b] >= 3'd2) && credits_two;
        default: eligible[b] = 1'b0;
      endcase
    end
  end

  // ROUND ROBIN
  always_comb begin
    for (int i = 0; i < BANKS; i++) begin
      rotated[i] = eligible[2'(i) + priority_bank];
    end
    pick = priority_bank + 2'd3;
    for (int i = BANKS - 1; i >= 0; i--) begin
      if (rotated[i]) begin
        pick = priority_bank + 2'(i);
      end
    end
  end

  assign grant = second_beat || (|eligible);
  assign grant_bank = second_beat ? second_bank : pick;
  assign starts_writeback = !second_beat && (head_kind[pick] == MU_WRITEBACK);
  assign send_register = grant && !second_beat && (head_kind[pick] == MU_REGISTER);

  always_comb begin
    pop = '0;
    pop[grant_bank] = grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_bank <= 2'd0;
      second_beat <= 1'b0;
    end else begin
      second_beat <= grant && starts_writeback;
      if (grant && !second_beat) begin
        priority_bank <= pick + 2'd1;
        second_bank <= pick;
      end
    end
  end

  // CREDITS
  // The two thresholds that the choice reads are kept in registers beside the count.
  assign credits_sum = credits + {7'd0, credit_in};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      credits_one <= 1'b0;
      credits_two <= 1'b0;
    end else if (grant) begin
      credits <= credits_sum - 8'd1;
      credits_one <= (credits_sum >= 8'd2);
      credits_two <= (credits_sum >= 8'd3);
    end else begin
      credits <= credits_sum;
      credits_one <= (credits_sum != '0);
      credits_two <= (credits_sum >= 8'd2);
    end
  end

  // HEADER
  // The granted queue is one-hot in pop, so the beat is gathered with an AND-OR rather than a
  // multiplexer behind the encoded bank number.
  always_comb begin
    header = '0;
    fab_data_next = '0;
    sent_map_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (pop[b]) begin
        header.kind = header.kind | {1'b0, head_kind[b]};
        header.tid = header.tid | ((head_kind[b] == MU_REGISTER) ? {1'b1, sequence_number} : {1'b0, 2'(b), head_tag[b]});
        header.addr = header.addr | head_addr[b];
        header.mask = header.mask | head_mask[b];
        header.map = header.map | ((head_kind[b] == MU_REGISTER) ? head_map[b] : '0);
        fab_data_next = fab_data_next | head_data[b];
        sent_map_next = sent_map_next | head_map[b];
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_req_valid <= 1'b0;
      register_sent <= 1'b0;
    end else begin
      fab_req_valid <= grant;
      register_sent <= send_register;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      fab_req_hdr <= header;
      fab_req_data <= fab_data_next;
      register_sent_map <= sent_map_next;
    end
  end

  // REGISTER TRANSACTION IDS
  // A REGISTER takes the next sequence number only once that number's acknowledgement is back, so every
  // outstanding REGISTER has its own tid even when the L2 answers out of order.
  assign register_ack = ack_valid && (ack_kind == MSG_REG_ACK);
  assign writeback_ack = ack_valid && (ack_kind == MSG_WB_ACK);
  assign ack_epoch = tid_epoch[ack_tid[6:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= '0;
      tid_busy <= '0;
    end else begin
      if (send_register) begin
        sequence_number <= sequence_following;
      end
      for (int i = 0; i < SEQUENCES; i++) begin
        if (send_register && sequence_number == 7'(i)) begin
          tid_busy[i] <= 1'b1;
        end else if (register_ack && ack_tid[6:0] == 7'(i)) begin
          tid_busy[i] <= 1'b0;
        end
      end
    end
  end

  // NEXT SEQUENCE NUMBER FREE
  // Whether the sequence number of the next cycle is free is decided a cycle ahead for both outcomes of
  // this cycle's choice, so the choice reads a register instead of a 128-way selection.
  assign sequence_following = sequence_number + 7'd1;
  assign free_after_hold = !tid_busy[sequence_number] || (register_ack && ack_tid[6:0] == sequence_number);
  assign free_after_send = !tid_busy[sequence_following] || (register_ack && ack_tid[6:0] == sequence_following);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_free <= 1'b1;
    end else begin
      sequence_free <= send_register ? free_after_send : free_after_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (send_register) begin
      tid_epoch[sequence_number] <= head_epoch[pick];
    end
  end

  // OUTSTANDING REGISTERS BY EPOCH
  // A REGISTER counts from the cycle its bank hands it over until its REG_ACK. Those handed before the
  // bank finished its phase sweep carry the current epoch, which the phase end waits to drain. The
  // handovers come from the queues' arrival registers, because the bank inputs arrive late in the cycle.
  // An acknowledgement's epoch comes from a 128-way selection, so it is registered and counted one cycle
  // after the acknowledgement. The entry is read before its sequence number can be sent again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_even <= 1'b0;
      ack_odd <= 1'b0;
    end else begin
      ack_even <= register_ack && !ack_epoch;
      ack_odd <= register_ack && ack_epoch;
    end
  end

  always_comb begin
    handed_odd = '0;
    handed_even = '0;
    handed_writebacks = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (handed_register[b] && handed_epoch[b]) begin
        handed_odd = handed_odd + 3'd1;
      end
      if (handed_register[b] && !handed_epoch[b]) begin
        handed_even = handed_even + 3'd1;
      end
      if (handed_writeback[b]) begin
        handed_writebacks = handed_writebacks + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
      registers_even <= '0;
      registers_odd <= '0;
      writebacks <= '0;
    end else begin
      if (epoch_flip) begin
        epoch <= !epoch;
      end
      registers_even <= registers_even + {6'd0, handed_even} - {8'd0, ack_even};
      registers_odd <= registers_odd + {6'd0, handed_odd} - {8'd0, ack_odd};
      writebacks <= writebacks + {9'd0, handed_writebacks} - {11'd0, writeback_ack};
    end
  end

  assign older_registers = epoch ? (registers_odd != '0) : (registers_even != '0);
  assign writebacks_pending = (writebacks != '0);

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && credit_in)
      assert (credits != 8'hff);
    if (rst_n && register_ack)
      assert (ack_tid[7] && tid_busy[ack_tid[6:0]]);
  end

endmodule
