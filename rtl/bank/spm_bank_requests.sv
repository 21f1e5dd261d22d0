// Requests towards the L2 through the map unit: READ, the REGISTER queue and the writeback buffer.
module spm_bank_requests
  import spm_pkg::*;
  import spm_bank_pkg::*;
#(
  parameter int WRITEBACK_TAG = 19
) (
  input  logic clk,
  input  logic rst_n,

  // REGISTER QUEUE
  input  logic register_prepare,
  input  logic register_push,
  input  logic [PA_LINE_BITS-1:0] register_pa,
  input  logic [WORDS-1:0] register_mask,
  input  logic [MAP_BITS-1:0] register_map,
  output logic [2:0] register_count,
  output logic register_pop,

  // WRITEBACK BUFFER
  input  logic writeback_prepare,
  input  logic writeback_load,
  input  logic [PA_LINE_BITS-1:0] writeback_pa,
  input  logic [WORDS-1:0] writeback_mask,
  input  logic [LINE_BITS-1:0] writeback_data,
  output logic writeback_busy,

  // READ REQUEST
  input  logic read_valid,
  input  logic [LB_INDEX_BITS-1:0] read_index,
  input  logic [PA_LINE_BITS-1:0] read_pa,
  input  logic [WORDS-1:0] read_mask,
  output logic read_sent,

  // MAP UNIT
  output logic mu_req_valid,
  output logic [1:0] mu_req_kind,
  output logic [4:0] mu_req_tag,
  output logic [PA_LINE_BITS-1:0] mu_req_addr,
  output logic [WORDS-1:0] mu_req_mask,
  output logic [MAP_BITS-1:0] mu_req_map,
  output logic mu_req_beat,
  output logic [BEAT_BITS-1:0] mu_req_data,
  input  logic mu_req_credit
);

  logic [PA_LINE_BITS-1:0] queue_pa [REGISTERS];
  logic [WORDS-1:0] queue_mask [REGISTERS];
  logic [MAP_BITS-1:0] queue_map [REGISTERS];
  logic [1:0] queue_write_pointer;
  logic [1:0] queue_read_pointer;
  logic [2:0] register_left;

  logic writeback_second;
  logic writeback_first;
  logic [2:0] writeback_ahead;
  logic [PA_LINE_BITS-1:0] writeback_line_pa;
  logic [WORDS-1:0] writeback_words;
  logic [LINE_BITS-1:0] writeback_line;

  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_left;
  logic register_first;
  logic send_second;
  logic send_writeback;
  logic send_register;
  logic send_read;
  logic sending;

  // REGISTER QUEUE
  // The late push only chooses between two counts.
  assign register_left = register_count - 3'(register_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      register_count <= '0;
    end else begin
      if (register_push)
        queue_write_pointer <= queue_write_pointer + 2'd1;
      if (register_pop)
        queue_read_pointer <= queue_read_pointer + 2'd1;
      register_count <= register_push ? register_left + 3'd1 : register_left;
    end
  end

  // An access that may add a REGISTER issues only with room for it, so the entry under the write
  // pointer is free and can be written before the access knows whether it adds one.
  always_ff @(posedge clk) begin
    if (register_prepare) begin
      queue_pa[queue_write_pointer] <= register_pa;
      queue_mask[queue_write_pointer] <= register_mask;
      queue_map[queue_write_pointer] <= register_map;
    end
  end

  // WRITEBACK BUFFER
  // A WRITEBACK leaves only after the REGISTERs queued before it, so the L2 never sees the words
  // given back before it has seen them registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_busy <= 1'b0;
      writeback_second <= 1'b0;
      writeback_ahead <= '0;
    end else begin
      if (writeback_load) begin
        writeback_busy <= 1'b1;
        writeback_ahead <= register_count - 3'(register_pop);
      end else if (register_pop && writeback_ahead != '0) begin
        writeback_ahead <= writeback_ahead - 3'd1;
      end
      if (send_writeback)
        writeback_second <= 1'b1;
      if (send_second) begin
        writeback_second <= 1'b0;
        writeback_busy <= 1'b0;
      end
    end
  end

  // A retire line or a REVOKE issues only while the buffer is free, so the buffer is written before the
  // access knows whether it takes Registered words.
  always_ff @(posedge clk) begin
    if (writeback_prepare) begin
      writeback_line_pa <= writeback_pa;
      writeback_words <= writeback_mask;
      writeback_line <= writeback_data;
    end
  end

  // CHOICE
  // The second WRITEBACK beat follows the first at once, so the first waits for two credits. Once the
  // REGISTERs ahead of a WRITEBACK have gone, the REGISTERs behind it wait for it, and READs wait
  // while the buffer is busy, because a REVOKE's WRITEBACK can give up a word that a later REGISTER
  // or READ of the line names again.
  assign writeback_first = writeback_busy && writeback_ahead == '0;
  assign send_second = writeback_second;
  assign send_writeback = !send_second && writeback_first && !writeback_second && credits >= CREDIT_BITS'(2);
  assign send_register = !send_second && !send_writeback && !writeback_first && register_count != '0 && credits != '0 && (register_first || !read_valid || writeback_busy);
  assign send_read = !send_second && !send_writeback && !send_register && !writeback_busy && read_valid && credits != '0;
  assign sending = send_second || send_writeback || send_register || send_read;
  assign register_pop = send_register;
  assign read_sent = send_read;

  // The credit from the port only chooses between two counts.
  assign credits_left = credits - CREDIT_BITS'(sending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      register_first <= 1'b0;
      mu_req_valid <= 1'b0;
    end else begin
      credits <= mu_req_credit ? credits_left + CREDIT_BITS'(1) : credits_left;
      if (send_register || send_read)
        register_first <= send_read;
      mu_req_valid <= sending;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (sending) begin
      mu_req_beat <= send_second;
      if (send_second || send_writeback) begin
        mu_req_kind <= MU_WRITEBACK;
        mu_req_tag <= 5'(WRITEBACK_TAG);
        mu_req_addr <= writeback_line_pa;
        mu_req_mask <= writeback_words;
        mu_req_map <= '0;
        mu_req_data <= send_second ? writeback_line[LINE_BITS-1:BEAT_BITS] : writeback_line[BEAT_BITS-1:0];
      end else if (send_register) begin
        mu_req_kind <= MU_REGISTER;
        mu_req_tag <= '0;
        mu_req_addr <= queue_pa[queue_read_pointer];
        mu_req_mask <= queue_mask[queue_read_pointer];
        mu_req_map <= queue_map[queue_read_pointer];
        mu_req_data <= '0;
      end else begin
        mu_req_kind <= MU_READ;
        mu_req_tag <= read_index;
        mu_req_addr <= read_pa;
        mu_req_mask <= read_mask;
        mu_req_map <= '0;
        mu_req_data <= '0;
      end
    end
  end

endmodule
