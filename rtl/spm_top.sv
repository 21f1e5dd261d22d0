// Coherent vector scratchpad of one DSP cluster: four banks, the map unit, the crossbar and the fabric ports.
module spm_top
  import spm_pkg::*;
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

endmodule
