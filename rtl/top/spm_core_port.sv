// One core port: two request entries beside the pins, and the response output register.
module spm_core_port
  import spm_pkg::*;
  import spm_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic accept_enable,

  // REQUEST PINS
  input  logic req_valid,
  output logic req_ready,
  input  logic req_write,
  input  logic [OFFSET_BITS-1:0] req_offset,
  input  logic [MAP_BITS-1:0] req_map,
  input  logic [ID_BITS-1:0] req_id,
  input  logic [LINE_BITS-1:0] req_wdata,
  input  logic [BE_BITS-1:0] req_be,

  // RESPONSE PINS
  output logic rsp_valid,
  output logic [ID_BITS-1:0] rsp_id,
  output logic rsp_err,
  output logic [LINE_BITS-1:0] rsp_rdata,

  // TOWARDS THE CROSSBAR
  output logic head_valid,
  output logic [BANKS-1:0] head_bank,
  output core_request_t head_request,
  input  logic head_pop,
  output logic holding,
  output logic ready,

  // FROM THE CROSSBAR
  input  logic xb_rsp_valid,
  input  core_response_t xb_rsp
);

  logic ready_q;
  logic push;
  core_request_t incoming;
  logic [1:0] incoming_bank;
  logic [1:0] entry_valid_q;
  core_request_t [1:0] entry_q;
  logic [1:0][1:0] entry_bank_q;
  logic read_q;
  logic write_q;
  logic [1:0] entry_valid_next;
  logic rsp_valid_q;
  core_response_t rsp_q;

  // INCOMING REQUEST
  assign push = req_valid & ready_q;
  assign incoming.write = req_write;
  assign incoming.line = {req_offset[16:10], req_offset[7:6]};
  assign incoming.map = req_map;
  assign incoming.id = req_id;
  assign incoming.wdata = req_wdata;
  assign incoming.be = req_be;
  assign incoming_bank = req_offset[9:8];

  // REQUEST ENTRIES
  // The pins are written into the entry under the write pointer in every cycle in which req_ready is
  // high, whether or not req_valid is, so that the late request pins reach only the valid bits and the
  // pointer and never a register's enable. req_ready is high only while that entry is free.
  always_comb begin
    entry_valid_next = entry_valid_q;
    if (head_pop) begin
      entry_valid_next[read_q] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_q] = 1'b1;
    end
  end

  // This port enters reset two edges after the core, so a core out of a one-cycle reset can have a
  // request taken on the edge on which the port enters it. That request is kept and answered after the
  // sweep, and the entries from before the reset are dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      entry_valid_q <= {push & write_q, push & ~write_q};
      read_q <= push & write_q;
      write_q <= push & ~write_q;
    end else begin
      ready_q <= accept_enable & ~(&entry_valid_next);
      entry_valid_q <= entry_valid_next;
      if (head_pop) begin
        read_q <= ~read_q;
      end
      if (push) begin
        write_q <= ~write_q;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : per_entry
    always_ff @(posedge clk) begin
      if (ready_q && write_q == 1'(entry)) begin
        entry_q[entry] <= incoming;
        entry_bank_q[entry] <= incoming_bank;
      end
    end
  end

  assign req_ready = ready_q;
  assign head_valid = entry_valid_q[read_q];

  always_comb begin
    head_bank = '0;
    head_bank[entry_bank_q[read_q]] = 1'b1;
  end

  assign head_request = entry_q[read_q];
  assign holding = |entry_valid_q;
  assign ready = ready_q;

  // RESPONSE OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= xb_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (xb_rsp_valid) begin
      rsp_q <= xb_rsp;
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_id = rsp_q.id;
  assign rsp_err = rsp_q.err;
  assign rsp_rdata = rsp_q.rdata;

  // CHECKS
  pop_only_head: assert property (@(posedge clk) disable iff (!rst_n) !head_pop || entry_valid_q[read_q]);
  push_only_free: assert property (@(posedge clk) disable iff (!rst_n) !push || !entry_valid_q[write_q]);

endmodule
