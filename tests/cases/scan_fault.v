module scan_fault (clk,
    enable,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input enable;
 input scan_en;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain0_q3;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain1_q3;
 wire chain1_q4;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire chain2_q3;
 wire chain0_buffered;
 wire gated_clk;
 wire gate_test_enable;

 // Chain 0 is sound, with a buffer between its second and third flops.
 SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(chain0_q0));
 SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain0_q0),
    .QN(chain0_q1));
 BUFx2_ASAP7_75t_L chain0_buffer (.A(chain0_q1),
    .Y(chain0_buffered));
 SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain0_buffered),
    .QN(chain0_q2));
 SDFHx1_ASAP7_75t_L chain0_flop3 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain0_q2),
    .QN(chain0_q3));

 // Chain 1 has the scan inputs of flops 1 and 3 swapped, so flops 1 and 2 form a loop of their own.
 SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain1_q0));
 SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain1_q2),
    .QN(chain1_q1));
 SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain1_q1),
    .QN(chain1_q2));
 SDFHx1_ASAP7_75t_L chain1_flop3 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain1_q0),
    .QN(chain1_q3));
 SDFHx1_ASAP7_75t_L chain1_flop4 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain1_q3),
    .QN(chain1_q4));

 // Chain 2 is clocked through a clock gate whose test enable is tied low, not taken from scan_en.
 TIELOx1_ASAP7_75t_L gate_tie (.L(gate_test_enable));
 ICGx1_ASAP7_75t_L chain2_gate (.CLK(clk),
    .ENA(enable),
    .SE(gate_test_enable),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(gated_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(chain2_q0));
 SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(gated_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain2_q0),
    .QN(chain2_q1));
 SDFHx1_ASAP7_75t_L chain2_flop2 (.CLK(gated_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain2_q1),
    .QN(chain2_q2));
 SDFHx1_ASAP7_75t_L chain2_flop3 (.CLK(gated_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain2_q2),
    .QN(chain2_q3));
 assign scan_out[0] = chain0_q3;
 assign scan_out[1] = chain1_q4;
 assign scan_out[2] = chain2_q3;
endmodule
