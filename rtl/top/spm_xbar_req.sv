// Request side of the crossbar: a round-robin choice of a core for each bank and the crossbar registers.
module spm_xbar_req
  import spm_pkg::*;
  import spm_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sys_ready,
  input  logic hold,
  output logic accept_enable,
  output logic drained,

  // CORE PORTS
  input  logic [CORES-1:0] head_valid,
  input  logic [CORES-1:0][BANKS-1:0] head_bank,
  input  core_request_t [CORES-1:0] head_request,
  output logic [CORES-1:0] head_pop,
  input  logic [CORES-1:0] core_holding,
  input  logic [CORES-1:0] core_ready,

  // BANKS
  output logic [BANKS-1:0] bank_valid,
  output logic [BANKS-1:0][1:0] bank_core,
  output core_request_t [BANKS-1:0] bank_request,
  input  logic [BANKS-1:0] bank_credit
);

  localparam int REQUEST_BITS = $bits(core_request_t);

  logic hold_q;
  logic drained_q;
  logic [BANKS-1:0][CORES-1:0] grant;

  // PHASE-END HOLD
  // A core port whose req_ready is low takes no request at the next edge, so the drained state is read
  // from registers alone and not from the late request pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      drained_q <= 1'b0;
    end else begin
      hold_q <= hold;
      drained_q <= hold_q & ~(|core_holding) & ~(|core_ready) & ~(|bank_valid);
    end
  end

  assign accept_enable = sys_ready & ~hold_q;
  assign drained = drained_q;

  // ARBITRATION AND MUX FOR EACH BANK
  for (genvar bank = 0; bank < BANKS; bank++) begin : per_bank
    logic [CORES-1:0] request;
    logic credit_available;
    logic [REQUEST_BITS-1:0] selected;
    logic [1:0] selected_core;
    logic valid_q;
    logic [1:0] core_q;
    core_request_t request_q;

    for (genvar core = 0; core < CORES; core++) begin : per_core
      assign request[core] = head_valid[core] & head_bank[core][bank] & credit_available;
    end

    spm_credit_count #(
      .WIDTH(3)
    ) u_credit (
      .clk(clk),
      .rst_n(rst_n),
      .credit(bank_credit[bank]),
      .spend(|grant[bank]),
      .count(),
      .available(credit_available)
    );

    spm_rr_arbiter #(
      .N(CORES)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request),
      .grant(grant[bank])
    );

    always_comb begin
      selected = '0;
      selected_core = '0;
      for (int core = 0; core < CORES; core++) begin
        selected = selected | (head_request[core] & {REQUEST_BITS{grant[bank][core]}});
        selected_core = selected_core | (2'(core) & {2{grant[bank][core]}});
      end
    end

    // CROSSBAR REGISTER
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= |grant[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (|grant[bank]) begin
        request_q <= selected;
        core_q <= selected_core;
      end
    end

    assign bank_valid[bank] = valid_q;
    assign bank_core[bank] = core_q;
    assign bank_request[bank] = request_q;
  end

  // POP THE GRANTED HEADS
  always_comb begin
    head_pop = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      head_pop = head_pop | grant[bank];
    end
  end

endmodule
