// Descriptor rows in one macro, with their stash ranges and flags in flops.
module spm_map_desc
  import spm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // MACRO ROW
  input  logic row_write,
  input  logic row_read,
  input  logic [MAP_BITS-1:0] row_index,
  input  logic [255:0] row_wdata,
  output logic [255:0] row_rdata,

  // OVERLAP CHECK
  input  logic [STASH_PAGE_BITS-1:0] check_low,
  input  logic [STASH_PAGE_BITS-1:0] check_high,
  output logic [MAPS-1:0] overlap,

  // RANGE OF ONE DESCRIPTOR
  input  logic [MAP_BITS-1:0] select_index,
  output logic [STASH_PAGE_BITS-1:0] select_low,
  output logic [STASH_PAGE_BITS-1:0] select_high,

  // UPDATES
  input  logic range_write,
  input  logic [MAP_BITS-1:0] range_index,
  input  logic [STASH_PAGE_BITS-1:0] range_low,
  input  logic [STASH_PAGE_BITS-1:0] range_high,
  input  logic range_coherent,
  input  logic valid_set,
  input  logic valid_clear,
  input  logic [MAP_BITS-1:0] valid_index,
  output logic [MAPS-1:0] valid,
  output logic [MAPS-1:0] coherent
);

  logic [STASH_PAGE_BITS-1:0] low [MAPS];
  logic [STASH_PAGE_BITS-1:0] high [MAPS];

  // MACRO
  spm_sram_64x256 u_desc_sram (
    .clk(clk),
    .select(row_write || row_read),
    .write(row_write),
    .address(row_index),
    .write_data(row_wdata),
    .read_data(row_rdata)
  );

  // RANGES
  always_ff @(posedge clk) begin
    if (range_write) begin
      low[range_index] <= range_low;
      high[range_index] <= range_high;
    end
  end

  // FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      coherent <= '0;
    end else begin
      if (range_write) begin
        coherent[range_index] <= range_coherent;
      end
      if (valid_set) begin
        valid[valid_index] <= 1'b1;
      end else if (valid_clear) begin
        valid[valid_index] <= 1'b0;
      end
    end
  end

  // OVERLAP
  always_comb begin
    for (int i = 0; i < MAPS; i++) begin
      overlap[i] = valid[i] && (low[i] <= check_high) && (check_low <= high[i]);
    end
  end

  // SELECTED RANGE
  // The 64-way selection is registered, so the range is ready one cycle after its index.
  always_ff @(posedge clk) begin
    select_low <= low[select_index];
    select_high <= high[select_index];
  end

endmodule
