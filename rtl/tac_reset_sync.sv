// ---------------------------------------------------------------------------
// tac_reset_sync.sv  reset synchronizer, asynchronous assert
// ---------------------------------------------------------------------------

module tac_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_n;
  logic stage2_n;

  // stages with asynchronous clear
  tac_async_flop u_stage1 (
    .clk     (clk),
    .rst_n   (rst_n_in),
    .d       (1'b1),
    .q       (stage1_n)
  );

  tac_async_flop u_stage2 (
    .clk     (clk),
    .rst_n   (rst_n_in),
    .d       (stage1_n),
    .q       (stage2_n)
  );

  // The port drives the reset directly in scan test, so capture cycles can reset.
  tac_test_select u_bypass (
    .test_mode  (test_mode),
    .test_value (rst_n_in),
    .func_value (stage2_n),
    .q          (rst_n_out)
  );

endmodule
