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

  // ENQUEUED MESSAGES
  input  logic [BANKS-1:0] enqueue_register,
  input  logic [BANKS-1:0] enqueue_epoch,
  input  logic [BANKS-1:0] enqueue_writeback,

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
  logic [SEQUENCES-1:0] tid_busy;
  logic [SEQUENCES-1:0] tid_epoch;
  logic send_register;
  logic register_ack;
  logic writeback_ack;
  logic ack_epoch;

  logic [BANKS-1:0] handed_register;
  logic [BANKS-1:0] handed_epoch;
  logic [BANKS-1:0] handed_writeback;
  logic [2:0] handed_even;
  logic [2:0] handed_odd;
  logic [2:0] handed_writebacks;
  logic [8:0] registers_even;
  logic [8:0] registers_odd;
  logic [11:0] writebacks;

  l2_hdr_t header;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      credit_in <= fab_req_credit;
      ack_valid <= fab_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_kind <= fab_ack_kind;
    ack_tid <= fab_ack_tid;
  end

  // ELIGIBLE QUEUES
  // A WRITEBACK starts only with both beats queued and two credits, so its beats leave back to back.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      case (head_kind[b])
        MU_READ: eligible[b] = (queue_count[b] != '0) && (credits != '0);
        MU_REGISTER: eligible[b] = (queue_count[b] != '0) && (credits != '0) && !tid_busy[sequence_number];
        MU_WRITEBACK: eligible[b] = (queue_count[b] >= 3'd2) && (credits >= 8'd2);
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + {7'd0, credit_in} - {7'd0, grant};
    end
  end

  // HEADER
  always_comb begin
    header.kind = {1'b0, head_kind[grant_bank]};
    header.tid = (head_kind[grant_bank] == MU_REGISTER) ? {1'b1, sequence_number} : {1'b0, grant_bank, head_tag[grant_bank]};
    header.addr = head_addr[grant_bank];
    header.mask = head_mask[grant_bank];
    header.map = (head_kind[grant_bank] == MU_REGISTER) ? head_map[grant_bank] : '0;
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
      fab_req_data <= head_data[grant_bank];
      register_sent_map <= head_map[grant_bank];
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
        sequence_number <= sequence_number + 7'd1;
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

  always_ff @(posedge clk) begin
    if (send_register) begin
      tid_epoch[sequence_number] <= head_epoch[pick];
    end
  end

  // OUTSTANDING REGISTERS BY EPOCH
  // A REGISTER counts from the cycle its bank hands it over until its REG_ACK. Those handed before the
  // bank finished its phase sweep carry the current epoch, which the phase end waits to drain. Handovers
  // are registered before they are counted, because the bank inputs arrive late in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handed_register <= '0;
      handed_writeback <= '0;
    end else begin
      handed_register <= enqueue_register;
      handed_writeback <= enqueue_writeback;
    end
  end

  always_ff @(posedge clk) begin
    handed_epoch <= enqueue_epoch;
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
      registers_even <= registers_even + {6'd0, handed_even} - {8'd0, register_ack && !ack_epoch};
      registers_odd <= registers_odd + {6'd0, handed_odd} - {8'd0, register_ack && ack_epoch};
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
