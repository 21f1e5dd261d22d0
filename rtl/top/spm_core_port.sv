// One core port: request registers with a skid entry beside the pins, and the response output register.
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
  output logic accepting,

  // FROM THE CROSSBAR
  input  logic xb_rsp_valid,
  input  core_response_t xb_rsp
);

  logic ready_q;
  logic head_valid_q;
  logic skid_valid_q;
  logic [BANKS-1:0] head_bank_q;
  logic [BANKS-1:0] skid_bank_q;
  core_request_t head_q;
  core_request_t skid_q;
  logic push;
  core_request_t incoming;
  logic [BANKS-1:0] incoming_bank;
  logic head_load_incoming;
  logic head_load_skid;
  logic skid_load;
  logic head_valid_next;
  logic skid_valid_next;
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

  always_comb begin
    incoming_bank = '0;
    incoming_bank[req_offset[9:8]] = 1'b1;
  end

  // HEAD AND SKID
  assign head_load_skid = head_pop & skid_valid_q;
  assign head_load_incoming = push & (head_pop ? ~skid_valid_q : ~head_valid_q);
  assign skid_load = push & ~head_load_incoming;
  assign head_valid_next = head_pop ? (skid_valid_q | push) : (head_valid_q | push);
  assign skid_valid_next = skid_load | (skid_valid_q & ~head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= accept_enable & ~skid_valid_next;
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load_incoming) begin
      head_q <= incoming;
      head_bank_q <= incoming_bank;
    end else if (head_load_skid) begin
      head_q <= skid_q;
      head_bank_q <= skid_bank_q;
    end
    if (skid_load) begin
      skid_q <= incoming;
      skid_bank_q <= incoming_bank;
    end
  end

  assign req_ready = ready_q;
  assign head_valid = head_valid_q;
  assign head_bank = head_bank_q;
  assign head_request = head_q;
  assign holding = head_valid_q | skid_valid_q;
  assign accepting = push;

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
  pop_only_head: assert property (@(posedge clk) disable iff (!rst_n) !head_pop || head_valid_q);
  skid_never_overflows: assert property (@(posedge clk) disable iff (!rst_n) !skid_load || !skid_valid_q || head_pop);

endmodule
