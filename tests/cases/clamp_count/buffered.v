// ---------------------------------------------------------------------------
// buffered.v  placed buffer between a tile pin and its clamp
// ---------------------------------------------------------------------------

module tomur_tac (pass, d, q, s);
 input pass;
 input d;
 output [3:0] q;
 output [1:0] s;
 wire [1:0] \raw[0] ;
 wire \raw_s[0] ;
 wire _0_;
 wire _1_;
 wire _2_;
 wire _3_;

 tac_tile u_tile0 (.o(\raw[0] ), .s(\raw_s[0] ), .i(d));
 tac_tile u_tile1 (.o({_1_, _0_}), .s(_2_), .i(d));
 AND2x2_ASAP7_75t_R \g_clamp[0].u_clamp.g_bit[0].u_and  (.A(\raw[0] [0]), .B(pass), .Y(q[0]));
 AND2x2_ASAP7_75t_R \g_clamp[0].u_clamp.g_bit[1].u_and  (.A(\raw[0] [1]), .B(pass), .Y(q[1]));
 AND2x2_ASAP7_75t_SL \g_clamp[0].u_clamp.g_bit[2].u_and  (.A(\raw_s[0] ), .B(pass), .Y(s[0]));
 AND2x2_ASAP7_75t_R \g_clamp[1].u_clamp.g_bit[0].u_and  (.A(_3_), .B(pass), .Y(q[2]));
 AND2x2_ASAP7_75t_R \g_clamp[1].u_clamp.g_bit[1].u_and  (.A(_1_), .B(pass), .Y(q[3]));
 AND2x2_ASAP7_75t_R \g_clamp[1].u_clamp.g_bit[2].u_and  (.A(_2_), .B(pass), .Y(s[1]));
 BUFx2_ASAP7_75t_R rebuffer7 (.A(_0_), .Y(_3_));
endmodule
