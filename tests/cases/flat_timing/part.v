module flat_case_part (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire n_in;
  wire n_q;

  BUFx2_ASAP7_75t_L u_in (.A(data_in), .Y(n_in));
  DFFHQNx1_ASAP7_75t_L r_data (.CLK(clk), .D(n_in), .QN(n_q));
  INVx2_ASAP7_75t_L u_out (.A(n_q), .Y(data_out));
endmodule
