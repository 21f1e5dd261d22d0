// Round-robin choice among requesters, starting after the one granted last.
module spm_rr_arbiter #(
  parameter int N = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  localparam int INDEX_BITS = $clog2(N);

  logic [INDEX_BITS-1:0] first_q;
  logic [INDEX_BITS-1:0] chosen;
  logic [INDEX_BITS-1:0] candidate;

  // FIRST REQUESTER FROM THE POINTER
  always_comb begin
    chosen = first_q;
    candidate = first_q;
    for (int step = N - 1; step >= 0; step--) begin
      candidate = first_q + INDEX_BITS'(step);
      if (request[candidate]) begin
        chosen = candidate;
      end
    end
    grant = '0;
    if (|request) begin
      grant[chosen] = 1'b1;
    end
  end

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= '0;
    end else if (|request) begin
      first_q <= chosen + 1'b1;
    end
  end

endmodule
