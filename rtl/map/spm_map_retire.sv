// Walker that retires the pages of one range in one bank.
module spm_map_retire
  import spm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [BANK_PAGE_BITS-1:0] first_page,
  input  logic [BANK_PAGE_BITS:0] pages,
  input  logic [MAP_BITS-1:0] map,
  output logic busy,
  output logic command_valid,
  output logic [BANK_PAGE_BITS-1:0] command_page,
  output logic [MAP_BITS-1:0] command_map,
  input  logic command_done
);

  logic [BANK_PAGE_BITS:0] remaining;
  logic waiting;

  assign busy = (remaining != '0);
  assign command_valid = busy && !waiting;

  // PAGE WALK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      waiting <= 1'b0;
    end else if (start) begin
      remaining <= pages;
      waiting <= 1'b0;
    end else if (command_valid) begin
      waiting <= 1'b1;
    end else if (waiting && command_done) begin
      waiting <= 1'b0;
      remaining <= remaining - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      command_page <= first_page;
      command_map <= map;
    end else if (waiting && command_done) begin
      command_page <= command_page + 7'd1;
    end
  end

endmodule
