// Stash pages of one descriptor range that fall into one bank.
module spm_map_span
  import spm_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic [STASH_PAGE_BITS-1:0] base,
  input  logic [STASH_PAGE_BITS:0] count,
  output logic [1:0] first_offset,
  output logic [BANK_PAGE_BITS-1:0] first_page,
  output logic [BANK_PAGE_BITS:0] pages
);

  localparam logic [1:0] BANK_CODE = 2'(BANK);

  // FIRST PAGE IN THIS BANK
  assign first_offset = BANK_CODE - base[1:0];
  assign first_page = base[STASH_PAGE_BITS-1:2] + {6'd0, first_offset > ~base[1:0]};

  // PAGE COUNT
  assign pages = (BANK_PAGE_BITS+1)'(({1'b0, count} + 11'd3 - {9'd0, first_offset}) >> 2);

endmodule
