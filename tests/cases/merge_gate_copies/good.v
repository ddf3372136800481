// A clock gate split into one copy, whose clock, enable and test enable
// come from the original's nets through a buffer and a pair of inverters.
module top (clk, en, se, d0, d1, q0, q1);
  input clk;
  input en;
  input se;
  input d0;
  input d1;
  output q0;
  output q1;
  wire gclk;
  wire gclk_split1;
  wire clk_b;
  wire en_n;
  wire en_b;
  ICGx1_ASAP7_75t_R \u_gate.u_cell  (.CLK(clk), .ENA(en), .SE(se), .GCLK(gclk));
  BUFx2_ASAP7_75t_R u_buf (.A(clk), .Y(clk_b));
  INVx1_ASAP7_75t_R u_inv0 (.A(en), .Y(en_n));
  INVx1_ASAP7_75t_R u_inv1 (.A(en_n), .Y(en_b));
  ICGx2_ASAP7_75t_SL \u_gate.u_cell_split1  (.CLK(clk_b), .ENA(en_b), .SE(se), .GCLK(gclk_split1));
  DFFHQNx1_ASAP7_75t_R \q_reg[0]  (.CLK(gclk), .D(d0), .QN(q0));
  DFFHQNx1_ASAP7_75t_R \q_reg[1]  (.CLK(gclk_split1), .D(d1), .QN(q1));
endmodule
