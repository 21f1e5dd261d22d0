// Shared widths, message codes and header layout of the scratchpad.
package spm_pkg;

  // ADDRESSING
  localparam int CORES = 4;
  localparam int BANKS = 4;
  localparam int OFFSET_BITS = 17;
  localparam int MAP_BITS = 6;
  localparam int MAPS = 64;
  localparam int ID_BITS = 4;
  localparam int LINE_BITS = 512;
  localparam int BE_BITS = 64;
  localparam int WORDS = 16;
  localparam int BANK_LINE_BITS = 9;
  localparam int BANK_PAGE_BITS = 7;
  localparam int STASH_PAGE_BITS = 9;
  localparam int PA_BITS = 40;
  localparam int VA_BITS = 48;
  localparam int PA_LINE_BITS = 34;
  localparam int PA_PAGE_BITS = 32;
  localparam int BEAT_BITS = 256;

  // WORD STATE
  typedef enum logic [1:0] {
    WORD_INVALID    = 2'd0,
    WORD_VALID      = 2'd1,
    WORD_REGISTERED = 2'd2
  } word_state_t;

  // L2 CHANNEL MESSAGE TYPES
  localparam logic [2:0] MSG_READ      = 3'd1;
  localparam logic [2:0] MSG_REGISTER  = 3'd2;
  localparam logic [2:0] MSG_WRITEBACK = 3'd3;

  localparam logic [2:0] MSG_DATA      = 3'd1;
  localparam logic [2:0] MSG_REG_ACK   = 3'd2;
  localparam logic [2:0] MSG_WB_ACK    = 3'd3;

  localparam logic [2:0] MSG_FWD_READ  = 3'd1;
  localparam logic [2:0] MSG_REVOKE    = 3'd2;

  localparam logic [2:0] MSG_SNP_DATA  = 3'd1;
  localparam logic [2:0] MSG_SNP_ACK   = 3'd2;
  localparam logic [2:0] MSG_SNP_NACK  = 3'd3;

  // L2 CHANNEL HEADER
  localparam int TID_BITS = 8;
  localparam int HDR_BITS = 3 + TID_BITS + PA_LINE_BITS + WORDS + MAP_BITS;

  typedef struct packed {
    logic [2:0]              kind;
    logic [TID_BITS-1:0]     tid;
    logic [PA_LINE_BITS-1:0] addr;
    logic [WORDS-1:0]        mask;
    logic [MAP_BITS-1:0]     map;
  } l2_hdr_t;

  // BANK TO MAP REQUESTS
  localparam logic [1:0] MU_READ      = 2'd1;
  localparam logic [1:0] MU_REGISTER  = 2'd2;
  localparam logic [1:0] MU_WRITEBACK = 2'd3;

  // MAP TO BANK COMMANDS
  localparam logic [2:0] CMD_PROBE   = 3'd1;
  localparam logic [2:0] CMD_INSTALL = 3'd2;
  localparam logic [2:0] CMD_RETIRE  = 3'd3;
  localparam logic [2:0] CMD_PHASE   = 3'd4;

  localparam logic [1:0] CMD_OK       = 2'd0;
  localparam logic [1:0] CMD_PRESENT  = 2'd1;
  localparam logic [1:0] CMD_SET_FULL = 2'd2;

  // SNOOP AND DMA LOOKUPS
  localparam logic [1:0] LK_FWD_READ  = 2'd0;
  localparam logic [1:0] LK_REVOKE    = 2'd1;
  localparam logic [1:0] LK_DMA_READ  = 2'd2;
  localparam logic [1:0] LK_DMA_WRITE = 2'd3;

  localparam logic [1:0] LKR_DATA = 2'd0;
  localparam logic [1:0] LKR_ACK  = 2'd1;
  localparam logic [1:0] LKR_NACK = 2'd2;

  localparam int LK_TAG_BITS = 3;
  localparam int LK_HIT_LATENCY = 3;

  // SCAN
  localparam int BANK_CHAINS = 4;
  localparam int MAP_CHAINS = 2;
  localparam int TOP_CLK_CHAINS = 3;
  localparam int TOP_CHAINS = BANKS * BANK_CHAINS + MAP_CHAINS + TOP_CLK_CHAINS + 1;

endpackage
