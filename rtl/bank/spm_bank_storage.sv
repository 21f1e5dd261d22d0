// Data, word-state and forward-tag macros of the bank, two groups of one line each.
module spm_bank_storage
  import spm_pkg::*;
  import spm_bank_pkg::*;
(
  input  logic clk,

  // DATA
  input  logic [1:0] data_select,
  input  logic data_write,
  input  logic [ROW_BITS-1:0] data_address,
  input  logic [LINE_BITS-1:0] data_write_data,
  output logic [LINE_BITS-1:0] data_read0,
  output logic [LINE_BITS-1:0] data_read1,

  // WORD STATE
  input  logic [1:0] state_select,
  input  logic state_write,
  input  logic [ROW_BITS-1:0] state_address,
  input  logic [31:0] state_write_data0,
  input  logic [31:0] state_write_data1,
  output logic [31:0] state_read0,
  output logic [31:0] state_read1,

  // FORWARD TAG
  input  logic tag_select,
  input  logic tag_write,
  input  logic [BANK_PAGE_BITS-1:0] tag_address,
  input  logic [63:0] tag_write_data,
  output logic [63:0] tag_read
);

  logic [LINE_BITS-1:0] data_read [2];

  // DATA MACROS
  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar m = 0; m < 4; m++) begin : g_macro
      spm_sram_256x128 u_data (
        .clk        (clk),
        .select     (data_select[g]),
        .write      (data_write),
        .address    (data_address),
        .write_data (data_write_data[128*m+:128]),
        .read_data  (data_read[g][128*m+:128])
      );
    end
  end

  assign data_read0 = data_read[0];
  assign data_read1 = data_read[1];

  // WORD STATE MACROS
  spm_sram_256x32 u_state0 (
    .clk        (clk),
    .select     (state_select[0]),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_write_data0),
    .read_data  (state_read0)
  );

  spm_sram_256x32 u_state1 (
    .clk        (clk),
    .select     (state_select[1]),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_write_data1),
    .read_data  (state_read1)
  );

  // FORWARD TAG MACRO
  spm_sram_128x64 u_forward_tag (
    .clk        (clk),
    .select     (tag_select),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read)
  );

endmodule
