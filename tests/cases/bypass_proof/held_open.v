// ---------------------------------------------------------------------------
// held_open.v  tac_reset_sync with its functional AND held open
// ---------------------------------------------------------------------------

module tac_reset_sync (clk, rst_n_in, test_mode, rst_n_out);
  input  clk;
  input  rst_n_in;
  input  test_mode;
  output rst_n_out;

  wire stage1_q_n;
  wire stage1_n;
  wire stage2_q_n;
  wire stage2_n;
  wire test_mode_n;
  wire test_term;
  wire func_term;

  DFFASRHQNx1_ASAP7_75t_R \u_stage1.g_clear.u_cell  (.CLK (clk), .D (1'b1), .RESETN (rst_n_in), .SETN (1'b1), .QN (stage1_q_n));
  INVx1_ASAP7_75t_R       \u_stage1.u_invert  (.A (stage1_q_n), .Y (stage1_n));
  DFFASRHQNx1_ASAP7_75t_R \u_stage2.g_clear.u_cell  (.CLK (clk), .D (stage1_n), .RESETN (rst_n_in), .SETN (1'b1), .QN (stage2_q_n));
  INVx1_ASAP7_75t_R       \u_stage2.u_invert  (.A (stage2_q_n), .Y (stage2_n));

  INVx1_ASAP7_75t_R       \u_bypass.u_invert  (.A (test_mode), .Y (test_mode_n));
  AND2x2_ASAP7_75t_R      \u_bypass.u_test  (.A (rst_n_in), .B (test_mode), .Y (test_term));
  AND2x2_ASAP7_75t_R      \u_bypass.u_func  (.A (stage2_n), .B (1'b1), .Y (func_term));
  OR2x2_ASAP7_75t_R       \u_bypass.u_join  (.A (test_term), .B (func_term), .Y (rst_n_out));

endmodule
