// Map and coherence unit: descriptors, TLB, page install and retire, L2 requests and phase end.
module spm_map
  import spm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [MAP_CHAINS-1:0] scan_in,
  output logic [MAP_CHAINS-1:0] scan_out,

  // BANK 0
  input  logic b0_req_valid,
  input  logic [1:0] b0_req_kind,
  input  logic [4:0] b0_req_tag,
  input  logic [PA_LINE_BITS-1:0] b0_req_addr,
  input  logic [WORDS-1:0] b0_req_mask,
  input  logic [MAP_BITS-1:0] b0_req_map,
  input  logic b0_req_beat,
  input  logic [BEAT_BITS-1:0] b0_req_data,
  output logic b0_req_credit,
  output logic b0_cmd_valid,
  output logic [2:0] b0_cmd_op,
  output logic [BANK_PAGE_BITS-1:0] b0_cmd_page,
  output logic [MAP_BITS-1:0] b0_cmd_map,
  output logic [PA_PAGE_BITS-1:0] b0_cmd_pa_page,
  input  logic b0_cmd_done,
  input  logic [1:0] b0_cmd_status,
  input  logic b0_ready,

  // BANK 1
  input  logic b1_req_valid,
  input  logic [1:0] b1_req_kind,
  input  logic [4:0] b1_req_tag,
  input  logic [PA_LINE_BITS-1:0] b1_req_addr,
  input  logic [WORDS-1:0] b1_req_mask,
  input  logic [MAP_BITS-1:0] b1_req_map,
  input  logic b1_req_beat,
  input  logic [BEAT_BITS-1:0] b1_req_data,
  output logic b1_req_credit,
  output logic b1_cmd_valid,
  output logic [2:0] b1_cmd_op,
  output logic [BANK_PAGE_BITS-1:0] b1_cmd_page,
  output logic [MAP_BITS-1:0] b1_cmd_map,
  output logic [PA_PAGE_BITS-1:0] b1_cmd_pa_page,
  input  logic b1_cmd_done,
  input  logic [1:0] b1_cmd_status,
  input  logic b1_ready,

  // BANK 2
  input  logic b2_req_valid,
  input  logic [1:0] b2_req_kind,
  input  logic [4:0] b2_req_tag,
  input  logic [PA_LINE_BITS-1:0] b2_req_addr,
  input  logic [WORDS-1:0] b2_req_mask,
  input  logic [MAP_BITS-1:0] b2_req_map,
  input  logic b2_req_beat,
  input  logic [BEAT_BITS-1:0] b2_req_data,
  output logic b2_req_credit,
  output logic b2_cmd_valid,
  output logic [2:0] b2_cmd_op,
  output logic [BANK_PAGE_BITS-1:0] b2_cmd_page,
  output logic [MAP_BITS-1:0] b2_cmd_map,
  output logic [PA_PAGE_BITS-1:0] b2_cmd_pa_page,
  input  logic b2_cmd_done,
  input  logic [1:0] b2_cmd_status,
  input  logic b2_ready,

  // BANK 3
  input  logic b3_req_valid,
  input  logic [1:0] b3_req_kind,
  input  logic [4:0] b3_req_tag,
  input  logic [PA_LINE_BITS-1:0] b3_req_addr,
  input  logic [WORDS-1:0] b3_req_mask,
  input  logic [MAP_BITS-1:0] b3_req_map,
  input  logic b3_req_beat,
  input  logic [BEAT_BITS-1:0] b3_req_data,
  output logic b3_req_credit,
  output logic b3_cmd_valid,
  output logic [2:0] b3_cmd_op,
  output logic [BANK_PAGE_BITS-1:0] b3_cmd_page,
  output logic [MAP_BITS-1:0] b3_cmd_map,
  output logic [PA_PAGE_BITS-1:0] b3_cmd_pa_page,
  input  logic b3_cmd_done,
  input  logic [1:0] b3_cmd_status,
  input  logic b3_ready,

  // ALL BANKS
  output logic [MAPS-1:0] bank_coherent,
  output logic [MAPS-1:0] bank_map_busy,

  // CROSSBAR HOLD FOR PHASE END
  output logic xb_hold,
  input  logic xb_drained,

  // CONTROL REGISTERS
  input  logic cfg_desc_valid,
  input  logic cfg_desc_enable,
  input  logic [MAP_BITS-1:0] cfg_desc_index,
  input  logic [255:0] cfg_desc_data,
  input  logic cfg_tlb_valid,
  input  logic [5:0] cfg_tlb_set,
  input  logic [1:0] cfg_tlb_way,
  input  logic [63:0] cfg_tlb_data,
  input  logic cfg_phase_end,
  input  logic [MAP_BITS-1:0] cfg_dirty_index,
  output logic cfg_busy,
  output logic cfg_ready,
  output logic cfg_install_busy,
  output logic cfg_phase_busy,
  output logic cfg_refused,
  output logic [31:0] cfg_refuse_info,
  output logic cfg_tlb_miss,
  output logic [35:0] cfg_tlb_miss_vpn,
  output logic [15:0] cfg_dirty_count,

  // L2 REQUEST CHANNEL
  output logic fab_req_valid,
  output logic [HDR_BITS-1:0] fab_req_hdr,
  output logic [BEAT_BITS-1:0] fab_req_data,
  input  logic fab_req_credit,
  input  logic fab_ack_valid,
  input  logic [2:0] fab_ack_kind,
  input  logic [TID_BITS-1:0] fab_ack_tid
);

  // BANK PORTS AS ARRAYS
  logic [BANKS-1:0] req_valid;
  logic [BANKS-1:0][1:0] req_kind;
  logic [BANKS-1:0][4:0] req_tag;
  logic [BANKS-1:0][PA_LINE_BITS-1:0] req_addr;
  logic [BANKS-1:0][WORDS-1:0] req_mask;
  logic [BANKS-1:0][MAP_BITS-1:0] req_map;
  logic [BANKS-1:0] req_beat;
  logic [BANKS-1:0][BEAT_BITS-1:0] req_data;
  logic [BANKS-1:0] req_credit;
  logic [BANKS-1:0] cmd_valid;
  logic [BANKS-1:0][2:0] cmd_op;
  logic [BANKS-1:0][BANK_PAGE_BITS-1:0] cmd_page;
  logic [BANKS-1:0][MAP_BITS-1:0] cmd_map;
  logic [BANKS-1:0][PA_PAGE_BITS-1:0] cmd_pa_page;
  logic [BANKS-1:0] cmd_done;
  logic [BANKS-1:0][1:0] cmd_status;
  logic [BANKS-1:0] ready_in;

  assign req_valid = {b3_req_valid, b2_req_valid, b1_req_valid, b0_req_valid};
  assign req_kind = {b3_req_kind, b2_req_kind, b1_req_kind, b0_req_kind};
  assign req_tag = {b3_req_tag, b2_req_tag, b1_req_tag, b0_req_tag};
  assign req_addr = {b3_req_addr, b2_req_addr, b1_req_addr, b0_req_addr};
  assign req_mask = {b3_req_mask, b2_req_mask, b1_req_mask, b0_req_mask};
  assign req_map = {b3_req_map, b2_req_map, b1_req_map, b0_req_map};
  assign req_beat = {b3_req_beat, b2_req_beat, b1_req_beat, b0_req_beat};
  assign req_data = {b3_req_data, b2_req_data, b1_req_data, b0_req_data};
  assign cmd_done = {b3_cmd_done, b2_cmd_done, b1_cmd_done, b0_cmd_done};
  assign cmd_status = {b3_cmd_status, b2_cmd_status, b1_cmd_status, b0_cmd_status};
  assign ready_in = {b3_ready, b2_ready, b1_ready, b0_ready};

  assign {b3_req_credit, b2_req_credit, b1_req_credit, b0_req_credit} = req_credit;
  assign {b3_cmd_valid, b2_cmd_valid, b1_cmd_valid, b0_cmd_valid} = cmd_valid;
  assign {b3_cmd_op, b2_cmd_op, b1_cmd_op, b0_cmd_op} = cmd_op;
  assign {b3_cmd_page, b2_cmd_page, b1_cmd_page, b0_cmd_page} = cmd_page;
  assign {b3_cmd_map, b2_cmd_map, b1_cmd_map, b0_cmd_map} = cmd_map;
  assign {b3_cmd_pa_page, b2_cmd_pa_page, b1_cmd_pa_page, b0_cmd_pa_page} = cmd_pa_page;

  // SCAN
  // The chains are stitched after placement, so the RTL ties the outputs low.
  logic unused_scan;

  assign unused_scan = ^{scan_en, test_mode, scan_in};
  assign scan_out = '0;

  // RESET REGISTER
  // The reset arrives from the top's entry register across the north strip, so it is registered
  // again here before it fans out.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // CLEARING SWEEP AND READY
  logic sweep_active;
  logic [5:0] sweep_row;
  logic [BANKS-1:0] bank_ready;
  logic ready;

  spm_map_sweep u_sweep (
    .clk(clk),
    .rst_n(reset_n),
    .active(sweep_active),
    .row(sweep_row)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_ready <= '0;
      cfg_ready <= 1'b0;
    end else begin
      bank_ready <= ready_in;
      cfg_ready <= !sweep_active && (&bank_ready);
    end
  end

  assign ready = cfg_ready;

  // DESCRIPTOR STORE
  logic row_write;
  logic row_read;
  logic [MAP_BITS-1:0] row_index;
  logic [255:0] row_wdata;
  logic [255:0] row_rdata;
  logic [STASH_PAGE_BITS-1:0] check_low;
  logic [STASH_PAGE_BITS-1:0] check_high;
  logic [MAPS-1:0] overlap;
  logic [MAPS-1:0] desc_valid;
  logic [MAP_BITS-1:0] select_index;
  logic [STASH_PAGE_BITS-1:0] select_low;
  logic [STASH_PAGE_BITS-1:0] select_high;
  logic range_write;
  logic range_coherent;
  logic valid_set;
  logic valid_clear;
  logic [MAP_BITS-1:0] valid_index;
  logic [MAP_BITS-1:0] commit_index;

  spm_map_desc u_desc (
    .clk(clk),
    .rst_n(reset_n),
    .row_write(row_write),
    .row_read(row_read),
    .row_index(row_index),
    .row_wdata(row_wdata),
    .row_rdata(row_rdata),
    .check_low(check_low),
    .check_high(check_high),
    .overlap(overlap),
    .select_index(select_index),
    .select_low(select_low),
    .select_high(select_high),
    .range_write(range_write),
    .range_index(commit_index),
    .range_low(check_low),
    .range_high(check_high),
    .range_coherent(range_coherent),
    .valid_set(valid_set),
    .valid_clear(valid_clear),
    .valid_index(valid_index),
    .valid(desc_valid),
    .coherent(bank_coherent)
  );

  // COMMIT
  logic commit_busy;
  logic phase_busy;
  logic [BANKS-1:0][1:0] span_first_offset;
  logic [BANKS-1:0][BANK_PAGE_BITS-1:0] span_first_page;
  logic [BANKS-1:0][BANK_PAGE_BITS:0] span_pages;
  logic retire_start;
  logic [BANKS-1:0][BANK_PAGE_BITS:0] retire_pages;
  logic [MAP_BITS-1:0] retire_map;
  logic [BANKS-1:0] retire_busy;
  logic generator_start;
  logic generator_abort;
  logic [39:0] va_base;
  logic [3:0] field_log;
  logic [3:0] row_log;
  logic [15:0] object_size;
  logic [23:0] row_stride;
  logic [BANKS-1:0] generator_done;
  logic [BANKS-1:0][BANK_PAGE_BITS:0] installed;
  logic install_enable;
  logic refuse;
  logic [1:0] refuse_cause;
  logic [1:0] refuse_bank;
  logic [5:0] refuse_set;
  logic writebacks_pending;
  logic dirty_clear;

  spm_map_commit u_commit (
    .clk(clk),
    .rst_n(reset_n),
    .ready(ready),
    .phase_busy(phase_busy),
    .cfg_desc_valid(cfg_desc_valid),
    .cfg_desc_enable(cfg_desc_enable),
    .cfg_desc_index(cfg_desc_index),
    .cfg_desc_data(cfg_desc_data),
    .busy(commit_busy),
    .refused(cfg_refused),
    .refuse_info(cfg_refuse_info),
    .map_busy(bank_map_busy),
    .row_write(row_write),
    .row_read(row_read),
    .row_index(row_index),
    .row_wdata(row_wdata),
    .row_rdata(row_rdata),
    .check_low(check_low),
    .check_high(check_high),
    .overlap(overlap),
    .desc_valid(desc_valid),
    .select_index(select_index),
    .select_low(select_low),
    .select_high(select_high),
    .range_write(range_write),
    .range_coherent(range_coherent),
    .valid_set(valid_set),
    .valid_clear(valid_clear),
    .valid_index(valid_index),
    .commit_index(commit_index),
    .span_first_offset(span_first_offset),
    .span_first_page(span_first_page),
    .span_pages(span_pages),
    .retire_start(retire_start),
    .retire_pages(retire_pages),
    .retire_map(retire_map),
    .retire_busy(retire_busy),
    .generator_start(generator_start),
    .generator_abort(generator_abort),
    .va_base(va_base),
    .field_log(field_log),
    .row_log(row_log),
    .object_size(object_size),
    .row_stride(row_stride),
    .generator_done(generator_done),
    .installed(installed),
    .install_enable(install_enable),
    .refuse(refuse),
    .refuse_cause(refuse_cause),
    .refuse_bank(refuse_bank),
    .refuse_set(refuse_set),
    .writebacks_pending(writebacks_pending),
    .dirty_clear(dirty_clear)
  );

  assign cfg_install_busy = commit_busy;

  // TLB
  logic [BANKS-1:0] lookup_valid;
  logic [BANKS-1:0][35:0] lookup_vpn;
  logic [BANKS-1:0] lookup_grant;
  logic [BANKS-1:0] result_valid;
  logic result_hit;
  logic [27:0] result_pa;
  logic tlb_retry;

  spm_map_tlb u_tlb (
    .clk(clk),
    .rst_n(reset_n),
    .sweep_active(sweep_active),
    .sweep_row(sweep_row),
    .lookup_valid(lookup_valid),
    .lookup_vpn(lookup_vpn),
    .lookup_grant(lookup_grant),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_pa(result_pa),
    .retry(tlb_retry),
    .write_valid(cfg_tlb_valid),
    .write_set(cfg_tlb_set),
    .write_way(cfg_tlb_way),
    .write_data(cfg_tlb_data),
    .install_active(install_enable),
    .miss(cfg_tlb_miss),
    .miss_vpn(cfg_tlb_miss_vpn)
  );

  // PROBE AND INSTALL
  logic [BANKS-1:0] page_valid;
  logic [BANKS-1:0][BANK_PAGE_BITS-1:0] page_bank_page;
  logic [BANKS-1:0][PA_PAGE_BITS-1:0] page_pa;
  logic [BANKS-1:0] page_installed;
  logic probe_valid;
  logic [BANKS-1:0] install_valid;
  logic [BANK_PAGE_BITS-1:0] install_page;
  logic [MAP_BITS-1:0] install_map;
  logic [PA_PAGE_BITS-1:0] install_pa_page;
  logic [BANKS-1:0] bank_done;
  logic [BANKS-1:0][1:0] bank_status;

  spm_map_install u_install (
    .clk(clk),
    .rst_n(reset_n),
    .enable(install_enable),
    .map(commit_index),
    .page_valid(page_valid),
    .page_bank_page(page_bank_page),
    .page_pa(page_pa),
    .page_installed(page_installed),
    .probe_valid(probe_valid),
    .install_valid(install_valid),
    .command_page(install_page),
    .command_map(install_map),
    .command_pa_page(install_pa_page),
    .command_done(bank_done),
    .command_status(bank_status),
    .refuse(refuse),
    .refuse_cause(refuse_cause),
    .refuse_bank(refuse_bank),
    .refuse_set(refuse_set)
  );

  // PHASE END
  logic phase_command;
  logic [BANKS-1:0] phase_bank_done;
  logic older_registers;
  logic epoch_flip;
  logic epoch;

  spm_map_phase u_phase (
    .clk(clk),
    .rst_n(reset_n),
    .start(cfg_phase_end && ready && !commit_busy && !phase_busy),
    .busy(phase_busy),
    .xb_hold(xb_hold),
    .xb_drained(xb_drained),
    .command_valid(phase_command),
    .command_done(bank_done),
    .bank_done(phase_bank_done),
    .older_registers(older_registers),
    .epoch_flip(epoch_flip)
  );

  assign cfg_phase_busy = phase_busy;
  assign cfg_busy = commit_busy || phase_busy;

  // PER BANK
  logic [BANKS-1:0] retire_valid;
  logic [BANKS-1:0][BANK_PAGE_BITS-1:0] retire_page;
  logic [BANKS-1:0][MAP_BITS-1:0] retire_command_map;
  logic [BANKS-1:0][2:0] queue_count;
  logic [BANKS-1:0][1:0] head_kind;
  logic [BANKS-1:0][4:0] head_tag;
  logic [BANKS-1:0][PA_LINE_BITS-1:0] head_addr;
  logic [BANKS-1:0][WORDS-1:0] head_mask;
  logic [BANKS-1:0][MAP_BITS-1:0] head_map;
  logic [BANKS-1:0][BEAT_BITS-1:0] head_data;
  logic [BANKS-1:0] head_epoch;
  logic [BANKS-1:0] pop;
  logic [BANKS-1:0] enqueue_epoch;
  logic [BANKS-1:0] handed_register;
  logic [BANKS-1:0] handed_epoch;
  logic [BANKS-1:0] handed_writeback;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    // GENERATOR
    spm_map_generator u_generator (
      .clk(clk),
      .rst_n(reset_n),
      .start(generator_start),
      .abort(generator_abort),
      .first_offset(span_first_offset[b]),
      .first_page(span_first_page[b]),
      .pages(span_pages[b]),
      .va_base(va_base),
      .field_log(field_log),
      .row_log(row_log),
      .object_size(object_size),
      .row_stride(row_stride),
      .done(generator_done[b]),
      .installed(installed[b]),
      .lookup_valid(lookup_valid[b]),
      .lookup_vpn(lookup_vpn[b]),
      .lookup_grant(lookup_grant[b]),
      .result_valid(result_valid[b]),
      .result_hit(result_hit),
      .result_pa(result_pa),
      .tlb_retry(tlb_retry),
      .page_valid(page_valid[b]),
      .page_bank_page(page_bank_page[b]),
      .page_pa(page_pa[b]),
      .page_installed(page_installed[b])
    );

    // RETIRE WALKER
    spm_map_retire u_retire (
      .clk(clk),
      .rst_n(reset_n),
      .start(retire_start),
      .first_page(span_first_page[b]),
      .pages(retire_pages[b]),
      .map(retire_map),
      .busy(retire_busy[b]),
      .command_valid(retire_valid[b]),
      .command_page(retire_page[b]),
      .command_map(retire_command_map[b]),
      .command_done(bank_done[b])
    );

    // COMMAND PORT
    spm_map_command u_command (
      .clk(clk),
      .rst_n(reset_n),
      .probe_valid(probe_valid),
      .install_valid(install_valid[b]),
      .install_page(install_page),
      .install_map(install_map),
      .install_pa_page(install_pa_page),
      .retire_valid(retire_valid[b]),
      .retire_page(retire_page[b]),
      .retire_map(retire_command_map[b]),
      .phase_valid(phase_command),
      .cmd_valid(cmd_valid[b]),
      .cmd_op(cmd_op[b]),
      .cmd_page(cmd_page[b]),
      .cmd_map(cmd_map[b]),
      .cmd_pa_page(cmd_pa_page[b]),
      .cmd_done(cmd_done[b]),
      .cmd_status(cmd_status[b]),
      .done(bank_done[b]),
      .status(bank_status[b])
    );

    // REQUEST QUEUE
    // REGISTERs that a bank hands over after its phase sweep has ended belong to the next epoch.
    assign enqueue_epoch[b] = epoch ^ phase_bank_done[b];

    spm_map_queue u_queue (
      .clk(clk),
      .rst_n(reset_n),
      .grant_enable(!sweep_active && bank_ready[b]),
      .in_valid(req_valid[b]),
      .in_kind(req_kind[b]),
      .in_tag(req_tag[b]),
      .in_addr(req_addr[b]),
      .in_mask(req_mask[b]),
      .in_map(req_map[b]),
      .in_beat(req_beat[b]),
      .in_data(req_data[b]),
      .in_epoch(enqueue_epoch[b]),
      .credit(req_credit[b]),
      .handed_register(handed_register[b]),
      .handed_writeback(handed_writeback[b]),
      .handed_epoch(handed_epoch[b]),
      .count(queue_count[b]),
      .head_kind(head_kind[b]),
      .head_tag(head_tag[b]),
      .head_addr(head_addr[b]),
      .head_mask(head_mask[b]),
      .head_map(head_map[b]),
      .head_data(head_data[b]),
      .head_epoch(head_epoch[b]),
      .pop(pop[b])
    );

  end

  // L2 REQUEST ARBITER
  logic register_sent;
  logic [MAP_BITS-1:0] register_sent_map;

  spm_map_arbiter u_arbiter (
    .clk(clk),
    .rst_n(reset_n),
    .queue_count(queue_count),
    .head_kind(head_kind),
    .head_tag(head_tag),
    .head_addr(head_addr),
    .head_mask(head_mask),
    .head_map(head_map),
    .head_data(head_data),
    .head_epoch(head_epoch),
    .pop(pop),
    .handed_register(handed_register),
    .handed_epoch(handed_epoch),
    .handed_writeback(handed_writeback),
    .fab_req_valid(fab_req_valid),
    .fab_req_hdr(fab_req_hdr),
    .fab_req_data(fab_req_data),
    .fab_req_credit(fab_req_credit),
    .fab_ack_valid(fab_ack_valid),
    .fab_ack_kind(fab_ack_kind),
    .fab_ack_tid(fab_ack_tid),
    .epoch(epoch),
    .epoch_flip(epoch_flip),
    .older_registers(older_registers),
    .writebacks_pending(writebacks_pending),
    .register_sent(register_sent),
    .register_sent_map(register_sent_map)
  );

  // DIRTY COUNTS
  spm_map_dirty u_dirty (
    .clk(clk),
    .rst_n(reset_n),
    .count_valid(register_sent),
    .count_map(register_sent_map),
    .clear_valid(dirty_clear),
    .clear_index(commit_index),
    .select_index(cfg_dirty_index),
    .select_count(cfg_dirty_count)
  );

endmodule
