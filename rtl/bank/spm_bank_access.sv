// Access stage: hit check, merge and the results of every bank access, registered for the next cycle.
module spm_bank_access
  import spm_pkg::*;
  import spm_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // ACCESS STAGE
  input  logic s4_valid,
  input  bank_op_t s4_op,
  input  logic [BANK_LINE_BITS-1:0] s4_line,
  input  logic s4_from_core,
  input  logic s4_from_dma,
  input  logic s4_from_fill,
  input  logic s4_group,
  input  logic s4_page_ok,
  input  logic [MAP_BITS-1:0] s4_map,
  input  logic [1:0] s4_core,
  input  logic [ID_BITS-1:0] s4_id,
  input  logic [WORDS-1:0] s4_mask,
  input  logic [WORDS-1:0] s4_touched,
  input  logic [WORDS-1:0] s4_partial,
  input  logic [WORDS-1:0] s4_load_words,
  input  logic [LK_TAG_BITS-1:0] s4_tag,
  input  logic s4_register_line,
  input  logic s4_coherent,
  input  logic s4_respond,
  input  logic s4_push,
  input  logic s4_alloc,
  input  logic s4_answer,

  // MACRO OUTPUTS
  input  logic [LINE_BITS-1:0] data_read0,
  input  logic [LINE_BITS-1:0] data_read1,
  input  logic [31:0] state_read0,
  input  logic [31:0] state_read1,
  input  logic [63:0] tag_read,

  // SOURCES
  input  logic [LINE_BITS-1:0] slot_wdata,
  input  logic [BE_BITS-1:0] slot_be,
  input  logic [LINE_BITS-1:0] entry_wdata,
  input  logic [BE_BITS-1:0] entry_be,
  input  logic [LINE_BITS-1:0] buffer_data,
  input  logic [BE_BITS-1:0] buffer_write_be,
  input  logic [WORDS-1:0] buffer_written,
  input  logic [WORDS-1:0] buffer_fill_mask,
  input  logic [WORDS-1:0] buffer_response_mask,
  input  logic [WORDS-1:0] buffer_load_words,
  input  owner_t buffer_owner,
  input  logic [1:0] buffer_core,
  input  logic [ID_BITS-1:0] buffer_id,
  input  logic [LK_TAG_BITS-1:0] buffer_tag,
  input  logic [MAP_BITS-1:0] buffer_map,
  input  logic [PA_LINE_BITS-1:0] buffer_pa,
  input  logic buffer_phase,

  // WRITE HALF
  output logic b_valid,
  output logic [BANK_LINE_BITS-1:0] b_line,
  output logic b_both,
  output logic b_data_write,
  output logic [LINE_BITS-1:0] b_data,
  output logic [31:0] b_state0,
  output logic [31:0] b_state1,

  // CORE RESPONSE
  output logic response_prepare,
  output logic response_push,
  output logic [1:0] response_core,
  output logic [ID_BITS-1:0] response_id,
  output logic response_err,
  output logic [LINE_BITS-1:0] response_data,

  // LOOKUP ANSWER
  output logic fb_rsp_valid,
  output logic fb_rsp_beat,
  output logic [LK_TAG_BITS-1:0] fb_rsp_tag,
  output logic [1:0] fb_rsp_status,
  output logic [WORDS-1:0] fb_rsp_mask,
  output logic [BEAT_BITS-1:0] fb_rsp_data,

  // LINE BUFFER ALLOCATION
  output logic alloc_prepare,
  output logic alloc_valid,
  output logic [PA_LINE_BITS-1:0] alloc_pa,
  output logic [WORDS-1:0] alloc_fill_mask,
  output logic [WORDS-1:0] alloc_response_mask,
  output owner_t alloc_owner,
  output logic [BE_BITS-1:0] alloc_write_be,
  output logic [WORDS-1:0] alloc_written,
  output logic [LINE_BITS-1:0] alloc_data,
  output logic release_valid,

  // REGISTER
  output logic register_prepare,
  output logic register_push,
  output logic [PA_LINE_BITS-1:0] register_pa,
  output logic [WORDS-1:0] register_mask,
  output logic [MAP_BITS-1:0] register_map,

  // WRITEBACK
  output logic writeback_prepare,
  output logic writeback_load,
  output logic [PA_LINE_BITS-1:0] writeback_pa,
  output logic [WORDS-1:0] writeback_mask,
  output logic [LINE_BITS-1:0] writeback_data,

  // FULLY REGISTERED LINE
  output logic full_update,
  output logic full_update_value
);

  logic [LINE_BITS-1:0] line_data;
  logic [31:0] line_state;
  logic [WORDS-1:0] invalid;
  logic [WORDS-1:0] registered;
  logic [PA_LINE_BITS-1:0] line_pa;

  logic from_core;
  logic from_dma;
  logic from_fill;
  logic [LINE_BITS-1:0] source_data;
  logic [BE_BITS-1:0] source_be;
  logic [BE_BITS-1:0] request_be;
  logic [WORDS-1:0] touched;
  logic writer;
  logic [BE_BITS-1:0] write_be;
  logic [WORDS-1:0] written;
  logic [WORDS-1:0] fill_words;
  logic [BE_BITS-1:0] override;
  logic [LINE_BITS-1:0] merged;
  logic [BE_BITS-1:0] fill_override;
  logic [LINE_BITS-1:0] read_line;
  logic [31:0] merged_state;
  logic [WORDS-1:0] snoop_words;
  logic [WORDS-1:0] needed;
  logic miss;
  logic hit_write;
  logic [WORDS-1:0] register_words;
  logic fill_core;
  logic fill_writer;
  logic [WORDS-1:0] response_words;

  logic answer;
  logic [1:0] answer_status;
  logic [WORDS-1:0] answer_mask;
  logic [WORDS-1:0] answer_words;
  logic answer_second;
  logic answer_busy;
  logic answer_two_beats;
  logic [BEAT_BITS-1:0] beat_data;
  logic [BE_BITS-1:0] answer_bytes;
  logic [BEAT_BITS/8-1:0] beat_bytes;
  logic [BEAT_BITS-1:0] answer_high;
  logic [BEAT_BITS/8-1:0] high_bytes;

  logic rewrite;
  logic rewrite_prepare;
  logic b_clear_valid;
  logic [31:0] b_row0;
  logic [31:0] b_row1;
  logic [31:0] single_state;

  // LINE READ
  assign line_data = s4_line[0] ? data_read1 : data_read0;
  assign line_state = s4_group ? state_read1 : state_read0;
  assign invalid = words_invalid(line_state);
  assign registered = words_registered(line_state);
  assign line_pa = {tag_read[PA_PAGE_BITS-1:0], s4_line[1:0]};

  // SOURCE
  assign from_core = s4_from_core;
  assign from_dma = s4_from_dma;
  assign from_fill = s4_from_fill;
  assign source_data = from_fill ? buffer_data : (from_dma ? entry_wdata : slot_wdata);
  assign source_be = from_fill ? buffer_write_be : request_be;
  assign request_be = from_dma ? entry_be : slot_be;
  // The words that the byte enables touch or write in part come from copies made at issue, so the
  // byte enable multiplexers stay out of the hit check and the response masks.
  assign touched = s4_touched;

  // MERGE
  // A fill writes only the words of its READ. They stay Invalid while the line buffer is busy, since
  // every access to the line but a snoop waits, and the other words keep the state and data read now.
  // A store or DMA write that misses and writes a Registered word writes its bytes at once and keeps the
  // state row as read, so a snoop meanwhile finds them in the Registered words. Its other words take the
  // bytes too, which keeps the word-state read out of the 512 data selects. Nothing answers with those
  // words before the fill, which writes the bytes again and registers only these, so a word that a REVOKE
  // takes meanwhile stays Invalid and out of the REGISTER.
  assign writer = s4_op inside {OP_STORE, OP_DMA_WRITE, OP_DMA_LINE, OP_FILL};
  assign write_be = writer ? source_be : '0;
  assign written = from_fill ? buffer_written : (writer ? touched : '0);
  assign fill_words = from_fill ? buffer_fill_mask : '0;
  assign override = write_be | word_bytes(fill_words);
  assign merged = (byte_bits(override) & source_data) | (~byte_bits(override) & line_data);
  assign merged_state = set_words(set_words(line_state, fill_words, buffer_phase ? 2'd0 : 2'd1), written, 2'd2);

  // ANSWER DATA
  // Only loads, snoops, DMA reads and fills answer with data, and none of them but a fill writes, so
  // the answers take the line read or the fill merge and not the written data of the slots.
  assign fill_override = buffer_write_be | word_bytes(buffer_fill_mask);
  assign read_line = from_fill ? (byte_bits(fill_override) & buffer_data) | (~byte_bits(fill_override) & line_data) : line_data;

  // HIT CHECK
  always_comb begin
    if (s4_op == OP_LOAD)
      needed = touched;
    else if (s4_op == OP_DMA_READ)
      needed = s4_mask;
    else
      needed = s4_partial;
  end

  assign miss = s4_valid && s4_alloc && s4_page_ok && |(needed & invalid);
  assign hit_write = s4_op inside {OP_STORE, OP_DMA_WRITE} && s4_page_ok && !miss;
  assign snoop_words = s4_mask & registered;
  assign register_words = written & ~registered;
  assign fill_core = buffer_owner == OWNER_LOAD || buffer_owner == OWNER_STORE;
  assign fill_writer = buffer_owner == OWNER_STORE || buffer_owner == OWNER_DMA_WRITE;

  // CORE RESPONSE
  // The words that a load or a load's fill answers with are registered at issue, so the 512 response
  // masks are chosen by registers alone.
  assign response_words = from_fill ? buffer_load_words : s4_load_words;

  assign response_prepare = s4_valid && s4_respond;
  assign response_push = s4_valid && ((from_core && !miss) || (from_fill && fill_core));
  assign response_core = from_fill ? buffer_core : s4_core;
  assign response_id = from_fill ? buffer_id : s4_id;
  assign response_err = from_core && !s4_page_ok;
  assign response_data = read_line & word_bits(response_words);

  // LOOKUP ANSWER
  always_comb begin
    answer_status = LKR_ACK;
    answer_mask = '0;
    answer_words = '0;
    case (s4_op)
      OP_FWD_READ: begin
        answer_status = |snoop_words ? LKR_DATA : LKR_NACK;
        answer_mask = snoop_words;
        answer_words = snoop_words;
      end
      OP_REVOKE: begin
        answer_status = |snoop_words ? LKR_ACK : LKR_NACK;
        answer_mask = snoop_words;
      end
      OP_DMA_READ: begin
        answer_status = s4_page_ok ? LKR_DATA : LKR_NACK;
        answer_mask = s4_mask;
        answer_words = s4_page_ok ? s4_mask : '0;
      end
      OP_FILL: begin
        answer_status = buffer_owner == OWNER_DMA_READ ? LKR_DATA : LKR_ACK;
        answer_mask = buffer_response_mask;
        answer_words = buffer_response_mask;
      end
      default: begin
        answer_status = s4_page_ok ? LKR_ACK : LKR_NACK;
        answer_mask = touched;
      end
    endcase
  end

  // A DMA access that misses answers later from its fill. The port's valid has a copy of its own
  // for the logic inside.
  assign answer = s4_valid && s4_answer && !miss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_rsp_valid <= 1'b0;
      answer_busy <= 1'b0;
      answer_second <= 1'b0;
    end else begin
      fb_rsp_valid <= answer || (answer_busy && !answer_second && answer_two_beats);
      answer_busy <= answer || (answer_busy && !answer_second && answer_two_beats);
      answer_second <= answer_busy && !answer_second && answer_two_beats;
    end
  end

  // The second beat waits in a register of its own, so both beats leave from the output register. A DMA
  // read is answered in two beats whatever its status, since the top's DMA unit takes two for every
  // line: a read held until its page was retired gets NACK in both, with no data.
  // The beat's words are registered beside its data, a byte at a time, and clear the unanswered words
  // after the register, because a snoop's words follow from the word-state read and would otherwise
  // reach the 256 data bits by the north edge last.
  assign answer_bytes = word_bytes(answer_words);

  always_ff @(posedge clk) begin
    if (s4_valid && s4_answer) begin
      fb_rsp_tag <= from_fill ? buffer_tag : s4_tag;
      fb_rsp_status <= answer_status;
      fb_rsp_mask <= answer_mask;
      answer_two_beats <= answer_status == LKR_DATA || s4_op == OP_DMA_READ;
      beat_data <= read_line[BEAT_BITS-1:0];
      beat_bytes <= answer_bytes[BEAT_BITS/8-1:0];
      answer_high <= read_line[LINE_BITS-1:BEAT_BITS];
      high_bytes <= answer_bytes[BE_BITS-1:BEAT_BITS/8];
    end else if (answer_busy && !answer_second && answer_two_beats) begin
      beat_data <= answer_high;
      beat_bytes <= high_bytes;
    end
  end

  always_comb begin
    for (int b = 0; b < BEAT_BITS / 8; b++)
      fb_rsp_data[8*b+:8] = beat_data[8*b+:8] & {8{beat_bytes[b]}};
  end

  assign fb_rsp_beat = answer_second;

  // LINE BUFFER ALLOCATION
  always_comb begin
    case (s4_op)
      OP_STORE: alloc_owner = OWNER_STORE;
      OP_DMA_READ: alloc_owner = OWNER_DMA_READ;
      OP_DMA_WRITE: alloc_owner = OWNER_DMA_WRITE;
      default: alloc_owner = OWNER_LOAD;
    endcase
  end

  assign alloc_prepare = s4_valid && s4_alloc;
  assign alloc_valid = miss;
  assign alloc_pa = line_pa;
  assign alloc_fill_mask = needed & invalid;
  assign alloc_response_mask = s4_op == OP_DMA_READ ? s4_mask : touched;
  assign alloc_write_be = write_be;
  assign alloc_written = register_words;
  assign alloc_data = source_data;
  assign release_valid = s4_valid && from_fill;

  // REGISTER
  assign register_prepare = s4_valid && s4_push;

  always_comb begin
    register_push = 1'b0;
    register_mask = register_words;
    if (s4_valid && hit_write)
      register_push = |register_words;
    if (s4_valid && from_fill && fill_writer)
      register_push = |register_words;
    if (s4_valid && s4_op inside {OP_STORE_LINE, OP_DMA_LINE}) begin
      register_push = s4_page_ok && s4_register_line;
      register_mask = '1;
    end
  end

  assign register_pa = from_fill ? buffer_pa : line_pa;
  assign register_map = from_fill ? buffer_map : s4_map;

  // WRITEBACK
  // A REVOKE writes back the words it takes, because a REGISTER of them may still be on its way to
  // the L2, which then names this cluster owner again. The L2 drops the WRITEBACK otherwise.
  assign writeback_prepare = s4_valid && s4_op inside {OP_RETIRE_LINE, OP_REVOKE};
  assign writeback_load = writeback_prepare && |writeback_mask;
  assign writeback_pa = line_pa;
  assign writeback_mask = s4_op == OP_REVOKE ? snoop_words : registered;
  assign writeback_data = line_data;

  // WRITE HALF
  always_comb begin
    rewrite = 1'b0;
    single_state = merged_state;
    case (s4_op)
      OP_STORE,
      OP_DMA_WRITE: begin
        rewrite = hit_write || (miss && |(touched & registered));
        single_state = miss ? line_state : merged_state;
      end
      OP_FILL: rewrite = 1'b1;
      OP_DMA_LINE: begin
        rewrite = s4_page_ok;
        single_state = ROW_REGISTERED;
      end
      OP_REVOKE: begin
        rewrite = |snoop_words;
        single_state = set_words(line_state, snoop_words, 2'd0);
      end
      OP_RETIRE_LINE: begin
        rewrite = 1'b1;
        single_state = ROW_INVALID;
      end
      OP_SWEEP: rewrite = 1'b1;
      default: rewrite = 1'b0;
    endcase
  end

  assign rewrite_prepare = s4_valid && s4_op inside {OP_STORE, OP_DMA_WRITE, OP_DMA_LINE, OP_FILL, OP_REVOKE, OP_RETIRE_LINE, OP_SWEEP};

  always_ff @(posedge clk) begin
    if (!rst_n)
      b_valid <= 1'b0;
    else
      b_valid <= s4_valid && rewrite;
  end

  // A sweep row keeps the rows as read and a flag to clear their Valid words, applied in the write
  // half, because the coherent flag of the page's map is found late in the access stage.
  always_ff @(posedge clk) begin
    if (rewrite_prepare) begin
      b_line <= s4_line;
      b_both <= s4_op == OP_SWEEP;
      b_data_write <= writer;
      b_data <= merged;
      b_clear_valid <= s4_op == OP_SWEEP && s4_coherent;
      if (s4_op == OP_SWEEP) begin
        b_row0 <= state_read0;
        b_row1 <= state_read1;
      end else begin
        b_row0 <= single_state;
        b_row1 <= single_state;
      end
    end
  end

  assign b_state0 = b_clear_valid ? set_words(b_row0, words_valid(b_row0), 2'd0) : b_row0;
  assign b_state1 = b_clear_valid ? set_words(b_row1, words_valid(b_row1), 2'd0) : b_row1;

  // FULLY REGISTERED LINE
  // A full-line DMA write set its line's bit from the issue cycle.
  assign full_update = s4_valid && rewrite && !(s4_op inside {OP_SWEEP, OP_DMA_LINE});
  assign full_update_value = &words_registered(single_state);

  // ASSERTIONS
  // The forward tag agrees with the page flags, and a fill finds the words of its READ still Invalid.
  always_ff @(posedge clk) begin
    if (rst_n && s4_valid && from_core && s4_page_ok)
      assert (tag_read[63:32] == {25'd0, 1'b1, s4_map});
    if (rst_n && s4_valid && from_fill)
      assert ((buffer_fill_mask & ~invalid) == '0);
  end

endmodule
