// ---------------------------------------------------------------------------
// behavioural.v  netlist with a process that no structural reader takes
// ---------------------------------------------------------------------------

module tomur_tac (clk, d, q);
 input clk;
 input d;
 output q;
 reg q;

 always @(posedge clk) q <= d;
endmodule
