// Clearing sweep of the TLB rows after reset.
module spm_map_sweep (
  input  logic clk,
  input  logic rst_n,
  output logic active,
  output logic [5:0] row
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      row <= '0;
    end else if (active) begin
      row <= row + 6'd1;
      if (row == 6'd63) begin
        active <= 1'b0;
      end
    end
  end

endmodule
