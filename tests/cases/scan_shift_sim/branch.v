// ---------------------------------------------------------------------------
// branch.v  scan input that feeds two chains
// ---------------------------------------------------------------------------

module scan_block (clk, scan_en, d, scan_in, scan_out);
 input clk;
 input scan_en;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire \u_a.q[0] ;
 wire \u_a.q[1] ;
 wire b0;
 wire b0_n;
 wire se_buffered;

 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(se_buffered));
 SDFHx1_ASAP7_75t_R \u_a.flop[0]  (.CLK(clk), .D(d), .SE(se_buffered), .SI(scan_in[0]), .QN(\u_a.q[0] ));
 SDFHx1_ASAP7_75t_L \u_a.flop[1]  (.CLK(clk), .D(d), .SE(se_buffered), .SI(\u_a.q[0] ), .QN(\u_a.q[1] ));
 SDFHx2_ASAP7_75t_R \u_a.flop[2]  (.CLK(clk), .D(\u_a.q[0] ), .SE(scan_en), .SI(\u_a.q[1] ), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R u_b0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(b0));
 INVx1_ASAP7_75t_SL hold_inverter (.A(b0), .Y(b0_n));
 SDFHx1_ASAP7_75t_R u_b1 (.CLK(clk), .D(d), .SE(scan_en), .SI(b0_n), .QN(scan_out[1]));
endmodule
