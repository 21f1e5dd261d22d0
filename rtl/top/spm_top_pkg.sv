// Types and sizes shared by the modules of the top level.
package spm_top_pkg;
  import spm_pkg::*;

  // SIZES
  // A response lands in a slot one edge after the bank sends it, and its credit reaches the bank two
  // edges after that, so the loop through the crossbar is three cycles and three slots a bank keep one
  // response a cycle going.
  localparam int RSP_SLOTS = 3;
  localparam int ANSWER_SLOTS = 4;
  localparam int SNOOP_CREDITS = 4;
  localparam int FILL_CREDITS = 8;
  localparam int SNPRSP_CREDIT_BITS = 8;
  localparam int SETTLE_CYCLES = 3;

  // CORE REQUESTS AND RESPONSES
  typedef struct packed {
    logic                      write;
    logic [BANK_LINE_BITS-1:0] line;
    logic [MAP_BITS-1:0]       map;
    logic [ID_BITS-1:0]        id;
    logic [LINE_BITS-1:0]      wdata;
    logic [BE_BITS-1:0]        be;
  } core_request_t;

  typedef struct packed {
    logic [ID_BITS-1:0]   id;
    logic                 err;
    logic [LINE_BITS-1:0] rdata;
  } core_response_t;

  // LOOKUP ANSWERS
  typedef struct packed {
    logic                   valid;
    logic                   beat;
    logic [LK_TAG_BITS-1:0] tag;
    logic [1:0]             status;
    logic [WORDS-1:0]       mask;
    logic [BEAT_BITS-1:0]   data;
  } lookup_answer_t;

endpackage
