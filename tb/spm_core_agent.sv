module spm_core_agent
  import spm_tb_core_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] number,

  output logic req_valid,
  input  logic req_ready,
  output logic req_write,
  output logic [16:0] req_offset,
  output logic [5:0] req_map,
  output logic [3:0] req_id,
  output logic [511:0] req_wdata,
  output logic [63:0] req_be,
  input  logic rsp_valid,
  input  logic [3:0] rsp_id,
  input  logic rsp_err,
  input  logic [511:0] rsp_rdata
);

  spm_tb_core port;

  initial begin
    port = null;
    req_valid = 0;
    req_write = 0;
    req_offset = '0;
    req_map = '0;
    req_id = '0;
    req_wdata = '0;
    req_be = '0;
  end

  // The model is made at the first edge, once the constant core number has reached the port.
  always @(posedge clk) begin
    if (port == null) begin
      port = new(int'(number));
      cores[number] = port;
    end
    port.step(rst_n, req_ready, rsp_valid, rsp_id, rsp_err, rsp_rdata);
    req_valid <= port.req_valid;
    req_write <= port.req_write;
    req_offset <= port.req_offset;
    req_map <= port.req_map;
    req_id <= port.req_id;
    req_wdata <= port.req_wdata;
    req_be <= port.req_be;
  end

endmodule
