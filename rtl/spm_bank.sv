// One 32 KB bank of the scratchpad with its tags, word state and line buffers.
module spm_bank
  import spm_pkg::*;
  import spm_bank_pkg::*;
#(
  parameter int LB_ENTRIES = 16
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

  localparam int MISS_ENTRIES = LB_ENTRIES - 1;

  // ISSUE AND ACCESS STAGES
  logic b_valid;
  logic [BANK_LINE_BITS-1:0] b_line;
  logic b_both;
  logic b_data_write;
  logic [LINE_BITS-1:0] b_data;
  logic [31:0] b_state0;
  logic [31:0] b_state1;
  logic s4_valid;
  bank_op_t s4_op;
  logic [BANK_LINE_BITS-1:0] s4_line;
  logic s4_group;
  logic [BANK_LINE_BITS-1:0] block_line;
  logic s4_block;
  logic s4_block_row;
  logic fill_blocked;
  logic s4_from_core;
  logic s4_from_dma;
  logic s4_from_fill;
  logic s4_page_ok;
  logic [MAP_BITS-1:0] s4_map;
  logic [1:0] s4_core;
  logic [ID_BITS-1:0] s4_id;
  logic [WORDS-1:0] s4_mask;
  logic [WORDS-1:0] s4_touched;
  logic [WORDS-1:0] s4_partial;
  logic [WORDS-1:0] s4_load_words;
  logic [LK_TAG_BITS-1:0] s4_tag;
  logic [1:0] s4_source;
  logic [1:0] s4_be_source;
  logic s4_register_line;
  logic s4_respond;
  logic s4_push;
  logic s4_alloc;
  logic s4_answer;
  logic core_busy;

  // MACRO INPUTS AND OUTPUTS
  logic [1:0] data_select;
  logic data_write;
  logic [ROW_BITS-1:0] data_address;
  logic [LINE_BITS-1:0] data_write_data;
  logic [LINE_BITS-1:0] data_read0;
  logic [LINE_BITS-1:0] data_read1;
  logic [1:0] state_select;
  logic state_write;
  logic [ROW_BITS-1:0] state_address;
  logic [31:0] state_write_data0;
  logic [31:0] state_write_data1;
  logic [31:0] state_read0;
  logic [31:0] state_read1;
  logic tag_select;
  logic tag_write;
  logic [BANK_PAGE_BITS-1:0] tag_address;
  logic [63:0] tag_write_data;
  logic [63:0] tag_read;

  // CORE INPUT QUEUE
  logic open;
  logic core_valid;
  logic core_write;
  logic [BANK_LINE_BITS-1:0] core_line;
  logic [BANK_PAGE_BITS-1:0] core_page;
  logic [MAP_BITS-1:0] core_map;
  logic [MAPS-1:0] core_map_select;
  logic [1:0] core_core;
  logic [ID_BITS-1:0] core_id;
  logic core_full;
  logic [WORDS-1:0] core_touched;
  logic [WORDS-1:0] core_partial;
  logic [LINE_BITS-1:0] core_wdata;
  logic [1:0] core_slot;
  logic core_pop;
  logic queue_empty;
  logic [LINE_BITS-1:0] slot_wdata;
  logic [BE_BITS-1:0] slot_be;

  // LOOKUPS
  logic rt_select;
  logic rt_write;
  logic [5:0] rt_address;
  logic [255:0] rt_write_data;
  logic rt_port_free;
  logic rt_waiting;
  logic [255:0] rt_read;
  logic snoop_valid;
  logic snoop_revoke;
  logic [BANK_LINE_BITS-1:0] snoop_line;
  logic [WORDS-1:0] snoop_mask;
  logic [LK_TAG_BITS-1:0] snoop_tag;
  logic [1:0] snoop_entry;
  logic snoop_pop;
  logic dma_valid;
  logic dma_write;
  logic [BANK_LINE_BITS-1:0] dma_line;
  logic [WORDS-1:0] dma_mask;
  logic [LK_TAG_BITS-1:0] dma_tag;
  logic [1:0] dma_entry;
  logic dma_full;
  logic dma_partial;
  logic [WORDS-1:0] dma_touched_words;
  logic [WORDS-1:0] dma_partial_words;
  logic dma_pop;
  logic [LINE_BITS-1:0] entry_wdata;
  logic [BE_BITS-1:0] entry_be;
  logic drain_pending;

  // PAGES
  logic core_page_valid;
  logic [MAP_BITS-1:0] core_page_map;
  logic core_page_retiring;
  logic core_line_full;
  logic dma_page_valid;
  logic [MAP_BITS-1:0] dma_page_map;
  logic retire_busy;
  logic dma_blocked;
  logic dma_in_stage;
  logic [LOOKUPS-1:0][BANK_LINE_BITS-1:0] lookup_line;
  logic [LOOKUPS-1:0] lookup_match;
  logic dma_line_full;
  logic full_set;
  logic [BANK_LINE_BITS-1:0] full_set_line;
  logic full_update;
  logic full_update_value;

  // LINE BUFFERS
  logic alloc_prepare;
  logic alloc_valid;
  logic [PA_LINE_BITS-1:0] alloc_pa;
  logic [WORDS-1:0] alloc_fill_mask;
  logic [WORDS-1:0] alloc_response_mask;
  owner_t alloc_owner;
  logic [BE_BITS-1:0] alloc_write_be;
  logic [WORDS-1:0] alloc_written;
  logic [LINE_BITS-1:0] alloc_data;
  logic [LB_INDEX_BITS-1:0] lb_free_count;
  logic release_valid;
  logic fill_valid;
  logic [BANK_LINE_BITS-1:0] fill_line;
  owner_t fill_owner;
  logic fill_issue;
  logic read_valid;
  logic [LB_INDEX_BITS-1:0] read_index;
  logic [PA_LINE_BITS-1:0] read_pa;
  logic [WORDS-1:0] read_mask;
  logic read_sent;
  logic core_match;
  logic command_match;
  logic buffers_busy;
  logic [LINE_BITS-1:0] buffer_data;
  logic [BE_BITS-1:0] buffer_write_be;
  logic [WORDS-1:0] buffer_written;
  logic [WORDS-1:0] buffer_fill_mask;
  logic [WORDS-1:0] buffer_response_mask;
  logic [WORDS-1:0] buffer_load_words;
  owner_t buffer_owner;
  logic [1:0] buffer_core;
  logic [ID_BITS-1:0] buffer_id;
  logic [LK_TAG_BITS-1:0] buffer_tag;
  logic [MAP_BITS-1:0] buffer_map;
  logic [PA_LINE_BITS-1:0] buffer_pa;
  logic buffer_phase;

  // RESPONSES AND REQUESTS
  logic response_prepare;
  logic response_push;
  logic [1:0] response_core;
  logic [ID_BITS-1:0] response_id;
  logic response_err;
  logic [LINE_BITS-1:0] response_data;
  logic [2:0] response_count;
  logic register_prepare;
  logic register_push;
  logic [PA_LINE_BITS-1:0] register_pa;
  logic [WORDS-1:0] register_mask;
  logic [MAP_BITS-1:0] register_map;
  logic [2:0] register_count;
  logic register_pop;
  logic writeback_prepare;
  logic writeback_load;
  logic [PA_LINE_BITS-1:0] writeback_pa;
  logic [WORDS-1:0] writeback_mask;
  logic [LINE_BITS-1:0] writeback_data;
  logic writeback_busy;

  // COMMANDS
  logic command_valid;
  bank_op_t command_op;
  logic [BANK_LINE_BITS-1:0] command_line;
  logic [BANK_LINE_BITS-1:0] retire_line;
  logic command_tag_write;
  logic [63:0] command_tag_data;
  logic command_grant;
  logic install;
  logic retire_start;
  logic retire_end;
  logic [BANK_PAGE_BITS-1:0] command_page;
  logic [MAP_BITS-1:0] command_map;
  logic phase_mark;
  logic phase_running;
  logic sweep_valid;
  logic [ROW_BITS-1:0] sweep_row;
  logic sweep_coherent;
  logic sweeping;
  logic sweep_grant;

  // RESET REGISTER
  // rst_n reaches the bank from a register of the top, and fans out to every unit from this one, which
  // gives the reset tree a whole cycle.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // SCAN
  // The scan outputs stay tied low until the chains are stitched after placement.
  logic scan_unused;

  assign scan_out = '0;
  assign scan_unused = ^{scan_in, scan_en, test_mode};

  // CORE INPUT QUEUE
  spm_bank_input_queue u_input_queue (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .open            (open),
    .xb_req_valid    (xb_req_valid),
    .xb_req_write    (xb_req_write),
    .xb_req_line     (xb_req_line),
    .xb_req_map      (xb_req_map),
    .xb_req_core     (xb_req_core),
    .xb_req_id       (xb_req_id),
    .xb_req_wdata    (xb_req_wdata),
    .xb_req_be       (xb_req_be),
    .xb_req_credit   (xb_req_credit),
    .head_valid      (core_valid),
    .head_write      (core_write),
    .head_line       (core_line),
    .head_page       (core_page),
    .head_map        (core_map),
    .head_map_select (core_map_select),
    .head_core       (core_core),
    .head_id         (core_id),
    .head_full       (core_full),
    .head_touched    (core_touched),
    .head_partial    (core_partial),
    .head_wdata      (core_wdata),
    .head_slot       (core_slot),
    .pop             (core_pop),
    .empty           (queue_empty),
    .read_slot       (s4_source),
    .read_be_slot    (s4_be_source),
    .read_wdata      (slot_wdata),
    .read_be         (slot_be)
  );

  // LOOKUPS
  spm_bank_lookup u_lookup (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .open               (open),
    .fb_lk_valid        (fb_lk_valid),
    .fb_lk_op           (fb_lk_op),
    .fb_lk_addr         (fb_lk_addr),
    .fb_lk_mask         (fb_lk_mask),
    .fb_lk_tag          (fb_lk_tag),
    .fb_lk_wdata        (fb_lk_wdata),
    .fb_lk_be           (fb_lk_be),
    .fb_lk_credit       (fb_lk_credit),
    .fb_lk_hit          (fb_lk_hit),
    .command_select     (rt_select),
    .command_write      (rt_write),
    .command_address    (rt_address),
    .command_write_data (rt_write_data),
    .command_waiting    (rt_waiting),
    .port_free          (rt_port_free),
    .tag_read_data      (rt_read),
    .snoop_valid        (snoop_valid),
    .snoop_revoke       (snoop_revoke),
    .snoop_line         (snoop_line),
    .snoop_mask         (snoop_mask),
    .snoop_tag          (snoop_tag),
    .snoop_entry        (snoop_entry),
    .snoop_pop          (snoop_pop),
    .dma_valid          (dma_valid),
    .dma_write          (dma_write),
    .dma_line           (dma_line),
    .dma_mask           (dma_mask),
    .dma_tag            (dma_tag),
    .dma_entry          (dma_entry),
    .dma_full           (dma_full),
    .dma_partial        (dma_partial),
    .dma_touched_words  (dma_touched_words),
    .dma_partial_words  (dma_partial_words),
    .dma_pop            (dma_pop),
    .read_entry         (s4_source),
    .read_be_entry      (s4_be_source),
    .read_wdata         (entry_wdata),
    .read_be            (entry_be),
    .retire_busy        (retire_busy),
    .block_line         (block_line),
    .block              (s4_block),
    .block_row          (s4_block_row),
    .lookup_line        (lookup_line),
    .lookup_match       (lookup_match),
    .dma_blocked        (dma_blocked),
    .dma_in_stage       (dma_in_stage),
    .drain_page         (command_page),
    .drain_pending      (drain_pending)
  );

  // PAGE FLAGS
  spm_bank_pages u_pages (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .mu_coherent        (mu_coherent),
    .install            (install),
    .install_page       (command_page),
    .install_map        (command_map),
    .retire_start       (retire_start),
    .retire_end         (retire_end),
    .retire_page        (command_page),
    .full_set           (full_set),
    .full_set_line      (full_set_line),
    .full_update        (full_update),
    .full_update_line   (s4_line),
    .full_update_value  (full_update_value),
    .core_line          (core_line),
    .core_page          (core_page),
    .core_page_valid    (core_page_valid),
    .core_page_map      (core_page_map),
    .core_page_retiring (core_page_retiring),
    .core_line_full     (core_line_full),
    .dma_line           (dma_line),
    .dma_page_valid     (dma_page_valid),
    .dma_page_map       (dma_page_map),
    .dma_line_full      (dma_line_full),
    .retire_busy        (retire_busy),
    .sweep_page         (sweep_row[ROW_BITS-1:1]),
    .sweep_coherent     (sweep_coherent)
  );

  // LINE BUFFERS
  spm_bank_line_buffers #(
    .ENTRIES (MISS_ENTRIES)
  ) u_line_buffers (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .fb_fill_valid        (fb_fill_valid),
    .fb_fill_tag          (fb_fill_tag),
    .fb_fill_beat         (fb_fill_beat),
    .fb_fill_data         (fb_fill_data),
    .alloc_prepare        (alloc_prepare),
    .alloc_valid          (alloc_valid),
    .alloc_line           (s4_line),
    .alloc_pa             (alloc_pa),
    .alloc_fill_mask      (alloc_fill_mask),
    .alloc_response_mask  (alloc_response_mask),
    .alloc_owner          (alloc_owner),
    .alloc_core           (s4_core),
    .alloc_id             (s4_id),
    .alloc_tag            (s4_tag),
    .alloc_map            (s4_map),
    .alloc_write_be       (alloc_write_be),
    .alloc_written        (alloc_written),
    .alloc_data           (alloc_data),
    .free_count           (lb_free_count),
    .release_valid        (release_valid),
    .block_line           (block_line),
    .block                (s4_block),
    .block_row            (s4_block_row),
    .fill_valid           (fill_valid),
    .fill_blocked         (fill_blocked),
    .fill_line            (fill_line),
    .fill_owner           (fill_owner),
    .fill_issue           (fill_issue),
    .read_valid           (read_valid),
    .read_index           (read_index),
    .read_pa              (read_pa),
    .read_mask            (read_mask),
    .read_sent            (read_sent),
    .register_count       (register_count),
    .register_pop         (register_pop),
    .core_line            (core_line),
    .lookup_line          (lookup_line),
    .retire_line          (retire_line),
    .core_match           (core_match),
    .lookup_match         (lookup_match),
    .command_match        (command_match),
    .phase_mark           (phase_mark),
    .phase_running        (phase_running),
    .drain_busy           (buffers_busy),
    .buffer_data          (buffer_data),
    .buffer_write_be      (buffer_write_be),
    .buffer_written       (buffer_written),
    .buffer_fill_mask     (buffer_fill_mask),
    .buffer_response_mask (buffer_response_mask),
    .buffer_load_words    (buffer_load_words),
    .buffer_owner         (buffer_owner),
    .buffer_core          (buffer_core),
    .buffer_id            (buffer_id),
    .buffer_tag           (buffer_tag),
    .buffer_map           (buffer_map),
    .buffer_pa            (buffer_pa),
    .buffer_phase         (buffer_phase)
  );

  // ISSUE STAGE
  spm_bank_issue u_issue (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .mu_map_busy        (mu_map_busy),
    .b_valid            (b_valid),
    .b_line             (b_line),
    .b_both             (b_both),
    .b_data_write       (b_data_write),
    .b_data             (b_data),
    .b_state0           (b_state0),
    .b_state1           (b_state1),
    .core_valid         (core_valid),
    .core_write         (core_write),
    .core_line          (core_line),
    .core_map           (core_map),
    .core_map_select    (core_map_select),
    .core_core          (core_core),
    .core_id            (core_id),
    .core_full          (core_full),
    .core_touched       (core_touched),
    .core_partial       (core_partial),
    .core_wdata         (core_wdata),
    .core_slot          (core_slot),
    .core_page_valid    (core_page_valid),
    .core_page_map      (core_page_map),
    .core_page_retiring (core_page_retiring),
    .core_line_full     (core_line_full),
    .core_match         (core_match),
    .core_pop           (core_pop),
    .snoop_valid        (snoop_valid),
    .snoop_revoke       (snoop_revoke),
    .snoop_line         (snoop_line),
    .snoop_mask         (snoop_mask),
    .snoop_tag          (snoop_tag),
    .snoop_entry        (snoop_entry),
    .snoop_pop          (snoop_pop),
    .dma_valid          (dma_valid),
    .dma_write          (dma_write),
    .dma_line           (dma_line),
    .dma_mask           (dma_mask),
    .dma_tag            (dma_tag),
    .dma_entry          (dma_entry),
    .dma_full           (dma_full),
    .dma_partial        (dma_partial),
    .dma_touched_words  (dma_touched_words),
    .dma_partial_words  (dma_partial_words),
    .dma_page_valid     (dma_page_valid),
    .dma_page_map       (dma_page_map),
    .dma_blocked        (dma_blocked),
    .dma_in_stage       (dma_in_stage),
    .dma_line_full      (dma_line_full),
    .dma_pop            (dma_pop),
    .fill_valid         (fill_valid),
    .fill_blocked       (fill_blocked),
    .fill_line          (fill_line),
    .fill_owner         (fill_owner),
    .fill_issue         (fill_issue),
    .command_valid      (command_valid),
    .command_op         (command_op),
    .command_line       (command_line),
    .retire_line        (retire_line),
    .command_tag_write  (command_tag_write),
    .command_tag_data   (command_tag_data),
    .command_match      (command_match),
    .command_grant      (command_grant),
    .sweep_valid        (sweep_valid),
    .sweep_row          (sweep_row),
    .sweeping           (sweeping),
    .sweep_grant        (sweep_grant),
    .lb_free_count      (lb_free_count),
    .response_count     (response_count),
    .register_count     (register_count),
    .writeback_busy     (writeback_busy),
    .full_set           (full_set),
    .full_set_line      (full_set_line),
    .data_select        (data_select),
    .data_write         (data_write),
    .data_address       (data_address),
    .data_write_data    (data_write_data),
    .state_select       (state_select),
    .state_write        (state_write),
    .state_address      (state_address),
    .state_write_data0  (state_write_data0),
    .state_write_data1  (state_write_data1),
    .tag_select         (tag_select),
    .tag_write          (tag_write),
    .tag_address        (tag_address),
    .tag_write_data     (tag_write_data),
    .s4_valid           (s4_valid),
    .s4_op              (s4_op),
    .s4_line            (s4_line),
    .s4_group           (s4_group),
    .block_line         (block_line),
    .s4_block           (s4_block),
    .s4_block_row       (s4_block_row),
    .s4_from_core       (s4_from_core),
    .s4_from_dma        (s4_from_dma),
    .s4_from_fill       (s4_from_fill),
    .s4_page_ok         (s4_page_ok),
    .s4_map             (s4_map),
    .s4_core            (s4_core),
    .s4_id              (s4_id),
    .s4_mask            (s4_mask),
    .s4_touched         (s4_touched),
    .s4_partial         (s4_partial),
    .s4_load_words      (s4_load_words),
    .s4_tag             (s4_tag),
    .s4_source          (s4_source),
    .s4_be_source       (s4_be_source),
    .s4_register_line   (s4_register_line),
    .s4_respond         (s4_respond),
    .s4_push            (s4_push),
    .s4_alloc           (s4_alloc),
    .s4_answer          (s4_answer),
    .core_busy          (core_busy)
  );

  // MACROS
  spm_bank_storage u_storage (
    .clk               (clk),
    .data_select       (data_select),
    .data_write        (data_write),
    .data_address      (data_address),
    .data_write_data   (data_write_data),
    .data_read0        (data_read0),
    .data_read1        (data_read1),
    .state_select      (state_select),
    .state_write       (state_write),
    .state_address     (state_address),
    .state_write_data0 (state_write_data0),
    .state_write_data1 (state_write_data1),
    .state_read0       (state_read0),
    .state_read1       (state_read1),
    .tag_select        (tag_select),
    .tag_write         (tag_write),
    .tag_address       (tag_address),
    .tag_write_data    (tag_write_data),
    .tag_read          (tag_read)
  );

  // ACCESS STAGE
  spm_bank_access u_access (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .s4_valid             (s4_valid),
    .s4_op                (s4_op),
    .s4_line              (s4_line),
    .s4_group             (s4_group),
    .s4_from_core         (s4_from_core),
    .s4_from_dma          (s4_from_dma),
    .s4_from_fill         (s4_from_fill),
    .s4_page_ok           (s4_page_ok),
    .s4_map               (s4_map),
    .s4_core              (s4_core),
    .s4_id                (s4_id),
    .s4_mask              (s4_mask),
    .s4_touched           (s4_touched),
    .s4_partial           (s4_partial),
    .s4_load_words        (s4_load_words),
    .s4_tag               (s4_tag),
    .s4_register_line     (s4_register_line),
    .s4_coherent          (sweep_coherent),
    .s4_respond           (s4_respond),
    .s4_push              (s4_push),
    .s4_alloc             (s4_alloc),
    .s4_answer            (s4_answer),
    .data_read0           (data_read0),
    .data_read1           (data_read1),
    .state_read0          (state_read0),
    .state_read1          (state_read1),
    .tag_read             (tag_read),
    .slot_wdata           (slot_wdata),
    .slot_be              (slot_be),
    .entry_wdata          (entry_wdata),
    .entry_be             (entry_be),
    .buffer_data          (buffer_data),
    .buffer_write_be      (buffer_write_be),
    .buffer_written       (buffer_written),
    .buffer_fill_mask     (buffer_fill_mask),
    .buffer_response_mask (buffer_response_mask),
    .buffer_load_words    (buffer_load_words),
    .buffer_owner         (buffer_owner),
    .buffer_core          (buffer_core),
    .buffer_id            (buffer_id),
    .buffer_tag           (buffer_tag),
    .buffer_map           (buffer_map),
    .buffer_pa            (buffer_pa),
    .buffer_phase         (buffer_phase),
    .b_valid              (b_valid),
    .b_line               (b_line),
    .b_both               (b_both),
    .b_data_write         (b_data_write),
    .b_data               (b_data),
    .b_state0             (b_state0),
    .b_state1             (b_state1),
    .response_prepare     (response_prepare),
    .response_push        (response_push),
    .response_core        (response_core),
    .response_id          (response_id),
    .response_err         (response_err),
    .response_data        (response_data),
    .fb_rsp_valid         (fb_rsp_valid),
    .fb_rsp_beat          (fb_rsp_beat),
    .fb_rsp_tag           (fb_rsp_tag),
    .fb_rsp_status        (fb_rsp_status),
    .fb_rsp_mask          (fb_rsp_mask),
    .fb_rsp_data          (fb_rsp_data),
    .alloc_prepare        (alloc_prepare),
    .alloc_valid          (alloc_valid),
    .alloc_pa             (alloc_pa),
    .alloc_fill_mask      (alloc_fill_mask),
    .alloc_response_mask  (alloc_response_mask),
    .alloc_owner          (alloc_owner),
    .alloc_write_be       (alloc_write_be),
    .alloc_written        (alloc_written),
    .alloc_data           (alloc_data),
    .release_valid        (release_valid),
    .register_prepare     (register_prepare),
    .register_push        (register_push),
    .register_pa          (register_pa),
    .register_mask        (register_mask),
    .register_map         (register_map),
    .writeback_prepare    (writeback_prepare),
    .writeback_load       (writeback_load),
    .writeback_pa         (writeback_pa),
    .writeback_mask       (writeback_mask),
    .writeback_data       (writeback_data),
    .full_update          (full_update),
    .full_update_value    (full_update_value)
  );

  // CORE RESPONSES
  spm_bank_response u_response (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .prepare       (response_prepare),
    .push          (response_push),
    .push_core     (response_core),
    .push_id       (response_id),
    .push_err      (response_err),
    .push_data     (response_data),
    .count         (response_count),
    .xb_rsp_valid  (xb_rsp_valid),
    .xb_rsp_core   (xb_rsp_core),
    .xb_rsp_id     (xb_rsp_id),
    .xb_rsp_err    (xb_rsp_err),
    .xb_rsp_rdata  (xb_rsp_rdata),
    .xb_rsp_credit (xb_rsp_credit)
  );

  // REQUESTS TOWARDS THE L2
  spm_bank_requests #(
    .WRITEBACK_TAG (LB_ENTRIES - 1)
  ) u_requests (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .register_prepare  (register_prepare),
    .register_push     (register_push),
    .register_pa       (register_pa),
    .register_mask     (register_mask),
    .register_map      (register_map),
    .register_count    (register_count),
    .register_pop      (register_pop),
    .writeback_prepare (writeback_prepare),
    .writeback_load    (writeback_load),
    .writeback_pa      (writeback_pa),
    .writeback_mask    (writeback_mask),
    .writeback_data    (writeback_data),
    .writeback_busy    (writeback_busy),
    .read_valid        (read_valid),
    .read_index        (read_index),
    .read_pa           (read_pa),
    .read_mask         (read_mask),
    .read_sent         (read_sent),
    .mu_req_valid      (mu_req_valid),
    .mu_req_kind       (mu_req_kind),
    .mu_req_tag        (mu_req_tag),
    .mu_req_addr       (mu_req_addr),
    .mu_req_mask       (mu_req_mask),
    .mu_req_map        (mu_req_map),
    .mu_req_beat       (mu_req_beat),
    .mu_req_data       (mu_req_data),
    .mu_req_credit     (mu_req_credit)
  );

  // COMMANDS
  spm_bank_command u_command (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .mu_cmd_valid      (mu_cmd_valid),
    .mu_cmd_op         (mu_cmd_op),
    .mu_cmd_page       (mu_cmd_page),
    .mu_cmd_map        (mu_cmd_map),
    .mu_cmd_pa_page    (mu_cmd_pa_page),
    .mu_cmd_done       (mu_cmd_done),
    .mu_cmd_status     (mu_cmd_status),
    .mu_ready          (mu_ready),
    .open              (open),
    .port_free         (rt_port_free),
    .tag_read_data     (rt_read),
    .rt_select         (rt_select),
    .rt_write          (rt_write),
    .rt_address        (rt_address),
    .rt_write_data     (rt_write_data),
    .rt_waiting        (rt_waiting),
    .command_valid     (command_valid),
    .command_op        (command_op),
    .command_line      (command_line),
    .retire_line       (retire_line),
    .command_tag_write (command_tag_write),
    .command_tag_data  (command_tag_data),
    .command_grant     (command_grant),
    .install           (install),
    .retire_start      (retire_start),
    .retire_end        (retire_end),
    .page              (command_page),
    .map               (command_map),
    .retire_pa         (tag_read[PA_PAGE_BITS-1:0]),
    .writeback_busy    (writeback_busy),
    .drain_pending     (drain_pending),
    .phase_mark        (phase_mark),
    .phase_running     (phase_running),
    .queue_empty       (queue_empty),
    .buffers_busy      (buffers_busy),
    .core_busy         (core_busy),
    .register_count    (register_count),
    .register_pop      (register_pop),
    .sweep_valid       (sweep_valid),
    .sweep_row         (sweep_row),
    .sweeping          (sweeping),
    .sweep_grant       (sweep_grant)
  );

endmodule
