// Core response buffer, drained towards the crossbar with its credits.
module spm_bank_response
  import spm_pkg::*;
  import spm_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // ACCESS STAGE
  input  logic prepare,
  input  logic push,
  input  logic [1:0] push_core,
  input  logic [ID_BITS-1:0] push_id,
  input  logic push_err,
  input  logic [LINE_BITS-1:0] push_data,
  output logic [2:0] count,

  // CROSSBAR RESPONSES
  output logic xb_rsp_valid,
  output logic [1:0] xb_rsp_core,
  output logic [ID_BITS-1:0] xb_rsp_id,
  output logic xb_rsp_err,
  output logic [LINE_BITS-1:0] xb_rsp_rdata,
  input  logic xb_rsp_credit
);

  localparam int QUEUED = RESPONSES - 1;

  logic [QUEUED-1:0] read_select;
  logic [QUEUED-1:0] write_select;
  logic [1:0] queued;
  logic [1:0] queued_left;
  logic [2:0] count_left;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_left;
  logic [CREDIT_BITS-1:0] credits_next;
  logic credits_remain;
  logic sending;
  logic head_full;
  logic head_free;
  logic head_from_queue;
  logic head_from_push;
  logic head_full_next;
  logic to_queue;
  logic [1:0] slot_core [QUEUED];
  logic [ID_BITS-1:0] slot_id [QUEUED];
  logic slot_err [QUEUED];
  logic [LINE_BITS-1:0] slot_data [QUEUED];
  logic [1:0] queue_core;
  logic [ID_BITS-1:0] queue_id;
  logic queue_err;
  logic [LINE_BITS-1:0] queue_data;

  // HEAD REGISTER
  // The oldest response sits in a register that drives the ports, and the others wait in three
  // slots behind it. A response that finds the head free goes straight into it, so an empty buffer
  // adds no cycle.
  assign head_full = count != '0;
  assign head_free = !head_full || sending;
  assign head_from_queue = head_free && queued != '0;
  assign head_from_push = head_free && queued == '0 && prepare;
  assign head_full_next = (head_full && !sending) || queued != '0 || push;
  assign to_queue = push && !(head_free && queued == '0);

  always_comb begin
    queue_core = '0;
    queue_id = '0;
    queue_err = 1'b0;
    queue_data = '0;
    for (int s = 0; s < QUEUED; s++) begin
      queue_core = queue_core | ({2{read_select[s]}} & slot_core[s]);
      queue_id = queue_id | ({ID_BITS{read_select[s]}} & slot_id[s]);
      queue_err = queue_err | (read_select[s] && slot_err[s]);
      queue_data = queue_data | ({LINE_BITS{read_select[s]}} & slot_data[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_queue) begin
      xb_rsp_core <= queue_core;
      xb_rsp_id <= queue_id;
      xb_rsp_err <= queue_err;
      xb_rsp_rdata <= queue_data;
    end else if (head_from_push) begin
      xb_rsp_core <= push_core;
      xb_rsp_id <= push_id;
      xb_rsp_err <= push_err;
      xb_rsp_rdata <= push_data;
    end
  end

  // SLOTS
  // The issue stage keeps room for every access in flight, so the free slot after the queued ones can
  // be written before the hit is known. The read pointer is one-hot over the three slots, and the
  // slot to write follows from it and the number queued.
  always_comb begin
    case (queued)
      2'd0: write_select = read_select;
      2'd1: write_select = {read_select[QUEUED-2:0], read_select[QUEUED-1]};
      default: write_select = {read_select[0], read_select[QUEUED-1:1]};
    endcase
  end

  for (genvar s = 0; s < QUEUED; s++) begin : g_slot
    logic [1:0] core_q;
    logic [ID_BITS-1:0] id_q;
    logic err_q;
    logic [LINE_BITS-1:0] data_q;

    always_ff @(posedge clk) begin
      if (prepare && !(head_free && queued == '0) && write_select[s]) begin
        core_q <= push_core;
        id_q <= push_id;
        err_q <= push_err;
        data_q <= push_data;
      end
    end

    assign slot_core[s] = core_q;
    assign slot_id[s] = id_q;
    assign slot_err[s] = err_q;
    assign slot_data[s] = data_q;
  end

  // POINTERS AND CREDITS
  // The late push and the credit from the port only choose between two counts.
  assign queued_left = queued - 2'(head_from_queue);
  assign count_left = count - 3'(sending);
  assign credits_left = credits - CREDIT_BITS'(sending);
  assign credits_next = xb_rsp_credit ? credits_left + CREDIT_BITS'(1) : credits_left;
  assign credits_remain = xb_rsp_credit ? credits_left != '1 : credits_left != '0;
  // The port's valid has a copy of its own for the logic inside, so the port register drives the pin alone.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= QUEUED'(1);
      queued <= '0;
      count <= '0;
      credits <= '0;
      sending <= 1'b0;
      xb_rsp_valid <= 1'b0;
    end else begin
      if (head_from_queue)
        read_select <= {read_select[QUEUED-2:0], read_select[QUEUED-1]};
      queued <= to_queue ? queued_left + 2'd1 : queued_left;
      count <= push ? count_left + 3'd1 : count_left;
      credits <= credits_next;
      sending <= head_full_next && credits_remain;
      xb_rsp_valid <= head_full_next && credits_remain;
    end
  end

endmodule
