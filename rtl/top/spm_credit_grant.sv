// Credits towards a sender: the initial grant once the logic is ready, then one for each slot freed.
module spm_credit_grant #(
  parameter int INITIAL = 4,
  parameter int WIDTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ready,
  input  logic freed,
  output logic credit
);

  logic granted_q;
  logic [WIDTH-1:0] owed_q;
  logic credit_q;
  logic start;
  logic send;
  logic [WIDTH-1:0] owed_next;

  assign credit = credit_q;
  assign start = ready & ~granted_q;
  assign send = (owed_q != '0) | freed;

  // CREDITS OWED
  always_comb begin
    owed_next = owed_q;
    if (start) begin
      owed_next = owed_next + WIDTH'(INITIAL);
    end
    if (freed) begin
      owed_next = owed_next + 1'b1;
    end
    if (send) begin
      owed_next = owed_next - 1'b1;
    end
  end

  // ONE PULSE A CREDIT
  // A slot freed with nothing owed returns its credit at the next edge; otherwise it waits behind those owed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_q <= 1'b0;
      owed_q <= '0;
      credit_q <= 1'b0;
    end else begin
      granted_q <= granted_q | ready;
      owed_q <= owed_next;
      credit_q <= send;
    end
  end

  // CHECKS
  no_return_before_grant: assert property (@(posedge clk) disable iff (!rst_n) !freed || granted_q);

endmodule
