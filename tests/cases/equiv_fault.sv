// Registered AND of two inputs, behind a scan flop in the netlist of this case.
module equiv_fault (
  input  logic clk,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out,
  input  logic a,
  input  logic b,
  output logic y
);

  always_ff @(posedge clk) begin
    y <= a & b;
  end

  assign scan_out = 1'b0;

endmodule
