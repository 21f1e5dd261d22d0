// Credits held towards a receiver: a pulse adds one and each transfer spends one.
module spm_credit_count #(
  parameter int WIDTH = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic credit,
  input  logic spend,
  output logic [WIDTH-1:0] count,
  output logic available
);

  logic [WIDTH-1:0] count_q;

  assign count = count_q;
  assign available = count_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      case ({credit, spend})
        2'b10: count_q <= count_q + 1'b1;
        2'b01: count_q <= count_q - 1'b1;
        default: count_q <= count_q;
      endcase
    end
  end

  // CHECKS
  no_spend_without_credit: assert property (@(posedge clk) disable iff (!rst_n) !spend || available);
  no_wrap: assert property (@(posedge clk) disable iff (!rst_n) !credit || spend || (count_q != '1));

endmodule
