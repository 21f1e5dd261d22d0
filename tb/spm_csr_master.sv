module spm_csr_master
  import spm_tb_csr_pkg::*;
(
  input  logic ctrl_clk,
  input  logic ctrl_rst_n,

  output logic awvalid,
  input  logic awready,
  output logic [11:0] awaddr,
  output logic wvalid,
  input  logic wready,
  output logic [31:0] wdata,
  output logic [3:0] wstrb,
  input  logic bvalid,
  output logic bready,
  input  logic [1:0] bresp,
  output logic arvalid,
  input  logic arready,
  output logic [11:0] araddr,
  input  logic rvalid,
  output logic rready,
  input  logic [31:0] rdata,
  input  logic [1:0] rresp,
  input  logic irq
);

  spm_tb_csr master;

  initial begin
    master = new();
    csr = master;
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 1;
    arvalid = 0;
    araddr = '0;
    rready = 1;
  end

  always @(posedge ctrl_clk) begin
    master.step(ctrl_rst_n, awready, wready, bvalid, bresp, arready, rvalid, rdata, rresp, irq);
    awvalid <= master.awvalid;
    awaddr <= master.awaddr;
    wvalid <= master.wvalid;
    wdata <= master.wdata;
    wstrb <= master.wstrb;
    bready <= master.bready;
    arvalid <= master.arvalid;
    araddr <= master.araddr;
    rready <= master.rready;
  end

endmodule
