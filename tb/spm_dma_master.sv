module spm_dma_master
  import spm_tb_dma_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  output logic awvalid,
  input  logic awready,
  output logic [3:0] awid,
  output logic [39:0] awaddr,
  output logic [7:0] awlen,
  output logic [2:0] awsize,
  output logic [1:0] awburst,

  output logic wvalid,
  input  logic wready,
  output logic [255:0] wdata,
  output logic [31:0] wstrb,
  output logic wlast,

  input  logic bvalid,
  output logic bready,
  input  logic [3:0] bid,
  input  logic [1:0] bresp,

  output logic arvalid,
  input  logic arready,
  output logic [3:0] arid,
  output logic [39:0] araddr,
  output logic [7:0] arlen,
  output logic [2:0] arsize,
  output logic [1:0] arburst,

  input  logic rvalid,
  output logic rready,
  input  logic [3:0] rid,
  input  logic [255:0] rdata,
  input  logic [1:0] rresp,
  input  logic rlast
);

  spm_tb_dma master;

  initial begin
    master = new();
    dma = master;
    awvalid = 0;
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awsize = '0;
    awburst = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    wlast = 0;
    bready = 1;
    arvalid = 0;
    arid = '0;
    araddr = '0;
    arlen = '0;
    arsize = '0;
    arburst = '0;
    rready = 1;
  end

  always @(posedge clk) begin
    master.step(rst_n, awready, wready, bvalid, bid, bresp, arready, rvalid, rid, rdata, rresp, rlast);
    awvalid <= master.awvalid;
    awid <= master.awid;
    awaddr <= master.awaddr;
    awlen <= master.awlen;
    awsize <= master.awsize;
    awburst <= master.awburst;
    wvalid <= master.wvalid;
    wdata <= master.wdata;
    wstrb <= master.wstrb;
    wlast <= master.wlast;
    arvalid <= master.arvalid;
    arid <= master.arid;
    araddr <= master.araddr;
    arlen <= master.arlen;
    arsize <= master.arsize;
    arburst <= master.arburst;
    bready <= master.bready;
    rready <= master.rready;
  end

endmodule
