// Four input slots for crossbar requests, returned to the crossbar as credits.
module spm_bank_input_queue
  import spm_pkg::*;
  import spm_bank_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic open,

  // CROSSBAR REQUESTS
  input  logic xb_req_valid,
  input  logic xb_req_write,
  input  logic [BANK_LINE_BITS-1:0] xb_req_line,
  input  logic [MAP_BITS-1:0] xb_req_map,
  input  logic [1:0] xb_req_core,
  input  logic [ID_BITS-1:0] xb_req_id,
  input  logic [LINE_BITS-1:0] xb_req_wdata,
  input  logic [BE_BITS-1:0] xb_req_be,
  output logic xb_req_credit,

  // HEAD
  output logic head_valid,
  output logic head_write,
  output logic [BANK_LINE_BITS-1:0] head_line,
  output logic [BANK_PAGE_BITS-1:0] head_page,
  output logic [MAP_BITS-1:0] head_map,
  output logic [MAPS-1:0] head_map_select,
  output logic [1:0] head_core,
  output logic [ID_BITS-1:0] head_id,
  output logic head_full,
  output logic [WORDS-1:0] head_touched,
  output logic [WORDS-1:0] head_partial,
  output logic [LINE_BITS-1:0] head_wdata,
  output logic [1:0] head_slot,
  input  logic pop,
  output logic empty,

  // ACCESS STAGE READ
  input  logic [1:0] read_slot,
  input  logic [1:0] read_be_slot,
  output logic [LINE_BITS-1:0] read_wdata,
  output logic [BE_BITS-1:0] read_be
);

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] credits_owed;
  logic [2:0] count_arrived;
  logic [2:0] credits_known;
  logic [1:0] after_pointer;
  logic stay_arrives;
  logic advance_arrives;
  logic slot_open;

  logic slot_write [SLOTS];
  logic [BANK_LINE_BITS-1:0] slot_line [SLOTS];
  logic [MAP_BITS-1:0] slot_map [SLOTS];
  logic [1:0] slot_core [SLOTS];
  logic [ID_BITS-1:0] slot_id [SLOTS];
  logic [BE_BITS-1:0] slot_be [SLOTS];
  logic [WORDS-1:0] slot_full [SLOTS];
  logic [WORDS-1:0] slot_touched [SLOTS];
  logic [WORDS-1:0] slot_partial [SLOTS];
  logic [WORDS-1:0] head_full_words;

  logic stay_write;
  logic [WORDS-1:0] stay_full;
  logic [WORDS-1:0] stay_touched;
  logic [WORDS-1:0] stay_partial;
  logic [BANK_LINE_BITS-1:0] stay_line;
  logic [MAP_BITS-1:0] stay_map;
  logic [1:0] stay_core;
  logic [ID_BITS-1:0] stay_id;
  logic advance_write;
  logic [WORDS-1:0] advance_full;
  logic [WORDS-1:0] advance_touched;
  logic [WORDS-1:0] advance_partial;
  logic [BANK_LINE_BITS-1:0] advance_line;
  logic [MAP_BITS-1:0] advance_map;
  logic [1:0] advance_core;
  logic [ID_BITS-1:0] advance_id;
  logic [LINE_BITS-1:0] slot_wdata [SLOTS];

  // SLOT STORAGE
  // The slot under the write pointer takes the ports in every cycle while it is free, whether or not
  // a request arrives, and xb_req_valid only moves the pointer. The enable so comes from registers:
  // from the port, it had to reach 2,600 registers through the clock gates that synthesis adds, and
  // their setup and early clock left it no room in the port's budget. A slot that a pop has just freed
  // is read by the access stage in the next cycle, before it can be written over.
  assign slot_open = count != 3'(SLOTS);

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic write_q;
    logic [BANK_LINE_BITS-1:0] line_q;
    logic [MAP_BITS-1:0] map_q;
    logic [1:0] core_q;
    logic [ID_BITS-1:0] id_q;
    logic [BE_BITS-1:0] be_q;
    logic [LINE_BITS-1:0] wdata_q;
    logic [WORDS-1:0] full_q;
    logic [WORDS-1:0] touched_q;
    logic [WORDS-1:0] partial_q;

    always_ff @(posedge clk) begin
      if (slot_open && write_pointer == 2'(s)) begin
        write_q <= xb_req_write;
        line_q <= xb_req_line;
        map_q <= xb_req_map;
        core_q <= xb_req_core;
        id_q <= xb_req_id;
        be_q <= xb_req_be;
        wdata_q <= xb_req_wdata;
        full_q <= words_full(xb_req_be);
        touched_q <= words_touched(xb_req_be);
        partial_q <= words_partial(xb_req_be);
      end
    end

    assign slot_write[s] = write_q;
    assign slot_line[s] = line_q;
    assign slot_map[s] = map_q;
    assign slot_core[s] = core_q;
    assign slot_id[s] = id_q;
    assign slot_be[s] = be_q;
    assign slot_wdata[s] = wdata_q;
    assign slot_full[s] = full_q;
    assign slot_touched[s] = touched_q;
    assign slot_partial[s] = partial_q;
  end

  // POINTERS
  // The late pop only chooses between two counts.
  assign count_arrived = count + 3'(xb_req_valid);
  assign credits_known = credits_owed + (open ? 3'(SLOTS) : 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (xb_req_valid)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= pop ? count_arrived - 3'd1 : count_arrived;
    end
  end

  // CREDITS
  // Four credits are granted once the clearing sweep has ended, then one for each slot that frees.
  // A pop returns its credit in the next cycle without passing through the owed count, so the loop
  // through the crossbar is four cycles and four slots carry one request a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= '0;
      xb_req_credit <= 1'b0;
    end else begin
      credits_owed <= (!pop && credits_owed != '0) ? credits_known - 3'd1 : credits_known;
      xb_req_credit <= pop || credits_owed != '0;
    end
  end

  // HEAD
  assign head_valid = count != '0;
  assign empty = count == '0;
  assign head_slot = read_pointer;
  assign head_wdata = slot_wdata[read_pointer];
  assign head_full = &head_full_words;

  // The head's narrow fields are copied into registers of their own every cycle, so the issue stage
  // reads them without a multiplexer. The next head is the slot after the head when the head leaves,
  // else the head itself, and a request that becomes the head at once comes straight from the ports.
  // The count alone decides that, not xb_req_valid: the ports are taken for the head when the queue
  // is empty and for the slot after it when the queue holds one request, and without a request the
  // copy is not read. The late pop picks last between the two candidates. The page has a copy of its
  // own for the page flag lookups, and the full flag is kept a word at a time, so that the byte
  // enables from the port pass one gate before the register. The words that the byte enables touch or
  // write in part are kept the same way for the access stage, and the map index has a one-hot copy for
  // the busy check.
  assign after_pointer = read_pointer + 2'd1;
  assign stay_arrives = count == 3'd0;
  assign advance_arrives = count == 3'd1;

  always_comb begin
    if (stay_arrives) begin
      stay_write = xb_req_write;
      stay_full = words_full(xb_req_be);
      stay_touched = words_touched(xb_req_be);
      stay_partial = words_partial(xb_req_be);
      stay_line = xb_req_line;
      stay_map = xb_req_map;
      stay_core = xb_req_core;
      stay_id = xb_req_id;
    end else begin
      stay_write = slot_write[read_pointer];
      stay_full = slot_full[read_pointer];
      stay_touched = slot_touched[read_pointer];
      stay_partial = slot_partial[read_pointer];
      stay_line = slot_line[read_pointer];
      stay_map = slot_map[read_pointer];
      stay_core = slot_core[read_pointer];
      stay_id = slot_id[read_pointer];
    end
    if (advance_arrives) begin
      advance_write = xb_req_write;
      advance_full = words_full(xb_req_be);
      advance_touched = words_touched(xb_req_be);
      advance_partial = words_partial(xb_req_be);
      advance_line = xb_req_line;
      advance_map = xb_req_map;
      advance_core = xb_req_core;
      advance_id = xb_req_id;
    end else begin
      advance_write = slot_write[after_pointer];
      advance_full = slot_full[after_pointer];
      advance_touched = slot_touched[after_pointer];
      advance_partial = slot_partial[after_pointer];
      advance_line = slot_line[after_pointer];
      advance_map = slot_map[after_pointer];
      advance_core = slot_core[after_pointer];
      advance_id = slot_id[after_pointer];
    end
  end

  always_ff @(posedge clk) begin
    head_write <= pop ? advance_write : stay_write;
    head_full_words <= pop ? advance_full : stay_full;
    head_touched <= pop ? advance_touched : stay_touched;
    head_partial <= pop ? advance_partial : stay_partial;
    head_line <= pop ? advance_line : stay_line;
    head_page <= pop ? advance_line[BANK_LINE_BITS-1:2] : stay_line[BANK_LINE_BITS-1:2];
    head_map <= pop ? advance_map : stay_map;
    head_map_select <= pop ? MAPS'(1) << advance_map : MAPS'(1) << stay_map;
    head_core <= pop ? advance_core : stay_core;
    head_id <= pop ? advance_id : stay_id;
  end

  // ACCESS STAGE READ
  assign read_wdata = slot_wdata[read_slot];
  assign read_be = slot_be[read_be_slot];

endmodule
