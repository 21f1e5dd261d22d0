// Response side of the crossbar: response slots for each bank and a round-robin choice of a bank for each core.
module spm_xbar_rsp
  import spm_pkg::*;
  import spm_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // BANKS
  input  logic [BANKS-1:0] bank_ready,
  input  logic [BANKS-1:0] bank_valid,
  input  logic [BANKS-1:0][1:0] bank_core,
  input  core_response_t [BANKS-1:0] bank_response,
  output logic [BANKS-1:0] bank_credit,

  // CORE PORTS
  output logic [CORES-1:0] core_valid,
  output core_response_t [CORES-1:0] core_response
);

  localparam int RESPONSE_BITS = $bits(core_response_t);
  localparam int SLOT_BITS = 2 + RESPONSE_BITS;
  localparam int POINTER_BITS = $clog2(RSP_SLOTS);
  localparam logic [POINTER_BITS-1:0] LAST_SLOT = POINTER_BITS'(RSP_SLOTS - 1);

  logic [BANKS-1:0] ready_q;
  logic [BANKS-1:0] offer;
  logic [BANKS-1:0][1:0] offer_core;
  logic [BANKS-1:0][RESPONSE_BITS-1:0] offer_response;
  logic [BANKS-1:0] taken;
  logic [CORES-1:0][BANKS-1:0] grant;

  // BANK READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= bank_ready;
    end
  end

  // RESPONSE SLOTS
  // Every response from a bank lands in a slot beside the crossbar, and arbitration reads the slots alone,
  // so the wire from a far bank ends in a register. The slot under the write pointer takes the bank's
  // pins in every cycle unless all slots are full, and the bank's valid moves only the pointer, so it
  // reaches no register's enable. The credits bound the responses held to the number of slots, so a
  // response never arrives while they are full.
  for (genvar bank = 0; bank < BANKS; bank++) begin : per_bank
    logic [RSP_SLOTS-1:0][SLOT_BITS-1:0] slot_q;
    logic [POINTER_BITS-1:0] read_q;
    logic [POINTER_BITS-1:0] write_q;
    logic [POINTER_BITS:0] count_q;
    logic full;
    logic [SLOT_BITS-1:0] head_slot;

    assign full = count_q == (POINTER_BITS + 1)'(RSP_SLOTS);
    assign head_slot = slot_q[read_q];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_q <= '0;
        write_q <= '0;
        count_q <= '0;
      end else begin
        if (bank_valid[bank]) begin
          write_q <= (write_q == LAST_SLOT) ? '0 : write_q + 1'b1;
        end
        if (taken[bank]) begin
          read_q <= (read_q == LAST_SLOT) ? '0 : read_q + 1'b1;
        end
        case ({bank_valid[bank], taken[bank]})
          2'b10: count_q <= count_q + 1'b1;
          2'b01: count_q <= count_q - 1'b1;
          default: count_q <= count_q;
        endcase
      end
    end

    for (genvar slot = 0; slot < RSP_SLOTS; slot++) begin : per_slot
      always_ff @(posedge clk) begin
        if (write_q == POINTER_BITS'(slot) && !full) begin
          slot_q[slot] <= {bank_core[bank], bank_response[bank]};
        end
      end
    end

    assign offer[bank] = count_q != '0;
    assign offer_core[bank] = head_slot[SLOT_BITS-1 -: 2];
    assign offer_response[bank] = head_slot[RESPONSE_BITS-1:0];

    spm_credit_grant #(
      .INITIAL(RSP_SLOTS),
      .WIDTH(3)
    ) u_credit (
      .clk(clk),
      .rst_n(rst_n),
      .ready(ready_q[bank]),
      .freed(taken[bank]),
      .credit(bank_credit[bank])
    );

    // CHECKS
    slot_free_for_arrival: assert property (@(posedge clk) disable iff (!rst_n) !bank_valid[bank] || !full);
  end

  // ARBITRATION AND MUX FOR EACH CORE
  for (genvar core = 0; core < CORES; core++) begin : per_core
    logic [BANKS-1:0] request;
    logic [RESPONSE_BITS-1:0] selected;
    logic valid_q;
    core_response_t response_q;

    for (genvar bank = 0; bank < BANKS; bank++) begin : per_bank
      assign request[bank] = offer[bank] & (offer_core[bank] == 2'(core));
    end

    spm_rr_arbiter #(
      .N(BANKS)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request),
      .grant(grant[core])
    );

    always_comb begin
      selected = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        selected = selected | (offer_response[bank] & {RESPONSE_BITS{grant[core][bank]}});
      end
    end

    // CROSSBAR RESPONSE REGISTER
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= |grant[core];
      end
    end

    always_ff @(posedge clk) begin
      if (|grant[core]) begin
        response_q <= selected;
      end
    end

    assign core_valid[core] = valid_q;
    assign core_response[core] = response_q;
  end

  // BANKS SERVED
  always_comb begin
    taken = '0;
    for (int core = 0; core < CORES; core++) begin
      taken = taken | grant[core];
    end
  end

endmodule
