// Issue stage: picks one bank access a cycle, checks its hazards and drives the macro inputs.
module spm_bank_issue
  import spm_pkg::*;
  import spm_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [MAPS-1:0] mu_map_busy,

  // WRITE HALF OF A READ-MODIFY-WRITE
  input  logic b_valid,
  input  logic [BANK_LINE_BITS-1:0] b_line,
  input  logic b_both,
  input  logic b_data_write,
  input  logic [LINE_BITS-1:0] b_data,
  input  logic [31:0] b_state0,
  input  logic [31:0] b_state1,

  // CORE HEAD
  input  logic core_valid,
  input  logic core_write,
  input  logic [BANK_LINE_BITS-1:0] core_line,
  input  logic [MAP_BITS-1:0] core_map,
  input  logic [MAPS-1:0] core_map_select,
  input  logic [1:0] core_core,
  input  logic [ID_BITS-1:0] core_id,
  input  logic core_full,
  input  logic [WORDS-1:0] core_touched,
  input  logic [WORDS-1:0] core_partial,
  input  logic [LINE_BITS-1:0] core_wdata,
  input  logic [1:0] core_slot,
  input  logic core_page_valid,
  input  logic [MAP_BITS-1:0] core_page_map,
  input  logic core_page_retiring,
  input  logic core_line_full,
  input  logic core_match,
  output logic core_pop,

  // SNOOP HEAD
  input  logic snoop_valid,
  input  logic snoop_revoke,
  input  logic [BANK_LINE_BITS-1:0] snoop_line,
  input  logic [WORDS-1:0] snoop_mask,
  input  logic [LK_TAG_BITS-1:0] snoop_tag,
  input  logic [1:0] snoop_entry,
  output logic snoop_pop,

  // DMA HEAD
  input  logic dma_valid,
  input  logic dma_write,
  input  logic [BANK_LINE_BITS-1:0] dma_line,
  input  logic [WORDS-1:0] dma_mask,
  input  logic [LK_TAG_BITS-1:0] dma_tag,
  input  logic [1:0] dma_entry,
  input  logic dma_full,
  input  logic dma_partial,
  input  logic [WORDS-1:0] dma_touched_words,
  input  logic [WORDS-1:0] dma_partial_words,
  input  logic dma_page_valid,
  input  logic [MAP_BITS-1:0] dma_page_map,
  input  logic dma_blocked,
  input  logic dma_in_stage,
  input  logic dma_line_full,
  output logic dma_pop,

  // FILLED LINE
  input  logic fill_valid,
  input  logic fill_blocked,
  input  logic [BANK_LINE_BITS-1:0] fill_line,
  input  owner_t fill_owner,
  output logic fill_issue,

  // COMMAND SLOT
  input  logic command_valid,
  input  bank_op_t command_op,
  input  logic [BANK_LINE_BITS-1:0] command_line,
  input  logic [BANK_LINE_BITS-1:0] retire_line,
  input  logic command_tag_write,
  input  logic [63:0] command_tag_data,
  input  logic command_match,
  output logic command_grant,

  // PHASE SWEEP
  input  logic sweep_valid,
  input  logic [ROW_BITS-1:0] sweep_row,
  input  logic sweeping,
  output logic sweep_grant,

  // ROOM
  input  logic [LB_INDEX_BITS-1:0] lb_free_count,
  input  logic [2:0] response_count,
  input  logic [2:0] register_count,
  input  logic writeback_busy,

  // BLIND WRITE
  output logic full_set,
  output logic [BANK_LINE_BITS-1:0] full_set_line,

  // MACRO INPUTS
  output logic [1:0] data_select,
  output logic data_write,
  output logic [ROW_BITS-1:0] data_address,
  output logic [LINE_BITS-1:0] data_write_data,
  output logic [1:0] state_select,
  output logic state_write,
  output logic [ROW_BITS-1:0] state_address,
  output logic [31:0] state_write_data0,
  output logic [31:0] state_write_data1,
  output logic tag_select,
  output logic tag_write,
  output logic [BANK_PAGE_BITS-1:0] tag_address,
  output logic [63:0] tag_write_data,

  // ACCESS STAGE
  output logic s4_valid,
  output bank_op_t s4_op,
  output logic [BANK_LINE_BITS-1:0] s4_line,
  output logic s4_group,
  output logic [BANK_LINE_BITS-1:0] block_line,
  output logic s4_block,
  output logic s4_block_row,
  output logic s4_from_core,
  output logic s4_from_dma,
  output logic s4_from_fill,
  output logic s4_page_ok,
  output logic [MAP_BITS-1:0] s4_map,
  output logic [1:0] s4_core,
  output logic [ID_BITS-1:0] s4_id,
  output logic [WORDS-1:0] s4_mask,
  output logic [WORDS-1:0] s4_touched,
  output logic [WORDS-1:0] s4_partial,
  output logic [WORDS-1:0] s4_load_words,
  output logic [LK_TAG_BITS-1:0] s4_tag,
  output logic [1:0] s4_source,
  output logic [1:0] s4_be_source,
  output logic s4_register_line,
  output logic s4_respond,
  output logic s4_push,
  output logic s4_alloc,
  output logic s4_answer,
  output logic core_busy
);

  logic [MAPS-1:0] map_busy;
  logic [1:0] sweep_turn;
  logic fill_turn;
  logic s4_register_core;
  logic s4_register_dma;

  logic response_room;
  logic register_room;
  logic buffer_room;
  logic answer_room;
  logic writeback_claim;
  logic writeback_free;

  bank_op_t core_op;
  logic core_page_ok;
  logic core_may_alloc;
  logic core_ready;
  bank_op_t snoop_op;
  logic snoop_ready;
  logic snoop_claim;
  bank_op_t dma_op;
  logic dma_may_alloc;
  logic dma_ready;
  logic dma_claim;
  logic fill_core;
  logic fill_writer;
  logic fill_ready;
  logic command_ready;
  logic sweep_ready;

  logic sweep_first_ready;
  logic fill_first;
  logic upper_ready;
  bank_op_t upper_op;
  logic [BANK_LINE_BITS-1:0] upper_line;
  bank_op_t lower_op;
  logic [BANK_LINE_BITS-1:0] lower_line;

  logic grant_sweep_first;
  logic grant_snoop;
  logic grant_dma;
  logic grant_fill;
  logic grant_command;
  logic grant_core;
  logic grant_sweep_last;
  logic granted;

  bank_op_t op;
  logic [BANK_LINE_BITS-1:0] line;
  logic uses_data;
  logic uses_state;
  logic uses_tag;
  logic both_groups;
  logic blind_write;
  logic core_blind_write;
  logic clear_rows;
  logic [ROW_BITS-1:0] access_row;

  // REGISTERED INPUTS
  always_ff @(posedge clk) begin
    map_busy <= mu_map_busy;
  end

  // SWEEP TURN
  // One cycle in four the phase sweep ranks above snoops and DMA, so it always ends.
  always_ff @(posedge clk) begin
    if (!rst_n)
      sweep_turn <= '0;
    else
      sweep_turn <= sweep_turn + 2'd1;
  end

  // FILL TURN
  // Fills and core requests take turns when both wait. A fill takes two slots, so with fills ranked
  // first a burst of them would hold back the misses that reuse the freed line buffers.
  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_turn <= 1'b0;
    else if (grant_fill || grant_core)
      fill_turn <= grant_core;
  end

  // ROOM
  assign response_room = response_count + 3'(s4_respond) < 3'(RESPONSES);
  assign register_room = register_count + 3'(s4_push) < 3'(REGISTERS);
  assign buffer_room = lb_free_count > LB_INDEX_BITS'(s4_alloc);
  assign answer_room = !s4_answer;

  // WRITEBACK BUFFER
  // A REVOKE and a retire step each take the buffer, and the access stage loads it before the busy
  // flag rises, so the access there claims it too.
  assign writeback_free = !writeback_busy && !writeback_claim;

  // CORE HEAD
  always_comb begin
    if (!core_write)
      core_op = OP_LOAD;
    else if (core_full)
      core_op = OP_STORE_LINE;
    else
      core_op = OP_STORE;
  end

  assign core_page_ok = core_page_valid && core_page_map == core_map;
  assign core_may_alloc = core_op != OP_STORE_LINE;
  // The head's map index is also kept one-hot, so its busy flag is an AND-OR of registers and not a
  // 64-way multiplexer ahead of the grant.
  assign core_ready = core_valid
                   && !(|(map_busy & core_map_select))
                   && !core_page_retiring
                   && !core_match
                   && !hazard(core_line, block_line, s4_block, s4_block_row)
                   && response_room
                   && (buffer_room || !core_may_alloc)
                   && (register_room || !core_write)
                   && !sweeping;

  // SNOOP HEAD
  assign snoop_op = snoop_revoke ? OP_REVOKE : OP_FWD_READ;
  assign snoop_ready = snoop_valid && !hazard(snoop_line, block_line, s4_block, s4_block_row) && answer_room && (writeback_free || !snoop_revoke);
  assign snoop_claim = snoop_valid && answer_room && (writeback_free || !snoop_revoke);

  // DMA HEAD
  always_comb begin
    if (!dma_write)
      dma_op = OP_DMA_READ;
    else if (dma_full)
      dma_op = OP_DMA_LINE;
    else
      dma_op = OP_DMA_WRITE;
  end

  assign dma_may_alloc = !dma_write || dma_partial;
  assign dma_ready = dma_valid
                  && !dma_blocked
                  && answer_room
                  && (buffer_room || !dma_may_alloc)
                  && (register_room || !dma_write);
  assign dma_claim = dma_valid && answer_room && dma_in_stage;

  // FILLED LINE
  assign fill_core = fill_owner == OWNER_LOAD || fill_owner == OWNER_STORE;
  assign fill_writer = fill_owner == OWNER_STORE || fill_owner == OWNER_DMA_WRITE;
  assign fill_ready = fill_valid
                   && !fill_blocked
                   && (fill_core ? response_room : answer_room)
                   && (register_room || !fill_writer);

  // COMMAND SLOT
  assign command_ready = command_valid && (command_op != OP_RETIRE_LINE || (!command_match && writeback_free && !hazard(retire_line, block_line, s4_block, s4_block_row)));
  assign sweep_ready = sweep_valid && !((s4_block || s4_block_row) && block_line[BANK_LINE_BITS-1:1] == sweep_row);

  // ARBITRATION
  // The write half of a read-modify-write owns the slot two cycles after its read. A snoop or DMA head
  // that waits only for the line in the access stage keeps the slot empty, because a read-modify-write
  // granted there would put its write half right behind that line's and hold the head a third cycle.
  assign sweep_first_ready = sweep_ready && sweep_turn == 2'd0;
  assign fill_first = fill_ready && (fill_turn || !core_ready);

  always_comb begin
    grant_sweep_first = 1'b0;
    grant_snoop = 1'b0;
    grant_dma = 1'b0;
    grant_fill = 1'b0;
    grant_command = 1'b0;
    grant_core = 1'b0;
    grant_sweep_last = 1'b0;
    if (!b_valid) begin
      if (sweep_first_ready)
        grant_sweep_first = 1'b1;
      else if (snoop_claim)
        grant_snoop = snoop_ready;
      else if (dma_ready || dma_claim)
        grant_dma = dma_ready;
      else if (command_ready)
        grant_command = 1'b1;
      else if (fill_first)
        grant_fill = 1'b1;
      else if (core_ready)
        grant_core = 1'b1;
      else if (sweep_ready)
        grant_sweep_last = 1'b1;
    end
  end

  assign granted = grant_sweep_first || grant_snoop || grant_dma || grant_fill || grant_command || grant_core || grant_sweep_last;
  assign core_pop = grant_core;
  assign snoop_pop = grant_snoop;
  assign dma_pop = grant_dma;
  assign fill_issue = grant_fill;
  assign command_grant = grant_command;
  assign sweep_grant = grant_sweep_first || grant_sweep_last;

  // SELECTED ACCESS
  // The operation and line are picked in two halves, among the sources that rank above the DMA head
  // and among those below it, so the DMA head's readiness, the latest condition, picks last. The line
  // matters only when an access is granted.
  assign upper_ready = sweep_first_ready || snoop_ready;

  always_comb begin
    if (sweep_first_ready) begin
      upper_op = OP_SWEEP;
      upper_line = {sweep_row, 1'b0};
    end else begin
      upper_op = snoop_op;
      upper_line = snoop_line;
    end
  end

  always_comb begin
    if (command_ready) begin
      lower_op = command_op;
      lower_line = command_line;
    end else if (fill_first) begin
      lower_op = OP_FILL;
      lower_line = fill_line;
    end else if (core_ready) begin
      lower_op = core_op;
      lower_line = core_line;
    end else begin
      lower_op = sweep_ready ? OP_SWEEP : OP_NONE;
      lower_line = {sweep_row, 1'b0};
    end
  end

  always_comb begin
    if (b_valid)
      op = OP_NONE;
    else if (upper_ready)
      op = upper_op;
    else if (snoop_claim)
      op = OP_NONE;
    else if (dma_ready)
      op = dma_op;
    else if (dma_claim)
      op = OP_NONE;
    else
      op = lower_op;
  end

  assign line = upper_ready ? upper_line : (dma_ready ? dma_line : lower_line);

  assign uses_data = op inside {OP_LOAD, OP_STORE, OP_STORE_LINE, OP_FWD_READ, OP_REVOKE, OP_DMA_READ, OP_DMA_WRITE, OP_FILL, OP_RETIRE_LINE};
  assign uses_state = op != OP_NONE && op != OP_TAG_CLEAR;
  assign uses_tag = op inside {OP_LOAD, OP_STORE, OP_STORE_LINE, OP_REVOKE, OP_DMA_READ, OP_DMA_WRITE, OP_DMA_LINE, OP_RETIRE_LINE, OP_TAG_CLEAR, OP_CLEAR}
                 || (op == OP_INSTALL_ROW && command_tag_write);
  assign both_groups = op inside {OP_SWEEP, OP_INSTALL_ROW, OP_CLEAR};
  assign core_blind_write = grant_core && core_op == OP_STORE_LINE && core_page_ok;
  assign blind_write = core_blind_write || (grant_dma && dma_op == OP_DMA_LINE && dma_page_valid);
  assign clear_rows = grant_command && (command_op == OP_INSTALL_ROW || command_op == OP_CLEAR);
  assign access_row = b_valid ? b_line[BANK_LINE_BITS-1:1] : line[BANK_LINE_BITS-1:1];

  // DATA MACROS
  assign data_select[0] = b_valid ? b_data_write && !b_line[0] : uses_data && !line[0];
  assign data_select[1] = b_valid ? b_data_write && b_line[0] : uses_data && line[0];
  // A full-line DMA write writes its state row blind in its issue slot and its data in the write half,
  // so the data macros' write data is chosen by a register alone. A DMA access already leaves the
  // next slot free for its answer, so the second slot costs DMA traffic nothing.
  assign data_write = b_valid || core_blind_write;
  assign data_address = access_row;
  assign data_write_data = b_valid ? b_data : core_wdata;

  // STATE MACROS
  assign state_select[0] = b_valid ? b_both || !b_line[0] : uses_state && (both_groups || !line[0]);
  assign state_select[1] = b_valid ? b_both || b_line[0] : uses_state && (both_groups || line[0]);
  assign state_write = b_valid || blind_write || clear_rows;
  assign state_address = access_row;
  // Outside the write half a state row is written either blind (all Registered) or cleared by a
  // command, so the command's grant picks the row and the core head's page check stays out of it.
  assign state_write_data0 = b_valid ? b_state0 : (clear_rows ? ROW_INVALID : ROW_REGISTERED);
  assign state_write_data1 = b_valid ? b_state1 : (clear_rows ? ROW_INVALID : ROW_REGISTERED);

  // FORWARD TAG
  assign tag_select = !b_valid && uses_tag;
  assign tag_write = grant_command && (command_op == OP_TAG_CLEAR || command_op == OP_CLEAR || command_tag_write);
  assign tag_address = line[BANK_LINE_BITS-1:2];
  assign tag_write_data = command_tag_data;

  // BLIND WRITE
  assign full_set = blind_write;
  assign full_set_line = line;

  // ACCESS STAGE REGISTER
  // The source of the access is registered as flags, so the access stage picks its operands without
  // decoding the operation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_respond <= 1'b0;
      s4_push <= 1'b0;
      s4_alloc <= 1'b0;
      s4_answer <= 1'b0;
      s4_block <= 1'b0;
      s4_block_row <= 1'b0;
      s4_from_core <= 1'b0;
      s4_from_dma <= 1'b0;
      s4_from_fill <= 1'b0;
      writeback_claim <= 1'b0;
    end else begin
      s4_valid <= granted && op != OP_INSTALL_ROW && op != OP_TAG_CLEAR && op != OP_CLEAR;
      s4_respond <= grant_core || (grant_fill && fill_core);
      s4_push <= (grant_core && core_write) || (grant_dma && dma_write) || (grant_fill && fill_writer);
      s4_alloc <= (grant_core && core_may_alloc) || (grant_dma && dma_may_alloc);
      s4_answer <= grant_snoop || grant_dma || (grant_fill && !fill_core);
      // A load of a fully Registered line cannot miss, so it does not block the line behind it.
      s4_block <= granted && op inside {OP_LOAD, OP_STORE, OP_REVOKE, OP_DMA_READ, OP_DMA_WRITE, OP_DMA_LINE, OP_FILL, OP_RETIRE_LINE}
                  && !(grant_core && op == OP_LOAD && core_line_full);
      s4_block_row <= sweep_grant;
      s4_from_core <= grant_core;
      s4_from_dma <= grant_dma;
      s4_from_fill <= grant_fill;
      writeback_claim <= (grant_snoop && snoop_revoke) || (grant_command && command_op == OP_RETIRE_LINE);
    end
  end

  // The access stage's line has copies for the hazard checks and for the word-state select, so those
  // do not wait behind the load of the data select.
  always_ff @(posedge clk) begin
    s4_op <= op;
    s4_line <= line;
    s4_group <= line[0];
    block_line <= line;
    s4_page_ok <= grant_core ? core_page_ok : (grant_dma ? dma_page_valid : 1'b1);
    s4_map <= grant_dma ? dma_page_map : core_map;
    s4_core <= core_core;
    s4_id <= core_id;
    s4_mask <= grant_dma ? dma_mask : snoop_mask;
    s4_touched <= grant_dma ? dma_touched_words : core_touched;
    s4_partial <= grant_dma ? dma_partial_words : core_partial;
    s4_load_words <= grant_core && core_op == OP_LOAD && core_page_ok ? core_touched : '0;
    s4_tag <= grant_dma ? dma_tag : snoop_tag;
    s4_register_core <= !core_line_full;
    s4_register_dma <= !dma_line_full;
    if (grant_dma)
      s4_source <= dma_entry;
    else if (grant_snoop)
      s4_source <= snoop_entry;
    else
      s4_source <= core_slot;
  end

  // The byte enables of the source have a copy of its slot of their own, apart from the load of the
  // 512 data bits, because the word masks that follow them decide REGISTER and the state row.
  always_ff @(posedge clk) begin
    if (grant_dma)
      s4_be_source <= dma_entry;
    else if (grant_snoop)
      s4_be_source <= snoop_entry;
    else
      s4_be_source <= core_slot;
  end

  // Both heads' bits are registered, so the choice between them follows the access.
  assign s4_register_line = s4_op == OP_DMA_LINE ? s4_register_dma : s4_register_core;

  assign core_busy = s4_valid && s4_op inside {OP_LOAD, OP_STORE, OP_STORE_LINE, OP_FILL};

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n && b_valid)
      assert (!granted);
    if (rst_n && blind_write)
      assert (!hazard(line, block_line, s4_block, s4_block_row));
  end

endmodule
