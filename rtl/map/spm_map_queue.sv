// Request queue of one bank towards the L2 arbiter, with the credits that the bank sends against.
module spm_map_queue
  import spm_pkg::*;
#(
  parameter int DEPTH = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic grant_enable,

  // BANK SIDE
  input  logic in_valid,
  input  logic [1:0] in_kind,
  input  logic [4:0] in_tag,
  input  logic [PA_LINE_BITS-1:0] in_addr,
  input  logic [WORDS-1:0] in_mask,
  input  logic [MAP_BITS-1:0] in_map,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic in_epoch,
  output logic credit,

  // ARBITER SIDE
  output logic [2:0] count,
  output logic [1:0] head_kind,
  output logic [4:0] head_tag,
  output logic [PA_LINE_BITS-1:0] head_addr,
  output logic [WORDS-1:0] head_mask,
  output logic [MAP_BITS-1:0] head_map,
  output logic [BEAT_BITS-1:0] head_data,
  output logic head_epoch,
  input  logic pop
);

  localparam logic [2:0] LAST = 3'(DEPTH - 1);
  localparam logic [3:0] DEPTH_CREDITS = 4'(DEPTH);

  logic [1:0] kind [DEPTH];
  logic [4:0] tag [DEPTH];
  logic [PA_LINE_BITS-1:0] addr [DEPTH];
  logic [WORDS-1:0] mask [DEPTH];
  logic [MAP_BITS-1:0] map [DEPTH];
  logic [BEAT_BITS-1:0] data [DEPTH];
  logic epoch [DEPTH];

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic granted;
  logic [3:0] credits_owed;

  // ENTRIES
  always_ff @(posedge clk) begin
    if (in_valid) begin
      kind[write_pointer] <= in_kind;
      tag[write_pointer] <= in_tag;
      addr[write_pointer] <= in_addr;
      mask[write_pointer] <= in_mask;
      map[write_pointer] <= in_map;
      data[write_pointer] <= in_data;
      epoch[write_pointer] <= in_epoch;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= (write_pointer == LAST) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? 3'd0 : read_pointer + 3'd1;
      end
      count <= count + {2'd0, in_valid} - {2'd0, pop};
    end
  end

  // HEAD
  always_comb begin
    head_kind = '0;
    head_tag = '0;
    head_addr = '0;
    head_mask = '0;
    head_map = '0;
    head_data = '0;
    head_epoch = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == 3'(i)) begin
        head_kind = kind[i];
        head_tag = tag[i];
        head_addr = addr[i];
        head_mask = mask[i];
        head_map = map[i];
        head_data = data[i];
        head_epoch = epoch[i];
      end
    end
  end

  // CREDITS
  // Every entry is granted once when the bank is first ready, then once more each time it drains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
      credits_owed <= '0;
      credit <= 1'b0;
    end else begin
      credit <= (credits_owed != '0);
      if (grant_enable && !granted) begin
        granted <= 1'b1;
        credits_owed <= credits_owed + DEPTH_CREDITS + {3'd0, pop} - {3'd0, credits_owed != '0};
      end else begin
        credits_owed <= credits_owed + {3'd0, pop} - {3'd0, credits_owed != '0};
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && in_valid)
      assert (count != 3'(DEPTH) || pop);
    if (rst_n && count != '0)
      assert (head_kind != 2'd0);
  end

endmodule
