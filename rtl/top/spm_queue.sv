// First-in first-out queue of registers with a read pointer.
module spm_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic nonempty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [POINTER_BITS-1:0] read_q;
  logic [POINTER_BITS-1:0] write_q;
  logic [POINTER_BITS:0] count_q;

  assign nonempty = count_q != '0;
  assign head = entry_q[read_q];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + 1'b1;
      end
      if (pop) begin
        read_q <= read_q + 1'b1;
      end
      case ({push, pop})
        2'b10: count_q <= count_q + 1'b1;
        2'b01: count_q <= count_q - 1'b1;
        default: count_q <= count_q;
      endcase
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q] <= push_data;
    end
  end

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !push || pop || (count_q != (POINTER_BITS + 1)'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !pop || nonempty);

endmodule
