module slvt_over_limit (input a, input b, output y, output z);
  wire n;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n));
  INVx1_ASAP7_75t_SL u_invert (.A(n), .Y(y));
  INVx1_ASAP7_75t_L u_copy (.A(n), .Y(z));
endmodule
