// Miss address generator that translates the pages of one bank.
module spm_map_generator
  import spm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // CONTROL
  input  logic start,
  input  logic abort,
  input  logic [1:0] first_offset,
  input  logic [BANK_PAGE_BITS-1:0] first_page,
  input  logic [BANK_PAGE_BITS:0] pages,
  input  logic [39:0] va_base,
  input  logic [3:0] field_log,
  input  logic [3:0] row_log,
  input  logic [15:0] object_size,
  input  logic [23:0] row_stride,
  output logic done,
  output logic [BANK_PAGE_BITS:0] installed,

  // TLB
  output logic lookup_valid,
  output logic [35:0] lookup_vpn,
  input  logic lookup_grant,
  input  logic result_valid,
  input  logic result_hit,
  input  logic [27:0] result_pa,
  input  logic tlb_retry,

  // INSTALL
  output logic page_valid,
  output logic [BANK_PAGE_BITS-1:0] page_bank_page,
  output logic [PA_PAGE_BITS-1:0] page_pa,
  input  logic page_installed
);

  logic active;
  logic [BANK_PAGE_BITS:0] pages_total;
  logic [BANK_PAGE_BITS:0] issued;
  logic [STASH_PAGE_BITS-1:0] page_number;
  logic [BANK_PAGE_BITS-1:0] issue_page;
  logic advance;
  logic issue;

  logic [STASH_PAGE_BITS-1:0] object_number;
  logic [STASH_PAGE_BITS-1:0] field_mask;
  logic [STASH_PAGE_BITS-1:0] row_mask;

  logic stage1_valid;
  logic [STASH_PAGE_BITS-1:0] stage1_field;
  logic [STASH_PAGE_BITS-1:0] stage1_column;
  logic [STASH_PAGE_BITS-1:0] stage1_row;
  logic [BANK_PAGE_BITS-1:0] stage1_page;

  logic stage2_valid;
  logic [STASH_PAGE_BITS-1:0] stage2_field;
  logic [BANK_PAGE_BITS-1:0] stage2_page;

  logic stage3_valid;
  logic [STASH_PAGE_BITS-1:0] stage3_field;
  logic [BANK_PAGE_BITS-1:0] stage3_page;
  logic [32:0] row_offset;
  logic [24:0] column_offset;

  logic stage4_valid;
  logic [39:0] stage4_row_sum;
  logic [24:0] stage4_column_sum;
  logic [BANK_PAGE_BITS-1:0] stage4_page;

  logic va_valid;
  logic [39:0] va_page;
  logic [BANK_PAGE_BITS-1:0] va_bank_page;
  logic lookup_pending;
  logic miss_wait;

  // ISSUE
  assign advance = !va_valid;
  assign issue = active && advance && (issued != pages_total);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      issued <= '0;
      installed <= '0;
      pages_total <= '0;
    end else if (abort) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      issued <= '0;
      installed <= '0;
      pages_total <= pages;
    end else begin
      if (issue) begin
        issued <= issued + 8'd1;
      end
      if (page_installed) begin
        installed <= installed + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      page_number <= {7'd0, first_offset};
      issue_page <= first_page;
    end else if (issue) begin
      page_number <= page_number + 9'd4;
      issue_page <= issue_page + 7'd1;
    end
  end

  assign done = (installed == pages_total);

  // FIELD, COLUMN AND ROW
  assign object_number = page_number >> field_log;
  assign field_mask = (9'd1 << field_log) - 9'd1;
  assign row_mask = (9'd1 << row_log) - 9'd1;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_field <= page_number & field_mask;
      stage1_column <= object_number & row_mask;
      stage1_row <= object_number >> row_log;
      stage1_page <= issue_page;
    end
  end

  // PRODUCTS
  spm_map_product #(
    .A_BITS(STASH_PAGE_BITS),
    .B_BITS(24),
    .LOW_BITS(5)
  ) u_row_product (
    .clk(clk),
    .enable(advance),
    .a(stage1_row),
    .b(row_stride),
    .product(row_offset)
  );

  spm_map_product #(
    .A_BITS(STASH_PAGE_BITS),
    .B_BITS(16),
    .LOW_BITS(5)
  ) u_column_product (
    .clk(clk),
    .enable(advance),
    .a(stage1_column),
    .b(object_size),
    .product(column_offset)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      stage2_field <= stage1_field;
      stage2_page <= stage1_page;
      stage3_field <= stage2_field;
      stage3_page <= stage2_page;
    end
  end

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n || abort || start) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // VIRTUAL PAGE
  // The four terms are added in two steps, since one 40-bit sum of four rows after the products does not fit the cycle.
  always_ff @(posedge clk) begin
    if (advance) begin
      stage4_row_sum <= va_base + {7'd0, row_offset};
      stage4_column_sum <= column_offset + {16'd0, stage3_field};
      stage4_page <= stage3_page;
      va_page <= stage4_row_sum + {15'd0, stage4_column_sum};
      va_bank_page <= stage4_page;
    end
  end

  assign lookup_valid = va_valid && !lookup_pending && !miss_wait && !page_valid;
  assign lookup_vpn = va_page[39:4];

  // TRANSLATION
  always_ff @(posedge clk) begin
    if (!rst_n || abort || start) begin
      va_valid <= 1'b0;
      lookup_pending <= 1'b0;
      miss_wait <= 1'b0;
      page_valid <= 1'b0;
    end else begin
      if (advance && stage4_valid) begin
        va_valid <= 1'b1;
      end
      if (lookup_valid && lookup_grant) begin
        lookup_pending <= 1'b1;
      end

      // A miss that arrives with the retry pulse retries at once.
      if (lookup_pending && result_valid) begin
        lookup_pending <= 1'b0;
        if (result_hit) begin
          va_valid <= 1'b0;
          page_valid <= 1'b1;
        end else begin
          miss_wait <= !tlb_retry;
        end
      end else if (tlb_retry) begin
        miss_wait <= 1'b0;
      end

      if (page_installed) begin
        page_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_pending && result_valid && result_hit) begin
      page_pa <= {result_pa, va_page[3:0]};
      page_bank_page <= va_bank_page;
    end
  end

endmodule
