// Saturating count of the REGISTER messages sent for each map index.
module spm_map_dirty
  import spm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic count_valid,
  input  logic [MAP_BITS-1:0] count_map,
  input  logic clear_valid,
  input  logic [MAP_BITS-1:0] clear_index,
  input  logic [MAP_BITS-1:0] select_index,
  output logic [15:0] select_count
);

  logic [15:0] counts [MAPS];
  logic [MAP_BITS-1:0] selected;
  logic pending_valid;
  logic [MAP_BITS-1:0] pending_map;
  logic [15:0] current;
  logic [15:0] next_count;

  // SENT REGISTER
  // The arbiter stands at the far end of the unit from the counts, so a REGISTER is counted one cycle
  // after the arbiter reports it. A clear of its index in the reporting cycle still drops it, as it
  // would if the count were taken at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= count_valid && !(clear_valid && clear_index == count_map);
    end
  end

  always_ff @(posedge clk) begin
    pending_map <= count_map;
  end

  // INCREMENT
  assign current = counts[pending_map];
  assign next_count = (&current) ? current : current + 16'd1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < MAPS; i++) begin
      if (!rst_n) begin
        counts[i] <= '0;
      end else if (clear_valid && clear_index == MAP_BITS'(i)) begin
        counts[i] <= '0;
      end else if (pending_valid && pending_map == MAP_BITS'(i)) begin
        counts[i] <= next_count;
      end
    end
  end

  // READ PORT
  // The index is registered before the 64-way selection, because it arrives late from the top.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= '0;
      select_count <= '0;
    end else begin
      selected <= select_index;
      select_count <= counts[selected];
    end
  end

endmodule
