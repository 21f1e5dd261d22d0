module spm_l2_model
  import spm_tb_l2_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic req_valid,
  input  logic [66:0] req_hdr,
  input  logic [255:0] req_data,
  output logic req_credit,

  output logic rsp_valid,
  output logic [66:0] rsp_hdr,
  output logic [255:0] rsp_data,
  input  logic rsp_credit,

  output logic snp_valid,
  output logic [66:0] snp_hdr,
  input  logic snp_credit,

  input  logic snprsp_valid,
  input  logic [66:0] snprsp_hdr,
  input  logic [255:0] snprsp_data,
  output logic snprsp_credit
);

  spm_tb_l2 router;

  initial begin
    router = new();
    l2 = router;
    req_credit = 0;
    rsp_valid = 0;
    rsp_hdr = '0;
    rsp_data = '0;
    snp_valid = 0;
    snp_hdr = '0;
    snprsp_credit = 0;
  end

  always @(posedge clk) begin
    router.step(rst_n, req_valid, req_hdr, req_data, rsp_credit, snp_credit, snprsp_valid, snprsp_hdr, snprsp_data);
    req_credit <= router.req_credit;
    rsp_valid <= router.rsp_valid;
    rsp_hdr <= router.rsp_hdr;
    rsp_data <= router.rsp_data;
    snp_valid <= router.snp_valid;
    snp_hdr <= router.snp_hdr;
    snprsp_credit <= router.snprsp_credit;
  end

endmodule
