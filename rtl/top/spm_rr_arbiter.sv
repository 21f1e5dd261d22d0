// Round-robin choice among requesters, starting after the one granted last.
module spm_rr_arbiter #(
  parameter int N = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  logic [N-1:0] after_last_q;
  logic [N-1:0] masked;
  logic [N-1:0] masked_first;
  logic [N-1:0] plain_first;

  // FIRST REQUESTER AFTER THE LAST GRANT
  // The mask marks the requesters after the last one granted, so that the choice is two priority
  // picks side by side and not a scan from a pointer.
  assign masked = request & after_last_q;
  assign masked_first = masked & ~(masked - 1'b1);
  assign plain_first = request & ~(request - 1'b1);
  assign grant = (|masked) ? masked_first : plain_first;

  // MASK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last_q <= '1;
    end else if (|request) begin
      after_last_q <= ~((grant << 1) - 1'b1);
    end
  end

  // CHECKS
  one_grant: assert property (@(posedge clk) disable iff (!rst_n) (grant & (grant - 1'b1)) == '0);
  grant_only_requested: assert property (@(posedge clk) disable iff (!rst_n) (grant & ~request) == '0);

endmodule
