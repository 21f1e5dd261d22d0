// One 32 KB bank of the scratchpad with its tags, word state and line buffers.
module spm_bank
  import spm_pkg::*;
#(
  parameter int LB_ENTRIES = 20
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,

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

  // CROSSBAR RESPONSES
  output logic xb_rsp_valid,
  output logic [1:0] xb_rsp_core,
  output logic [ID_BITS-1:0] xb_rsp_id,
  output logic xb_rsp_err,
  output logic [LINE_BITS-1:0] xb_rsp_rdata,
  input  logic xb_rsp_credit,

  // REQUESTS TOWARDS THE L2
  output logic mu_req_valid,
  output logic [1:0] mu_req_kind,
  output logic [4:0] mu_req_tag,
  output logic [PA_LINE_BITS-1:0] mu_req_addr,
  output logic [WORDS-1:0] mu_req_mask,
  output logic [MAP_BITS-1:0] mu_req_map,
  output logic mu_req_beat,
  output logic [BEAT_BITS-1:0] mu_req_data,
  input  logic mu_req_credit,

  // MAP COMMANDS
  input  logic mu_cmd_valid,
  input  logic [2:0] mu_cmd_op,
  input  logic [BANK_PAGE_BITS-1:0] mu_cmd_page,
  input  logic [MAP_BITS-1:0] mu_cmd_map,
  input  logic [PA_PAGE_BITS-1:0] mu_cmd_pa_page,
  output logic mu_cmd_done,
  output logic [1:0] mu_cmd_status,
  input  logic [MAPS-1:0] mu_coherent,
  input  logic [MAPS-1:0] mu_map_busy,
  output logic mu_ready,

  // FILL BEATS
  input  logic fb_fill_valid,
  input  logic [4:0] fb_fill_tag,
  input  logic fb_fill_beat,
  input  logic [BEAT_BITS-1:0] fb_fill_data,

  // SNOOP AND DMA LOOKUPS
  input  logic fb_lk_valid,
  input  logic [1:0] fb_lk_op,
  input  logic [PA_LINE_BITS-1:0] fb_lk_addr,
  input  logic [WORDS-1:0] fb_lk_mask,
  input  logic [LK_TAG_BITS-1:0] fb_lk_tag,
  input  logic [LINE_BITS-1:0] fb_lk_wdata,
  input  logic [BE_BITS-1:0] fb_lk_be,
  output logic fb_lk_credit,
  output logic fb_lk_hit,

  // LOOKUP RESPONSES
  output logic fb_rsp_valid,
  output logic fb_rsp_beat,
  output logic [LK_TAG_BITS-1:0] fb_rsp_tag,
  output logic [1:0] fb_rsp_status,
  output logic [WORDS-1:0] fb_rsp_mask,
  output logic [BEAT_BITS-1:0] fb_rsp_data
);

endmodule
