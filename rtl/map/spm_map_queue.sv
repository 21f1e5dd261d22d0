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
  input  logic in_beat,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic in_epoch,
  output logic credit,

  // HANDOVERS
  output logic handed_register,
  output logic handed_writeback,
  output logic handed_epoch,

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

  logic arrival_valid;
  logic [1:0] arrival_kind;
  logic [4:0] arrival_tag;
  logic [PA_LINE_BITS-1:0] arrival_addr;
  logic [WORDS-1:0] arrival_mask;
  logic [MAP_BITS-1:0] arrival_map;
  logic arrival_beat;
  logic [BEAT_BITS-1:0] arrival_data;
  logic arrival_epoch;

  logic [1:0] kind [DEPTH];
  logic [4:0] tag [DEPTH];
  logic [PA_LINE_BITS-1:0] addr [DEPTH];
  logic [WORDS-1:0] mask [DEPTH];
  logic [MAP_BITS-1:0] map [DEPTH];
  logic [BEAT_BITS-1:0] data [DEPTH];
  logic epoch [DEPTH];

  logic [2:0] stored;
  logic stored_empty;
  logic [1:0] stored_kind;
  logic store;
  logic take;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] next_pointer;
  logic granted;
  logic credit_due;
  logic [3:0] credits_owed;
  logic [3:0] credits_kept;

  // ARRIVAL REGISTER
  // The bank's ports arrive late and the entries may stand far from them, so every beat is first
  // taken into a register at the ports. That register is the tail of the queue: the arbiter reads it
  // as the head while no entry is stored, and otherwise it moves into the entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_kind <= in_kind;
    arrival_tag <= in_tag;
    arrival_addr <= in_addr;
    arrival_mask <= in_mask;
    arrival_map <= in_map;
    arrival_beat <= in_beat;
    arrival_data <= in_data;
    arrival_epoch <= in_epoch;
  end

  assign handed_register = arrival_valid && (arrival_kind == MU_REGISTER);
  assign handed_writeback = arrival_valid && (arrival_kind == MU_WRITEBACK) && !arrival_beat;
  assign handed_epoch = arrival_epoch;

  // ENTRIES
  // A pop takes the arrival register itself when no entry is stored; otherwise the arrival moves in.
  assign stored_empty = (stored == '0);
  assign take = pop && !stored_empty;
  assign store = arrival_valid && !(pop && stored_empty);

  always_ff @(posedge clk) begin
    if (store) begin
      kind[write_pointer] <= arrival_kind;
      tag[write_pointer] <= arrival_tag;
      addr[write_pointer] <= arrival_addr;
      mask[write_pointer] <= arrival_mask;
      map[write_pointer] <= arrival_map;
      data[write_pointer] <= arrival_data;
      epoch[write_pointer] <= arrival_epoch;
    end
  end

  // POINTERS
  assign next_pointer = (read_pointer == LAST) ? 3'd0 : read_pointer + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == LAST) ? 3'd0 : write_pointer + 3'd1;
      end
      if (take) begin
        read_pointer <= next_pointer;
      end
      case ({store, take})
        2'b10: stored <= stored + 3'd1;
        2'b01: stored <= stored - 3'd1;
        default: stored <= stored;
      endcase
    end
  end

  // HEAD
  // The stored head's kind has a register of its own, which the arbiter's choice reads.
  always_ff @(posedge clk) begin
    if (take) begin
      stored_kind <= (stored == 3'd1) ? arrival_kind : kind[next_pointer];
    end else if (stored_empty) begin
      stored_kind <= arrival_kind;
    end
  end

  assign count = stored + {2'd0, arrival_valid};
  assign head_kind = stored_empty ? arrival_kind : stored_kind;

  always_comb begin
    head_tag = arrival_tag;
    head_addr = arrival_addr;
    head_mask = arrival_mask;
    head_map = arrival_map;
    head_data = arrival_data;
    head_epoch = arrival_epoch;
    for (int i = 0; i < DEPTH; i++) begin
      if (!stored_empty && read_pointer == 3'(i)) begin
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
  // Pop comes late from the arbiter's choice, so it only selects between two sums formed ahead of it.
  assign credit_due = (credits_owed != '0);
  assign credits_kept = credits_owed - {3'd0, credit_due} + ((grant_enable && !granted) ? DEPTH_CREDITS : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
      credits_owed <= '0;
      credit <= 1'b0;
    end else begin
      credit <= credit_due;
      if (grant_enable) begin
        granted <= 1'b1;
      end
      credits_owed <= pop ? credits_kept + 4'd1 : credits_kept;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && store)
      assert (stored != 3'(DEPTH) || take);
    if (rst_n && count != '0)
      assert (head_kind != 2'd0);
    if (rst_n && pop)
      assert (count != '0);
  end

endmodule
