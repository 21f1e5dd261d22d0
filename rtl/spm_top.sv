// Coherent vector scratchpad of one DSP cluster: four banks, the map unit, the crossbar and the fabric ports.
module spm_top
  import spm_pkg::*;
  import spm_top_pkg::*;
(
  // CLOCKS, RESETS AND SCAN
  input  logic clk,
  input  logic ctrl_clk,
  input  logic rst_n,
  input  logic ctrl_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out,

  // CORE PORTS
  input  logic core0_req_valid,
  output logic core0_req_ready,
  input  logic core0_req_write,
  input  logic [OFFSET_BITS-1:0] core0_req_offset,
  input  logic [MAP_BITS-1:0] core0_req_map,
  input  logic [ID_BITS-1:0] core0_req_id,
  input  logic [LINE_BITS-1:0] core0_req_wdata,
  input  logic [BE_BITS-1:0] core0_req_be,
  output logic core0_rsp_valid,
  output logic [ID_BITS-1:0] core0_rsp_id,
  output logic core0_rsp_err,
  output logic [LINE_BITS-1:0] core0_rsp_rdata,

  input  logic core1_req_valid,
  output logic core1_req_ready,
  input  logic core1_req_write,
  input  logic [OFFSET_BITS-1:0] core1_req_offset,
  input  logic [MAP_BITS-1:0] core1_req_map,
  input  logic [ID_BITS-1:0] core1_req_id,
  input  logic [LINE_BITS-1:0] core1_req_wdata,
  input  logic [BE_BITS-1:0] core1_req_be,
  output logic core1_rsp_valid,
  output logic [ID_BITS-1:0] core1_rsp_id,
  output logic core1_rsp_err,
  output logic [LINE_BITS-1:0] core1_rsp_rdata,

  input  logic core2_req_valid,
  output logic core2_req_ready,
  input  logic core2_req_write,
  input  logic [OFFSET_BITS-1:0] core2_req_offset,
  input  logic [MAP_BITS-1:0] core2_req_map,
  input  logic [ID_BITS-1:0] core2_req_id,
  input  logic [LINE_BITS-1:0] core2_req_wdata,
  input  logic [BE_BITS-1:0] core2_req_be,
  output logic core2_rsp_valid,
  output logic [ID_BITS-1:0] core2_rsp_id,
  output logic core2_rsp_err,
  output logic [LINE_BITS-1:0] core2_rsp_rdata,

  input  logic core3_req_valid,
  output logic core3_req_ready,
  input  logic core3_req_write,
  input  logic [OFFSET_BITS-1:0] core3_req_offset,
  input  logic [MAP_BITS-1:0] core3_req_map,
  input  logic [ID_BITS-1:0] core3_req_id,
  input  logic [LINE_BITS-1:0] core3_req_wdata,
  input  logic [BE_BITS-1:0] core3_req_be,
  output logic core3_rsp_valid,
  output logic [ID_BITS-1:0] core3_rsp_id,
  output logic core3_rsp_err,
  output logic [LINE_BITS-1:0] core3_rsp_rdata,

  // L2 REQUEST CHANNEL
  output logic l2_req_valid,
  output logic [HDR_BITS-1:0] l2_req_hdr,
  output logic [BEAT_BITS-1:0] l2_req_data,
  input  logic l2_req_credit,

  // L2 RESPONSE CHANNEL
  input  logic l2_rsp_valid,
  input  logic [HDR_BITS-1:0] l2_rsp_hdr,
  input  logic [BEAT_BITS-1:0] l2_rsp_data,
  output logic l2_rsp_credit,

  // L2 SNOOP CHANNEL
  input  logic l2_snp_valid,
  input  logic [HDR_BITS-1:0] l2_snp_hdr,
  output logic l2_snp_credit,

  // L2 SNOOP RESPONSE CHANNEL
  output logic l2_snprsp_valid,
  output logic [HDR_BITS-1:0] l2_snprsp_hdr,
  output logic [BEAT_BITS-1:0] l2_snprsp_data,
  input  logic l2_snprsp_credit,

  // DMA WRITE ADDRESS
  input  logic dma_awvalid,
  output logic dma_awready,
  input  logic [ID_BITS-1:0] dma_awid,
  input  logic [PA_BITS-1:0] dma_awaddr,
  input  logic [7:0] dma_awlen,
  input  logic [2:0] dma_awsize,
  input  logic [1:0] dma_awburst,

  // DMA WRITE DATA
  input  logic dma_wvalid,
  output logic dma_wready,
  input  logic [BEAT_BITS-1:0] dma_wdata,
  input  logic [31:0] dma_wstrb,
  input  logic dma_wlast,

  // DMA WRITE RESPONSE
  output logic dma_bvalid,
  input  logic dma_bready,
  output logic [ID_BITS-1:0] dma_bid,
  output logic [1:0] dma_bresp,

  // DMA READ ADDRESS
  input  logic dma_arvalid,
  output logic dma_arready,
  input  logic [ID_BITS-1:0] dma_arid,
  input  logic [PA_BITS-1:0] dma_araddr,
  input  logic [7:0] dma_arlen,
  input  logic [2:0] dma_arsize,
  input  logic [1:0] dma_arburst,

  // DMA READ DATA
  output logic dma_rvalid,
  input  logic dma_rready,
  output logic [ID_BITS-1:0] dma_rid,
  output logic [BEAT_BITS-1:0] dma_rdata,
  output logic [1:0] dma_rresp,
  output logic dma_rlast,

  // CONTROL PORT
  input  logic csr_awvalid,
  output logic csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic csr_wvalid,
  output logic csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0] csr_wstrb,
  output logic csr_bvalid,
  input  logic csr_bready,
  output logic [1:0] csr_bresp,
  input  logic csr_arvalid,
  output logic csr_arready,
  input  logic [11:0] csr_araddr,
  output logic csr_rvalid,
  input  logic csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0] csr_rresp,
  output logic csr_irq
);


  // RESET REGISTERS
  logic rst_n_q;
  logic [1:0] rst_n_delay_q;
  logic unit_rst_n;
  logic [CORES-1:0] core_rst_n_q;
  logic xbar_req_rst_n_q;
  logic xbar_rsp_rst_n_q;
  logic [BANKS-1:0] bank_path_rst_n_q;
  logic [BANKS-1:0] bank_rst_n_q;
  logic map_path_rst_n_q;
  logic map_rst_n_q;
  logic l2_rst_n_q;
  logic snoop_rst_n_q;
  logic snoop_credit_rst_n_q;
  logic dma_rst_n_q;
  logic lookup_rst_n_q;
  logic bridge_rst_n_q;
  logic ctrl_rst_n_q;
  logic sys_ready_q;

  // CORE PORTS AND CROSSBAR
  logic accept_enable;
  logic [CORES-1:0] head_valid;
  logic [CORES-1:0][BANKS-1:0] head_bank;
  core_request_t [CORES-1:0] head_request;
  logic [CORES-1:0] head_pop;
  logic [CORES-1:0] core_holding;
  logic [CORES-1:0] core_ready;
  logic [CORES-1:0] core_rsp_valid;
  core_response_t [CORES-1:0] core_rsp;
  logic [BANKS-1:0] xb_req_valid;
  logic [BANKS-1:0][1:0] xb_req_core;
  core_request_t [BANKS-1:0] xb_req;
  logic [BANKS-1:0] xb_req_credit;
  logic [BANKS-1:0] xb_rsp_valid;
  logic [BANKS-1:0][1:0] xb_rsp_core;
  core_response_t [BANKS-1:0] xb_rsp;
  logic [BANKS-1:0] xb_rsp_credit;
  logic xb_hold;
  logic xb_drained;

  // BANKS TOWARDS THE MAP UNIT
  logic [BANKS-1:0] mu_req_valid;
  logic [BANKS-1:0][1:0] mu_req_kind;
  logic [BANKS-1:0][4:0] mu_req_tag;
  logic [BANKS-1:0][PA_LINE_BITS-1:0] mu_req_addr;
  logic [BANKS-1:0][WORDS-1:0] mu_req_mask;
  logic [BANKS-1:0][MAP_BITS-1:0] mu_req_map;
  logic [BANKS-1:0] mu_req_beat;
  logic [BANKS-1:0][BEAT_BITS-1:0] mu_req_data;
  logic [BANKS-1:0] mu_req_credit;
  logic [BANKS-1:0] mu_cmd_valid;
  logic [BANKS-1:0][2:0] mu_cmd_op;
  logic [BANKS-1:0][BANK_PAGE_BITS-1:0] mu_cmd_page;
  logic [BANKS-1:0][MAP_BITS-1:0] mu_cmd_map;
  logic [BANKS-1:0][PA_PAGE_BITS-1:0] mu_cmd_pa_page;
  logic [BANKS-1:0] mu_cmd_done;
  logic [BANKS-1:0][1:0] mu_cmd_status;
  logic [BANKS-1:0] mu_ready;
  logic [MAPS-1:0] map_coherent;
  logic [MAPS-1:0] map_busy;

  // FILLS, LOOKUPS AND ANSWERS
  logic [BANKS-1:0] fill_valid;
  logic [BANKS-1:0][4:0] fill_tag;
  logic [BANKS-1:0] fill_beat;
  logic [BANKS-1:0][BEAT_BITS-1:0] fill_data;
  logic [BANKS-1:0] lk_valid;
  logic [BANKS-1:0][1:0] lk_op;
  logic [BANKS-1:0][PA_LINE_BITS-1:0] lk_addr;
  logic [BANKS-1:0][WORDS-1:0] lk_mask;
  logic [BANKS-1:0][LK_TAG_BITS-1:0] lk_tag;
  logic [BANKS-1:0][LINE_BITS-1:0] lk_wdata;
  logic [BANKS-1:0][BE_BITS-1:0] lk_be;
  logic [BANKS-1:0] lk_credit;
  logic [BANKS-1:0] lk_hit;
  lookup_answer_t [BANKS-1:0] bank_answer;
  lookup_answer_t [BANKS-1:0] answer;
  logic resolve_valid;
  logic [LK_TAG_BITS-1:0] resolve_tag;
  logic [BANKS-1:0] resolve_hit;
  logic snoop_lk_valid;
  logic snoop_lk_waiting;
  logic [1:0] snoop_lk_op;
  logic [PA_LINE_BITS-1:0] snoop_lk_addr;
  logic [WORDS-1:0] snoop_lk_mask;
  logic [1:0] snoop_lk_slot;
  logic snoop_lk_grant;
  logic dma_lk_valid;
  logic dma_lk_claim;
  logic dma_lk_line_ready;
  logic [1:0] dma_lk_op;
  logic [PA_LINE_BITS-1:0] dma_lk_addr;
  logic [WORDS-1:0] dma_lk_mask;
  logic [LINE_BITS-1:0] dma_lk_wdata;
  logic [BE_BITS-1:0] dma_lk_be;
  logic [1:0] dma_lk_slot;
  logic dma_lk_grant;

  // DMA HANDSHAKES
  logic dma_slave_awready;
  logic dma_slave_wready;
  logic dma_slave_bvalid;
  logic dma_slave_arready;
  logic dma_slave_rvalid;

  // L2 REQUESTS FROM THE MAP UNIT
  logic fab_req_valid;
  logic [HDR_BITS-1:0] fab_req_hdr;
  logic [BEAT_BITS-1:0] fab_req_data;
  logic fab_req_credit;
  logic fab_ack_valid;
  logic [2:0] fab_ack_kind;
  logic [TID_BITS-1:0] fab_ack_tid;

  // CONTROL REGISTERS AND THEIR BRIDGE
  logic ctrl_toggle;
  logic command_descriptor;
  logic command_tlb;
  logic command_phase_end;
  logic descriptor_enable;
  logic [MAP_BITS-1:0] descriptor_index;
  logic [255:0] descriptor_data;
  logic [63:0] tlb_data;
  logic [5:0] tlb_set;
  logic [1:0] tlb_way;
  logic [MAP_BITS-1:0] dirty_index;
  logic status_ready;
  logic status_busy;
  logic status_install_busy;
  logic status_phase_busy;
  logic status_tlb_miss;
  logic status_refused;
  logic [31:0] status_refuse_info;
  logic [35:0] status_tlb_miss_vpn;
  logic [15:0] status_dirty_count;
  logic cfg_desc_valid;
  logic cfg_desc_enable;
  logic [MAP_BITS-1:0] cfg_desc_index;
  logic [255:0] cfg_desc_data;
  logic cfg_tlb_valid;
  logic [5:0] cfg_tlb_set;
  logic [1:0] cfg_tlb_way;
  logic [63:0] cfg_tlb_data;
  logic cfg_phase_end;
  logic [MAP_BITS-1:0] cfg_dirty_index;
  logic cfg_busy;
  logic cfg_ready;
  logic cfg_install_busy;
  logic cfg_phase_busy;
  logic cfg_refused;
  logic [31:0] cfg_refuse_info;
  logic cfg_tlb_miss;
  logic [35:0] cfg_tlb_miss_vpn;
  logic [15:0] cfg_dirty_count;

  // RESET REGISTERS
  // Both resets are synchronous and registered on entry. rst_n enters on the north edge, between the DMA
  // and L2 pins, and no register there reaches the far side of the die in one cycle, so the registered
  // reset passes a second register for each unit, which stands beside that unit. The partitions, whose reset pins lie up to 1 mm away,
  // take two registers of their own on the way and register it again inside, so they enter reset two
  // cycles after the top's units. The top's units leave reset with them, or after a short pulse they
  // would take a partition's outputs from before its reset.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    rst_n_delay_q <= {rst_n_delay_q[0], rst_n_q};
  end

  assign unit_rst_n = rst_n_q & (&rst_n_delay_q);

  // The core ports face only the crossbar, and the snoop port's credit counter must count the router's
  // credits from the first cycle after rst_n rises, so both keep the short reset.
  always_ff @(posedge clk) begin
    core_rst_n_q <= {CORES{rst_n_q}};
    snoop_credit_rst_n_q <= rst_n_q;
    xbar_req_rst_n_q <= unit_rst_n;
    xbar_rsp_rst_n_q <= unit_rst_n;
    l2_rst_n_q <= unit_rst_n;
    snoop_rst_n_q <= unit_rst_n;
    dma_rst_n_q <= unit_rst_n;
    lookup_rst_n_q <= unit_rst_n;
    bridge_rst_n_q <= unit_rst_n;
    bank_path_rst_n_q <= {BANKS{rst_n_q}};
    bank_rst_n_q <= bank_path_rst_n_q;
    map_path_rst_n_q <= rst_n_q;
    map_rst_n_q <= map_path_rst_n_q;
  end

  always_ff @(posedge ctrl_clk) begin
    ctrl_rst_n_q <= ctrl_rst_n;
  end

  // CORE DOMAIN READY
  always_ff @(posedge clk) begin
    if (!bridge_rst_n_q) begin
      sys_ready_q <= 1'b0;
    end else begin
      sys_ready_q <= cfg_ready;
    end
  end

  // CORE PORTS
  spm_core_port u_core0 (
    .clk(clk),
    .rst_n(core_rst_n_q[0]),
    .accept_enable(accept_enable),
    .req_valid(core0_req_valid),
    .req_ready(core0_req_ready),
    .req_write(core0_req_write),
    .req_offset(core0_req_offset),
    .req_map(core0_req_map),
    .req_id(core0_req_id),
    .req_wdata(core0_req_wdata),
    .req_be(core0_req_be),
    .rsp_valid(core0_rsp_valid),
    .rsp_id(core0_rsp_id),
    .rsp_err(core0_rsp_err),
    .rsp_rdata(core0_rsp_rdata),
    .head_valid(head_valid[0]),
    .head_bank(head_bank[0]),
    .head_request(head_request[0]),
    .head_pop(head_pop[0]),
    .holding(core_holding[0]),
    .ready(core_ready[0]),
    .xb_rsp_valid(core_rsp_valid[0]),
    .xb_rsp(core_rsp[0])
  );

  spm_core_port u_core1 (
    .clk(clk),
    .rst_n(core_rst_n_q[1]),
    .accept_enable(accept_enable),
    .req_valid(core1_req_valid),
    .req_ready(core1_req_ready),
    .req_write(core1_req_write),
    .req_offset(core1_req_offset),
    .req_map(core1_req_map),
    .req_id(core1_req_id),
    .req_wdata(core1_req_wdata),
    .req_be(core1_req_be),
    .rsp_valid(core1_rsp_valid),
    .rsp_id(core1_rsp_id),
    .rsp_err(core1_rsp_err),
    .rsp_rdata(core1_rsp_rdata),
    .head_valid(head_valid[1]),
    .head_bank(head_bank[1]),
    .head_request(head_request[1]),
    .head_pop(head_pop[1]),
    .holding(core_holding[1]),
    .ready(core_ready[1]),
    .xb_rsp_valid(core_rsp_valid[1]),
    .xb_rsp(core_rsp[1])
  );

  spm_core_port u_core2 (
    .clk(clk),
    .rst_n(core_rst_n_q[2]),
    .accept_enable(accept_enable),
    .req_valid(core2_req_valid),
    .req_ready(core2_req_ready),
    .req_write(core2_req_write),
    .req_offset(core2_req_offset),
    .req_map(core2_req_map),
    .req_id(core2_req_id),
    .req_wdata(core2_req_wdata),
    .req_be(core2_req_be),
    .rsp_valid(core2_rsp_valid),
    .rsp_id(core2_rsp_id),
    .rsp_err(core2_rsp_err),
    .rsp_rdata(core2_rsp_rdata),
    .head_valid(head_valid[2]),
    .head_bank(head_bank[2]),
    .head_request(head_request[2]),
    .head_pop(head_pop[2]),
    .holding(core_holding[2]),
    .ready(core_ready[2]),
    .xb_rsp_valid(core_rsp_valid[2]),
    .xb_rsp(core_rsp[2])
  );

  spm_core_port u_core3 (
    .clk(clk),
    .rst_n(core_rst_n_q[3]),
    .accept_enable(accept_enable),
    .req_valid(core3_req_valid),
    .req_ready(core3_req_ready),
    .req_write(core3_req_write),
    .req_offset(core3_req_offset),
    .req_map(core3_req_map),
    .req_id(core3_req_id),
    .req_wdata(core3_req_wdata),
    .req_be(core3_req_be),
    .rsp_valid(core3_rsp_valid),
    .rsp_id(core3_rsp_id),
    .rsp_err(core3_rsp_err),
    .rsp_rdata(core3_rsp_rdata),
    .head_valid(head_valid[3]),
    .head_bank(head_bank[3]),
    .head_request(head_request[3]),
    .head_pop(head_pop[3]),
    .holding(core_holding[3]),
    .ready(core_ready[3]),
    .xb_rsp_valid(core_rsp_valid[3]),
    .xb_rsp(core_rsp[3])
  );

  // CROSSBAR
  spm_xbar_req u_xbar_req (
    .clk(clk),
    .rst_n(xbar_req_rst_n_q),
    .sys_ready(sys_ready_q),
    .hold(xb_hold),
    .accept_enable(accept_enable),
    .drained(xb_drained),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .head_request(head_request),
    .head_pop(head_pop),
    .core_holding(core_holding),
    .core_ready(core_ready),
    .bank_valid(xb_req_valid),
    .bank_core(xb_req_core),
    .bank_request(xb_req),
    .bank_credit(xb_req_credit)
  );

  spm_xbar_rsp u_xbar_rsp (
    .clk(clk),
    .rst_n(xbar_rsp_rst_n_q),
    .bank_ready(mu_ready),
    .bank_valid(xb_rsp_valid),
    .bank_core(xb_rsp_core),
    .bank_response(xb_rsp),
    .bank_credit(xb_rsp_credit),
    .core_valid(core_rsp_valid),
    .core_response(core_rsp)
  );

  // BANKS
  spm_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n_q[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[0 * BANK_CHAINS +: BANK_CHAINS]),
    .xb_req_valid(xb_req_valid[0]),
    .xb_req_write(xb_req[0].write),
    .xb_req_line(xb_req[0].line),
    .xb_req_map(xb_req[0].map),
    .xb_req_core(xb_req_core[0]),
    .xb_req_id(xb_req[0].id),
    .xb_req_wdata(xb_req[0].wdata),
    .xb_req_be(xb_req[0].be),
    .xb_req_credit(xb_req_credit[0]),
    .xb_rsp_valid(xb_rsp_valid[0]),
    .xb_rsp_core(xb_rsp_core[0]),
    .xb_rsp_id(xb_rsp[0].id),
    .xb_rsp_err(xb_rsp[0].err),
    .xb_rsp_rdata(xb_rsp[0].rdata),
    .xb_rsp_credit(xb_rsp_credit[0]),
    .mu_req_valid(mu_req_valid[0]),
    .mu_req_kind(mu_req_kind[0]),
    .mu_req_tag(mu_req_tag[0]),
    .mu_req_addr(mu_req_addr[0]),
    .mu_req_mask(mu_req_mask[0]),
    .mu_req_map(mu_req_map[0]),
    .mu_req_beat(mu_req_beat[0]),
    .mu_req_data(mu_req_data[0]),
    .mu_req_credit(mu_req_credit[0]),
    .mu_cmd_valid(mu_cmd_valid[0]),
    .mu_cmd_op(mu_cmd_op[0]),
    .mu_cmd_page(mu_cmd_page[0]),
    .mu_cmd_map(mu_cmd_map[0]),
    .mu_cmd_pa_page(mu_cmd_pa_page[0]),
    .mu_cmd_done(mu_cmd_done[0]),
    .mu_cmd_status(mu_cmd_status[0]),
    .mu_coherent(map_coherent),
    .mu_map_busy(map_busy),
    .mu_ready(mu_ready[0]),
    .fb_fill_valid(fill_valid[0]),
    .fb_fill_tag(fill_tag[0]),
    .fb_fill_beat(fill_beat[0]),
    .fb_fill_data(fill_data[0]),
    .fb_lk_valid(lk_valid[0]),
    .fb_lk_op(lk_op[0]),
    .fb_lk_addr(lk_addr[0]),
    .fb_lk_mask(lk_mask[0]),
    .fb_lk_tag(lk_tag[0]),
    .fb_lk_wdata(lk_wdata[0]),
    .fb_lk_be(lk_be[0]),
    .fb_lk_credit(lk_credit[0]),
    .fb_lk_hit(lk_hit[0]),
    .fb_rsp_valid(bank_answer[0].valid),
    .fb_rsp_beat(bank_answer[0].beat),
    .fb_rsp_tag(bank_answer[0].tag),
    .fb_rsp_status(bank_answer[0].status),
    .fb_rsp_mask(bank_answer[0].mask),
    .fb_rsp_data(bank_answer[0].data)
  );

  spm_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n_q[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[1 * BANK_CHAINS +: BANK_CHAINS]),
    .xb_req_valid(xb_req_valid[1]),
    .xb_req_write(xb_req[1].write),
    .xb_req_line(xb_req[1].line),
    .xb_req_map(xb_req[1].map),
    .xb_req_core(xb_req_core[1]),
    .xb_req_id(xb_req[1].id),
    .xb_req_wdata(xb_req[1].wdata),
    .xb_req_be(xb_req[1].be),
    .xb_req_credit(xb_req_credit[1]),
    .xb_rsp_valid(xb_rsp_valid[1]),
    .xb_rsp_core(xb_rsp_core[1]),
    .xb_rsp_id(xb_rsp[1].id),
    .xb_rsp_err(xb_rsp[1].err),
    .xb_rsp_rdata(xb_rsp[1].rdata),
    .xb_rsp_credit(xb_rsp_credit[1]),
    .mu_req_valid(mu_req_valid[1]),
    .mu_req_kind(mu_req_kind[1]),
    .mu_req_tag(mu_req_tag[1]),
    .mu_req_addr(mu_req_addr[1]),
    .mu_req_mask(mu_req_mask[1]),
    .mu_req_map(mu_req_map[1]),
    .mu_req_beat(mu_req_beat[1]),
    .mu_req_data(mu_req_data[1]),
    .mu_req_credit(mu_req_credit[1]),
    .mu_cmd_valid(mu_cmd_valid[1]),
    .mu_cmd_op(mu_cmd_op[1]),
    .mu_cmd_page(mu_cmd_page[1]),
    .mu_cmd_map(mu_cmd_map[1]),
    .mu_cmd_pa_page(mu_cmd_pa_page[1]),
    .mu_cmd_done(mu_cmd_done[1]),
    .mu_cmd_status(mu_cmd_status[1]),
    .mu_coherent(map_coherent),
    .mu_map_busy(map_busy),
    .mu_ready(mu_ready[1]),
    .fb_fill_valid(fill_valid[1]),
    .fb_fill_tag(fill_tag[1]),
    .fb_fill_beat(fill_beat[1]),
    .fb_fill_data(fill_data[1]),
    .fb_lk_valid(lk_valid[1]),
    .fb_lk_op(lk_op[1]),
    .fb_lk_addr(lk_addr[1]),
    .fb_lk_mask(lk_mask[1]),
    .fb_lk_tag(lk_tag[1]),
    .fb_lk_wdata(lk_wdata[1]),
    .fb_lk_be(lk_be[1]),
    .fb_lk_credit(lk_credit[1]),
    .fb_lk_hit(lk_hit[1]),
    .fb_rsp_valid(bank_answer[1].valid),
    .fb_rsp_beat(bank_answer[1].beat),
    .fb_rsp_tag(bank_answer[1].tag),
    .fb_rsp_status(bank_answer[1].status),
    .fb_rsp_mask(bank_answer[1].mask),
    .fb_rsp_data(bank_answer[1].data)
  );

  spm_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n_q[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[2 * BANK_CHAINS +: BANK_CHAINS]),
    .xb_req_valid(xb_req_valid[2]),
    .xb_req_write(xb_req[2].write),
    .xb_req_line(xb_req[2].line),
    .xb_req_map(xb_req[2].map),
    .xb_req_core(xb_req_core[2]),
    .xb_req_id(xb_req[2].id),
    .xb_req_wdata(xb_req[2].wdata),
    .xb_req_be(xb_req[2].be),
    .xb_req_credit(xb_req_credit[2]),
    .xb_rsp_valid(xb_rsp_valid[2]),
    .xb_rsp_core(xb_rsp_core[2]),
    .xb_rsp_id(xb_rsp[2].id),
    .xb_rsp_err(xb_rsp[2].err),
    .xb_rsp_rdata(xb_rsp[2].rdata),
    .xb_rsp_credit(xb_rsp_credit[2]),
    .mu_req_valid(mu_req_valid[2]),
    .mu_req_kind(mu_req_kind[2]),
    .mu_req_tag(mu_req_tag[2]),
    .mu_req_addr(mu_req_addr[2]),
    .mu_req_mask(mu_req_mask[2]),
    .mu_req_map(mu_req_map[2]),
    .mu_req_beat(mu_req_beat[2]),
    .mu_req_data(mu_req_data[2]),
    .mu_req_credit(mu_req_credit[2]),
    .mu_cmd_valid(mu_cmd_valid[2]),
    .mu_cmd_op(mu_cmd_op[2]),
    .mu_cmd_page(mu_cmd_page[2]),
    .mu_cmd_map(mu_cmd_map[2]),
    .mu_cmd_pa_page(mu_cmd_pa_page[2]),
    .mu_cmd_done(mu_cmd_done[2]),
    .mu_cmd_status(mu_cmd_status[2]),
    .mu_coherent(map_coherent),
    .mu_map_busy(map_busy),
    .mu_ready(mu_ready[2]),
    .fb_fill_valid(fill_valid[2]),
    .fb_fill_tag(fill_tag[2]),
    .fb_fill_beat(fill_beat[2]),
    .fb_fill_data(fill_data[2]),
    .fb_lk_valid(lk_valid[2]),
    .fb_lk_op(lk_op[2]),
    .fb_lk_addr(lk_addr[2]),
    .fb_lk_mask(lk_mask[2]),
    .fb_lk_tag(lk_tag[2]),
    .fb_lk_wdata(lk_wdata[2]),
    .fb_lk_be(lk_be[2]),
    .fb_lk_credit(lk_credit[2]),
    .fb_lk_hit(lk_hit[2]),
    .fb_rsp_valid(bank_answer[2].valid),
    .fb_rsp_beat(bank_answer[2].beat),
    .fb_rsp_tag(bank_answer[2].tag),
    .fb_rsp_status(bank_answer[2].status),
    .fb_rsp_mask(bank_answer[2].mask),
    .fb_rsp_data(bank_answer[2].data)
  );

  spm_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n_q[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out(scan_out[3 * BANK_CHAINS +: BANK_CHAINS]),
    .xb_req_valid(xb_req_valid[3]),
    .xb_req_write(xb_req[3].write),
    .xb_req_line(xb_req[3].line),
    .xb_req_map(xb_req[3].map),
    .xb_req_core(xb_req_core[3]),
    .xb_req_id(xb_req[3].id),
    .xb_req_wdata(xb_req[3].wdata),
    .xb_req_be(xb_req[3].be),
    .xb_req_credit(xb_req_credit[3]),
    .xb_rsp_valid(xb_rsp_valid[3]),
    .xb_rsp_core(xb_rsp_core[3]),
    .xb_rsp_id(xb_rsp[3].id),
    .xb_rsp_err(xb_rsp[3].err),
    .xb_rsp_rdata(xb_rsp[3].rdata),
    .xb_rsp_credit(xb_rsp_credit[3]),
    .mu_req_valid(mu_req_valid[3]),
    .mu_req_kind(mu_req_kind[3]),
    .mu_req_tag(mu_req_tag[3]),
    .mu_req_addr(mu_req_addr[3]),
    .mu_req_mask(mu_req_mask[3]),
    .mu_req_map(mu_req_map[3]),
    .mu_req_beat(mu_req_beat[3]),
    .mu_req_data(mu_req_data[3]),
    .mu_req_credit(mu_req_credit[3]),
    .mu_cmd_valid(mu_cmd_valid[3]),
    .mu_cmd_op(mu_cmd_op[3]),
    .mu_cmd_page(mu_cmd_page[3]),
    .mu_cmd_map(mu_cmd_map[3]),
    .mu_cmd_pa_page(mu_cmd_pa_page[3]),
    .mu_cmd_done(mu_cmd_done[3]),
    .mu_cmd_status(mu_cmd_status[3]),
    .mu_coherent(map_coherent),
    .mu_map_busy(map_busy),
    .mu_ready(mu_ready[3]),
    .fb_fill_valid(fill_valid[3]),
    .fb_fill_tag(fill_tag[3]),
    .fb_fill_beat(fill_beat[3]),
    .fb_fill_data(fill_data[3]),
    .fb_lk_valid(lk_valid[3]),
    .fb_lk_op(lk_op[3]),
    .fb_lk_addr(lk_addr[3]),
    .fb_lk_mask(lk_mask[3]),
    .fb_lk_tag(lk_tag[3]),
    .fb_lk_wdata(lk_wdata[3]),
    .fb_lk_be(lk_be[3]),
    .fb_lk_credit(lk_credit[3]),
    .fb_lk_hit(lk_hit[3]),
    .fb_rsp_valid(bank_answer[3].valid),
    .fb_rsp_beat(bank_answer[3].beat),
    .fb_rsp_tag(bank_answer[3].tag),
    .fb_rsp_status(bank_answer[3].status),
    .fb_rsp_mask(bank_answer[3].mask),
    .fb_rsp_data(bank_answer[3].data)
  );

  // MAP UNIT
  spm_map u_map (
    .clk(clk),
    .rst_n(map_rst_n_q),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[BANKS * BANK_CHAINS +: MAP_CHAINS]),
    .scan_out(scan_out[BANKS * BANK_CHAINS +: MAP_CHAINS]),
    .b0_req_valid(mu_req_valid[0]),
    .b0_req_kind(mu_req_kind[0]),
    .b0_req_tag(mu_req_tag[0]),
    .b0_req_addr(mu_req_addr[0]),
    .b0_req_mask(mu_req_mask[0]),
    .b0_req_map(mu_req_map[0]),
    .b0_req_beat(mu_req_beat[0]),
    .b0_req_data(mu_req_data[0]),
    .b0_req_credit(mu_req_credit[0]),
    .b0_cmd_valid(mu_cmd_valid[0]),
    .b0_cmd_op(mu_cmd_op[0]),
    .b0_cmd_page(mu_cmd_page[0]),
    .b0_cmd_map(mu_cmd_map[0]),
    .b0_cmd_pa_page(mu_cmd_pa_page[0]),
    .b0_cmd_done(mu_cmd_done[0]),
    .b0_cmd_status(mu_cmd_status[0]),
    .b0_ready(mu_ready[0]),
    .b1_req_valid(mu_req_valid[1]),
    .b1_req_kind(mu_req_kind[1]),
    .b1_req_tag(mu_req_tag[1]),
    .b1_req_addr(mu_req_addr[1]),
    .b1_req_mask(mu_req_mask[1]),
    .b1_req_map(mu_req_map[1]),
    .b1_req_beat(mu_req_beat[1]),
    .b1_req_data(mu_req_data[1]),
    .b1_req_credit(mu_req_credit[1]),
    .b1_cmd_valid(mu_cmd_valid[1]),
    .b1_cmd_op(mu_cmd_op[1]),
    .b1_cmd_page(mu_cmd_page[1]),
    .b1_cmd_map(mu_cmd_map[1]),
    .b1_cmd_pa_page(mu_cmd_pa_page[1]),
    .b1_cmd_done(mu_cmd_done[1]),
    .b1_cmd_status(mu_cmd_status[1]),
    .b1_ready(mu_ready[1]),
    .b2_req_valid(mu_req_valid[2]),
    .b2_req_kind(mu_req_kind[2]),
    .b2_req_tag(mu_req_tag[2]),
    .b2_req_addr(mu_req_addr[2]),
    .b2_req_mask(mu_req_mask[2]),
    .b2_req_map(mu_req_map[2]),
    .b2_req_beat(mu_req_beat[2]),
    .b2_req_data(mu_req_data[2]),
    .b2_req_credit(mu_req_credit[2]),
    .b2_cmd_valid(mu_cmd_valid[2]),
    .b2_cmd_op(mu_cmd_op[2]),
    .b2_cmd_page(mu_cmd_page[2]),
    .b2_cmd_map(mu_cmd_map[2]),
    .b2_cmd_pa_page(mu_cmd_pa_page[2]),
    .b2_cmd_done(mu_cmd_done[2]),
    .b2_cmd_status(mu_cmd_status[2]),
    .b2_ready(mu_ready[2]),
    .b3_req_valid(mu_req_valid[3]),
    .b3_req_kind(mu_req_kind[3]),
    .b3_req_tag(mu_req_tag[3]),
    .b3_req_addr(mu_req_addr[3]),
    .b3_req_mask(mu_req_mask[3]),
    .b3_req_map(mu_req_map[3]),
    .b3_req_beat(mu_req_beat[3]),
    .b3_req_data(mu_req_data[3]),
    .b3_req_credit(mu_req_credit[3]),
    .b3_cmd_valid(mu_cmd_valid[3]),
    .b3_cmd_op(mu_cmd_op[3]),
    .b3_cmd_page(mu_cmd_page[3]),
    .b3_cmd_map(mu_cmd_map[3]),
    .b3_cmd_pa_page(mu_cmd_pa_page[3]),
    .b3_cmd_done(mu_cmd_done[3]),
    .b3_cmd_status(mu_cmd_status[3]),
    .b3_ready(mu_ready[3]),
    .bank_coherent(map_coherent),
    .bank_map_busy(map_busy),
    .xb_hold(xb_hold),
    .xb_drained(xb_drained),
    .cfg_desc_valid(cfg_desc_valid),
    .cfg_desc_enable(cfg_desc_enable),
    .cfg_desc_index(cfg_desc_index),
    .cfg_desc_data(cfg_desc_data),
    .cfg_tlb_valid(cfg_tlb_valid),
    .cfg_tlb_set(cfg_tlb_set),
    .cfg_tlb_way(cfg_tlb_way),
    .cfg_tlb_data(cfg_tlb_data),
    .cfg_phase_end(cfg_phase_end),
    .cfg_dirty_index(cfg_dirty_index),
    .cfg_busy(cfg_busy),
    .cfg_ready(cfg_ready),
    .cfg_install_busy(cfg_install_busy),
    .cfg_phase_busy(cfg_phase_busy),
    .cfg_refused(cfg_refused),
    .cfg_refuse_info(cfg_refuse_info),
    .cfg_tlb_miss(cfg_tlb_miss),
    .cfg_tlb_miss_vpn(cfg_tlb_miss_vpn),
    .cfg_dirty_count(cfg_dirty_count),
    .fab_req_valid(fab_req_valid),
    .fab_req_hdr(fab_req_hdr),
    .fab_req_data(fab_req_data),
    .fab_req_credit(fab_req_credit),
    .fab_ack_valid(fab_ack_valid),
    .fab_ack_kind(fab_ack_kind),
    .fab_ack_tid(fab_ack_tid)
  );

  // L2 REQUEST AND RESPONSE CHANNELS
  spm_l2_port u_l2 (
    .clk(clk),
    .rst_n(l2_rst_n_q),
    .sys_ready(sys_ready_q),
    .l2_req_valid(l2_req_valid),
    .l2_req_hdr(l2_req_hdr),
    .l2_req_data(l2_req_data),
    .l2_req_credit(l2_req_credit),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_hdr(l2_rsp_hdr),
    .l2_rsp_data(l2_rsp_data),
    .l2_rsp_credit(l2_rsp_credit),
    .fab_req_valid(fab_req_valid),
    .fab_req_hdr(fab_req_hdr),
    .fab_req_data(fab_req_data),
    .fab_req_credit(fab_req_credit),
    .fab_ack_valid(fab_ack_valid),
    .fab_ack_kind(fab_ack_kind),
    .fab_ack_tid(fab_ack_tid),
    .fill_valid(fill_valid),
    .fill_tag(fill_tag),
    .fill_beat(fill_beat),
    .fill_data(fill_data)
  );

  // SNOOP CHANNELS
  spm_snoop_port u_snoop (
    .clk(clk),
    .rst_n(snoop_rst_n_q),
    .credit_rst_n(snoop_credit_rst_n_q),
    .sys_ready(sys_ready_q),
    .l2_snp_valid(l2_snp_valid),
    .l2_snp_hdr(l2_snp_hdr),
    .l2_snp_credit(l2_snp_credit),
    .l2_snprsp_valid(l2_snprsp_valid),
    .l2_snprsp_hdr(l2_snprsp_hdr),
    .l2_snprsp_data(l2_snprsp_data),
    .l2_snprsp_credit(l2_snprsp_credit),
    .lk_valid(snoop_lk_valid),
    .lk_waiting(snoop_lk_waiting),
    .lk_op(snoop_lk_op),
    .lk_addr(snoop_lk_addr),
    .lk_mask(snoop_lk_mask),
    .lk_slot(snoop_lk_slot),
    .lk_grant(snoop_lk_grant),
    .resolve_valid(resolve_valid),
    .resolve_tag(resolve_tag),
    .resolve_hit(resolve_hit),
    .answer(answer)
  );

  // DMA SLAVE
  spm_dma u_dma (
    .clk(clk),
    .rst_n(dma_rst_n_q),
    .sys_ready(sys_ready_q),
    .dma_awvalid(dma_awvalid),
    .dma_awready(dma_slave_awready),
    .dma_awid(dma_awid),
    .dma_awaddr(dma_awaddr),
    .dma_awlen(dma_awlen),
    .dma_awsize(dma_awsize),
    .dma_awburst(dma_awburst),
    .dma_wvalid(dma_wvalid),
    .dma_wready(dma_slave_wready),
    .dma_wdata(dma_wdata),
    .dma_wstrb(dma_wstrb),
    .dma_wlast(dma_wlast),
    .dma_bvalid(dma_slave_bvalid),
    .dma_bready(dma_bready),
    .dma_bid(dma_bid),
    .dma_bresp(dma_bresp),
    .dma_arvalid(dma_arvalid),
    .dma_arready(dma_slave_arready),
    .dma_arid(dma_arid),
    .dma_araddr(dma_araddr),
    .dma_arlen(dma_arlen),
    .dma_arsize(dma_arsize),
    .dma_arburst(dma_arburst),
    .dma_rvalid(dma_slave_rvalid),
    .dma_rready(dma_rready),
    .dma_rid(dma_rid),
    .dma_rdata(dma_rdata),
    .dma_rresp(dma_rresp),
    .dma_rlast(dma_rlast),
    .lk_valid(dma_lk_valid),
    .lk_claim(dma_lk_claim),
    .lk_op(dma_lk_op),
    .lk_addr(dma_lk_addr),
    .lk_mask(dma_lk_mask),
    .lk_line_ready(dma_lk_line_ready),
    .lk_wdata(dma_lk_wdata),
    .lk_be(dma_lk_be),
    .lk_slot(dma_lk_slot),
    .lk_grant(dma_lk_grant),
    .resolve_valid(resolve_valid),
    .resolve_tag(resolve_tag),
    .resolve_hit(resolve_hit),
    .answer(answer)
  );

  // DMA HANDSHAKES
  // u_dma enters reset two edges after unit_rst_n falls, so unit_rst_n holds its readies and valids low
  // meanwhile. The master then sees no B or R from before a short rst_n pulse, and no transfer is taken by
  // logic about to be reset.
  assign dma_awready = dma_slave_awready & unit_rst_n;
  assign dma_wready = dma_slave_wready & unit_rst_n;
  assign dma_bvalid = dma_slave_bvalid & unit_rst_n;
  assign dma_arready = dma_slave_arready & unit_rst_n;
  assign dma_rvalid = dma_slave_rvalid & unit_rst_n;

  // LOOKUP BUS
  spm_lookup u_lookup (
    .clk(clk),
    .rst_n(lookup_rst_n_q),
    .snoop_valid(snoop_lk_valid),
    .snoop_waiting(snoop_lk_waiting),
    .snoop_op(snoop_lk_op),
    .snoop_addr(snoop_lk_addr),
    .snoop_mask(snoop_lk_mask),
    .snoop_slot(snoop_lk_slot),
    .snoop_grant(snoop_lk_grant),
    .dma_valid(dma_lk_valid),
    .dma_claim(dma_lk_claim),
    .dma_op(dma_lk_op),
    .dma_addr(dma_lk_addr),
    .dma_mask(dma_lk_mask),
    .dma_line_ready(dma_lk_line_ready),
    .dma_wdata(dma_lk_wdata),
    .dma_be(dma_lk_be),
    .dma_slot(dma_lk_slot),
    .dma_grant(dma_lk_grant),
    .lk_valid(lk_valid),
    .lk_op(lk_op),
    .lk_addr(lk_addr),
    .lk_mask(lk_mask),
    .lk_tag(lk_tag),
    .lk_wdata(lk_wdata),
    .lk_be(lk_be),
    .lk_credit(lk_credit),
    .lk_hit(lk_hit),
    .bank_answer(bank_answer),
    .resolve_valid(resolve_valid),
    .resolve_tag(resolve_tag),
    .resolve_hit(resolve_hit),
    .answer(answer)
  );

  // CONTROL REGISTERS
  spm_csr u_csr (
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(ctrl_rst_n_q),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(csr_wdata),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr(csr_araddr),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .csr_irq(csr_irq),
    .toggle(ctrl_toggle),
    .command_descriptor(command_descriptor),
    .command_tlb(command_tlb),
    .command_phase_end(command_phase_end),
    .descriptor_enable(descriptor_enable),
    .descriptor_index(descriptor_index),
    .descriptor_data(descriptor_data),
    .tlb_data(tlb_data),
    .tlb_set(tlb_set),
    .tlb_way(tlb_way),
    .dirty_index(dirty_index),
    .status_ready(status_ready),
    .status_busy(status_busy),
    .status_install_busy(status_install_busy),
    .status_phase_busy(status_phase_busy),
    .status_tlb_miss(status_tlb_miss),
    .status_refused(status_refused),
    .status_refuse_info(status_refuse_info),
    .status_tlb_miss_vpn(status_tlb_miss_vpn),
    .status_dirty_count(status_dirty_count)
  );

  // CLOCK-DOMAIN BRIDGE
  spm_csr_bridge u_csr_bridge (
    .clk(clk),
    .rst_n(bridge_rst_n_q),
    .ctrl_toggle(ctrl_toggle),
    .command_descriptor(command_descriptor),
    .command_tlb(command_tlb),
    .command_phase_end(command_phase_end),
    .descriptor_enable(descriptor_enable),
    .descriptor_index(descriptor_index),
    .descriptor_data(descriptor_data),
    .tlb_data(tlb_data),
    .tlb_set(tlb_set),
    .tlb_way(tlb_way),
    .dirty_index(dirty_index),
    .status_ready(status_ready),
    .status_busy(status_busy),
    .status_install_busy(status_install_busy),
    .status_phase_busy(status_phase_busy),
    .status_tlb_miss(status_tlb_miss),
    .status_refused(status_refused),
    .status_refuse_info(status_refuse_info),
    .status_tlb_miss_vpn(status_tlb_miss_vpn),
    .status_dirty_count(status_dirty_count),
    .cfg_desc_valid(cfg_desc_valid),
    .cfg_desc_enable(cfg_desc_enable),
    .cfg_desc_index(cfg_desc_index),
    .cfg_desc_data(cfg_desc_data),
    .cfg_tlb_valid(cfg_tlb_valid),
    .cfg_tlb_set(cfg_tlb_set),
    .cfg_tlb_way(cfg_tlb_way),
    .cfg_tlb_data(cfg_tlb_data),
    .cfg_phase_end(cfg_phase_end),
    .cfg_dirty_index(cfg_dirty_index),
    .cfg_busy(cfg_busy),
    .cfg_ready(cfg_ready),
    .cfg_install_busy(cfg_install_busy),
    .cfg_phase_busy(cfg_phase_busy),
    .cfg_refused(cfg_refused),
    .cfg_refuse_info(cfg_refuse_info),
    .cfg_tlb_miss(cfg_tlb_miss),
    .cfg_tlb_miss_vpn(cfg_tlb_miss_vpn),
    .cfg_dirty_count(cfg_dirty_count)
  );

  // SCAN
  // The top's own chains are stitched after placement, so their outputs are tied low here.
  assign scan_out[TOP_CHAINS-1 -: TOP_CLK_CHAINS + 1] = '0;

endmodule
