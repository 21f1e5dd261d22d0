// Unsigned multiplier over two pipeline stages.
module spm_map_product #(
  parameter int A_BITS = 9,
  parameter int B_BITS = 24,
  parameter int LOW_BITS = 5
) (
  input  logic clk,
  input  logic enable,
  input  logic [A_BITS-1:0] a,
  input  logic [B_BITS-1:0] b,
  output logic [A_BITS+B_BITS-1:0] product
);

  localparam int HIGH_BITS = A_BITS - LOW_BITS;

  logic [LOW_BITS+B_BITS-1:0] low_part;
  logic [HIGH_BITS+B_BITS-1:0] high_part;

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    if (enable) begin
      low_part <= a[LOW_BITS-1:0] * b;
      high_part <= a[A_BITS-1:LOW_BITS] * b;
    end
  end

  // SUM
  always_ff @(posedge clk) begin
    if (enable) begin
      product <= {{HIGH_BITS{1'b0}}, low_part} + {high_part, {LOW_BITS{1'b0}}};
    end
  end

endmodule
