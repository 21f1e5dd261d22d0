// Operation codes, sizes and word-state helpers shared by the units of a bank.
package spm_bank_pkg;

  import spm_pkg::BANK_LINE_BITS;

  // SIZES
  localparam int ROW_BITS = 8;
  localparam int SLOTS = 4;
  localparam int LOOKUPS = 4;
  localparam int RESPONSES = 4;
  localparam int REGISTERS = 4;
  localparam int CREDIT_BITS = 5;
  localparam int LB_INDEX_BITS = 5;

  // BANK OPERATIONS
  typedef enum logic [3:0] {
    OP_NONE        = 4'd0,
    OP_LOAD        = 4'd1,
    OP_STORE       = 4'd2,
    OP_STORE_LINE  = 4'd3,
    OP_FWD_READ    = 4'd4,
    OP_REVOKE      = 4'd5,
    OP_DMA_READ    = 4'd6,
    OP_DMA_WRITE   = 4'd7,
    OP_DMA_LINE    = 4'd8,
    OP_FILL        = 4'd9,
    OP_RETIRE_LINE = 4'd10,
    OP_INSTALL_ROW = 4'd11,
    OP_TAG_CLEAR   = 4'd12,
    OP_SWEEP       = 4'd13,
    OP_CLEAR       = 4'd14
  } bank_op_t;

  // LINE BUFFER OWNERS
  typedef enum logic [1:0] {
    OWNER_LOAD      = 2'd0,
    OWNER_STORE     = 2'd1,
    OWNER_DMA_READ  = 2'd2,
    OWNER_DMA_WRITE = 2'd3
  } owner_t;

  // STATE ROWS
  localparam logic [31:0] ROW_INVALID = 32'h0000_0000;
  localparam logic [31:0] ROW_REGISTERED = 32'haaaa_aaaa;

  // WORD HELPERS
  function automatic logic [15:0] words_invalid(input logic [31:0] row);
    for (int w = 0; w < 16; w++)
      words_invalid[w] = row[2*w+:2] == 2'd0;
  endfunction

  function automatic logic [15:0] words_valid(input logic [31:0] row);
    for (int w = 0; w < 16; w++)
      words_valid[w] = row[2*w+:2] == 2'd1;
  endfunction

  function automatic logic [15:0] words_registered(input logic [31:0] row);
    for (int w = 0; w < 16; w++)
      words_registered[w] = row[2*w+:2] == 2'd2;
  endfunction

  function automatic logic [15:0] words_touched(input logic [63:0] byte_enables);
    for (int w = 0; w < 16; w++)
      words_touched[w] = |byte_enables[4*w+:4];
  endfunction

  function automatic logic [15:0] words_full(input logic [63:0] byte_enables);
    for (int w = 0; w < 16; w++)
      words_full[w] = &byte_enables[4*w+:4];
  endfunction

  function automatic logic [15:0] words_partial(input logic [63:0] byte_enables);
    for (int w = 0; w < 16; w++)
      words_partial[w] = |byte_enables[4*w+:4] && !(&byte_enables[4*w+:4]);
  endfunction

  function automatic logic [63:0] word_bytes(input logic [15:0] words);
    for (int w = 0; w < 16; w++)
      word_bytes[4*w+:4] = {4{words[w]}};
  endfunction

  function automatic logic [511:0] word_bits(input logic [15:0] words);
    for (int w = 0; w < 16; w++)
      word_bits[32*w+:32] = {32{words[w]}};
  endfunction

  function automatic logic [511:0] byte_bits(input logic [63:0] bytes);
    for (int b = 0; b < 64; b++)
      byte_bits[8*b+:8] = {8{bytes[b]}};
  endfunction

  // An access in the access stage that may allocate a line buffer or rewrite its state row blocks its
  // line for one cycle. Its write half then takes the next slot.
  function automatic logic hazard(input logic [BANK_LINE_BITS-1:0] candidate,
                                  input logic [BANK_LINE_BITS-1:0] held,
                                  input logic block,
                                  input logic block_row);
    if (block_row)
      hazard = held[BANK_LINE_BITS-1:1] == candidate[BANK_LINE_BITS-1:1];
    else
      hazard = block && held == candidate;
  endfunction

  // Words in the mask take the new state, the others keep theirs.
  function automatic logic [31:0] set_words(input logic [31:0] row, input logic [15:0] words, input logic [1:0] state);
    for (int w = 0; w < 16; w++)
      set_words[2*w+:2] = words[w] ? state : row[2*w+:2];
  endfunction

endpackage
