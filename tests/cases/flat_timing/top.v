module flat_case_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire n_din;
  wire n_launch;
  wire n_mid;
  wire n_back;
  wire n_cap;

  BUFx2_ASAP7_75t_L u_din (.A(data_in), .Y(n_din));
  DFFHQNx1_ASAP7_75t_L r_launch (.CLK(clk), .D(n_din), .QN(n_launch));
  flat_case_part u_part0 (.clk(clk), .data_in(n_launch), .data_out(n_mid));
  flat_case_part u_part1 (.clk(clk), .data_in(n_mid), .data_out(n_back));
  DFFHQNx1_ASAP7_75t_L r_capture (.CLK(clk), .D(n_back), .QN(n_cap));
  BUFx2_ASAP7_75t_L u_dout (.A(n_cap), .Y(data_out));
endmodule
