// Sequencer of a descriptor commit, from its range check to its install.
module spm_map_commit
  import spm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ready,
  input  logic phase_busy,

  // COMMAND
  input  logic cfg_desc_valid,
  input  logic cfg_desc_enable,
  input  logic [MAP_BITS-1:0] cfg_desc_index,
  input  logic [255:0] cfg_desc_data,
  output logic busy,
  output logic refused,
  output logic [31:0] refuse_info,
  output logic [MAPS-1:0] map_busy,

  // DESCRIPTOR STORE
  output logic row_write,
  output logic row_read,
  output logic [MAP_BITS-1:0] row_index,
  output logic [255:0] row_wdata,
  input  logic [255:0] row_rdata,
  output logic [STASH_PAGE_BITS-1:0] check_low,
  output logic [STASH_PAGE_BITS-1:0] check_high,
  input  logic [MAPS-1:0] overlap,
  input  logic [MAPS-1:0] desc_valid,
  output logic [MAP_BITS-1:0] select_index,
  input  logic [STASH_PAGE_BITS-1:0] select_low,
  input  logic [STASH_PAGE_BITS-1:0] select_high,
  output logic range_write,
  output logic range_coherent,
  output logic valid_set,
  output logic valid_clear,
  output logic [MAP_BITS-1:0] valid_index,
  output logic [MAP_BITS-1:0] commit_index,

  // BANK SPANS OF THE CURRENT RANGE
  output logic [BANKS-1:0][1:0] span_first_offset,
  output logic [BANKS-1:0][BANK_PAGE_BITS-1:0] span_first_page,
  output logic [BANKS-1:0][BANK_PAGE_BITS:0] span_pages,

  // RETIRE WALKERS
  output logic retire_start,
  output logic [BANKS-1:0][BANK_PAGE_BITS:0] retire_pages,
  output logic [MAP_BITS-1:0] retire_map,
  input  logic [BANKS-1:0] retire_busy,

  // GENERATORS
  output logic generator_start,
  output logic generator_abort,
  output logic [39:0] va_base,
  output logic [3:0] field_log,
  output logic [3:0] row_log,
  output logic [15:0] object_size,
  output logic [23:0] row_stride,
  input  logic [BANKS-1:0] generator_done,
  input  logic [BANKS-1:0][BANK_PAGE_BITS:0] installed,

  // PROBE AND INSTALL
  output logic install_enable,
  input  logic refuse,
  input  logic [1:0] refuse_cause,
  input  logic [1:0] refuse_bank,
  input  logic [5:0] refuse_set,

  // WRITEBACKS AND DIRTY COUNTS
  input  logic writebacks_pending,
  output logic dirty_clear
);

  typedef enum logic [4:0] {
    IDLE,
    CHECK,
    OVERLAP,
    PICK,
    SELECT,
    LOAD,
    SPAN,
    RETIRE,
    RETIRE_WAIT,
    DRAIN,
    READ,
    FETCH,
    INSTALL_SPAN,
    INSTALL,
    INSTALL_WAIT,
    REFUSE_RETIRE,
    REFUSE_WAIT,
    REFUSE_DRAIN,
    FINISH
  } state_t;

  localparam logic [1:0] CAUSE_RANGE = 2'd3;

  state_t state;
  logic accept;
  logic accepted;
  logic command_enable;
  logic [MAP_BITS-1:0] command_index;
  logic [255:0] command_data;

  logic [MAP_BITS-1:0] index;
  logic enable;
  logic [STASH_PAGE_BITS-1:0] base;
  logic [STASH_PAGE_BITS:0] count;
  logic coherent;
  logic [3:0] check_field_log;
  logic [3:0] check_row_log;
  logic [15:0] row_count;

  logic [STASH_PAGE_BITS:0] last_page;
  logic [STASH_PAGE_BITS:0] last_row;
  logic [STASH_PAGE_BITS+1:0] range_end;
  logic range_ok;

  logic [MAPS-1:0] retire_mask;
  logic [MAP_BITS-1:0] lowest;
  logic [MAP_BITS-1:0] victim;
  logic refusing;

  logic [STASH_PAGE_BITS-1:0] range_base;
  logic [STASH_PAGE_BITS:0] range_count;
  logic [BANKS-1:0][1:0] first_offset;
  logic [BANKS-1:0][BANK_PAGE_BITS-1:0] first_page;
  logic [BANKS-1:0][BANK_PAGE_BITS:0] pages;

  // ACCEPT
  // The control ports stand far from the descriptor macro, so the command is registered on entry and
  // its row written in the next cycle. Busy still rises in the cycle after the command.
  assign accept = cfg_desc_valid && ready && !busy && !phase_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept;
    end
  end

  always_ff @(posedge clk) begin
    command_enable <= cfg_desc_enable;
    command_index <= cfg_desc_index;
    command_data <= cfg_desc_data;
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      index <= command_index;
      enable <= command_enable;
      base <= command_data[8:0];
      count <= command_data[25:16];
      coherent <= command_data[31];
      check_field_log <= command_data[99:96];
      check_row_log <= command_data[107:104];
      row_count <= command_data[207:192];
    end
  end

  // The row is written as the command is taken, since the staging words may change once it is answered.
  assign row_write = accepted && command_enable;
  assign row_read = (state == READ);
  assign row_index = accepted ? command_index : index;
  assign row_wdata = command_data;

  // RANGE CHECK
  assign last_page = count - 10'd1;
  assign last_row = (last_page >> check_field_log) >> check_row_log;
  assign range_end = {2'd0, base} + {1'b0, count};

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      range_ok <= (count != '0) && (range_end <= 11'd512) && ({6'd0, last_row} < row_count);
      check_high <= base + last_page[STASH_PAGE_BITS-1:0];
    end
  end

  assign check_low = base;

  // RETIRE CHOICE
  always_comb begin
    lowest = '0;
    for (int i = MAPS - 1; i >= 0; i--) begin
      if (retire_mask[i]) begin
        lowest = MAP_BITS'(i);
      end
    end
  end

  assign select_index = victim;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      map_busy <= '0;
      refused <= 1'b0;
      refuse_info <= '0;
      install_enable <= 1'b0;
      refusing <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            busy <= 1'b1;
            refused <= 1'b0;
            refuse_info <= '0;
          end
          if (accepted) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state <= OVERLAP;
        end
        OVERLAP: begin
          retire_mask <= ((enable && range_ok) ? overlap : '0) | (desc_valid & (MAPS'(1) << index));
          map_busy <= ((enable && range_ok) ? overlap : '0) | (MAPS'(1) << index);
          state <= PICK;
        end
        PICK: begin
          if (retire_mask == '0) begin
            state <= DRAIN;
          end else begin
            victim <= lowest;
            retire_mask[lowest] <= 1'b0;
            state <= SELECT;
          end
        end
        SELECT: begin
          state <= LOAD;
        end
        LOAD: begin
          range_base <= select_low;
          range_count <= {1'b0, select_high} - {1'b0, select_low} + 10'd1;
          state <= SPAN;
        end
        SPAN: begin
          state <= RETIRE;
        end
        RETIRE: begin
          state <= RETIRE_WAIT;
        end
        RETIRE_WAIT: begin
          if (retire_busy == '0) begin
            state <= PICK;
          end
        end
        DRAIN: begin
          if (!writebacks_pending) begin
            if (enable && range_ok) begin
              state <= READ;
            end else begin
              if (enable) begin
                refused <= 1'b1;
                refuse_info <= {16'd0, CAUSE_RANGE, 2'd0, 6'd0, index};
              end
              state <= FINISH;
            end
          end
        end
        READ: begin
          state <= FETCH;
        end
        FETCH: begin
          range_base <= base;
          range_count <= count;
          state <= INSTALL_SPAN;
        end
        INSTALL_SPAN: begin
          state <= INSTALL;
        end
        INSTALL: begin
          install_enable <= 1'b1;
          state <= INSTALL_WAIT;
        end
        INSTALL_WAIT: begin
          if (refuse) begin
            install_enable <= 1'b0;
            refusing <= 1'b1;
            refused <= 1'b1;
            refuse_info <= {16'd0, refuse_cause, refuse_bank, refuse_set, index};
            state <= REFUSE_RETIRE;
          end else if (&generator_done) begin
            install_enable <= 1'b0;
            state <= FINISH;
          end
        end
        REFUSE_RETIRE: begin
          state <= REFUSE_WAIT;
        end
        REFUSE_WAIT: begin
          if (retire_busy == '0) begin
            state <= REFUSE_DRAIN;
          end
        end
        REFUSE_DRAIN: begin
          if (!writebacks_pending) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          busy <= 1'b0;
          map_busy <= '0;
          refusing <= 1'b0;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DESCRIPTOR FLAG UPDATES
  assign range_write = (state == FETCH);
  assign range_coherent = coherent;
  assign valid_clear = (state == LOAD);
  assign valid_set = (state == INSTALL_WAIT) && !refuse && (&generator_done);
  assign valid_index = (state == LOAD) ? victim : index;
  assign dirty_clear = (state == DRAIN) && !writebacks_pending;
  assign commit_index = index;

  // INSTALL FIELDS
  logic unused_fields;

  assign unused_fields = ^{row_rdata[255:184], row_rdata[159:144], row_rdata[127:108], row_rdata[103:100], row_rdata[95:72], row_rdata[31:0]};

  always_ff @(posedge clk) begin
    if (state == FETCH) begin
      va_base <= {row_rdata[71:64], row_rdata[63:32]};
      field_log <= row_rdata[99:96];
      row_log <= row_rdata[107:104];
      object_size <= row_rdata[143:128];
      row_stride <= row_rdata[183:160];
    end
  end

  // BANK SPANS
  for (genvar b = 0; b < BANKS; b++) begin : g_span
    spm_map_span #(
      .BANK(b)
    ) u_span (
      .base(range_base),
      .count(range_count),
      .first_offset(first_offset[b]),
      .first_page(first_page[b]),
      .pages(pages[b])
    );
  end

  always_ff @(posedge clk) begin
    span_first_offset <= first_offset;
    span_first_page <= first_page;
    span_pages <= pages;
  end

  // WALKERS AND GENERATORS
  assign retire_start = (state == RETIRE) || (state == REFUSE_RETIRE);
  assign retire_map = refusing ? index : victim;
  assign retire_pages = refusing ? installed : span_pages;
  assign generator_start = (state == INSTALL);
  assign generator_abort = (state == INSTALL_WAIT) && refuse;

endmodule
