// ---------------------------------------------------------------------------
// heavy.v  netlist with two of five logic cells in SLVT
// ---------------------------------------------------------------------------

module heavy (a, b, y);
 input a;
 input b;
 output y;
 wire n1, n2, n3, n4;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 NAND2xp33_ASAP7_75t_SL \u_core.g0  (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL \u_core.g1  (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_R g2 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_L g3 (.A(n3), .Y(n4));
 BUFx2_ASAP7_75t_R g4 (.A(n4), .Y(y));
endmodule
