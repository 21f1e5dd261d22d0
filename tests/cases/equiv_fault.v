module equiv_fault (clk,
    scan_en,
    scan_in,
    a,
    b,
    y);
 input clk;
 input scan_en;
 input scan_in;
 input a;
 input b;
 output y;

 wire d;
 wire y_n;

 // The gate is an OR where the RTL has an AND.
 OR2x2_ASAP7_75t_L gate (.A(a),
    .B(b),
    .Y(d));
 SDFHx1_ASAP7_75t_L flop (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in),
    .QN(y_n));
 INVx1_ASAP7_75t_L out (.A(y_n),
    .Y(y));
endmodule
