// ---------------------------------------------------------------------------
// tac_async_flop.sv  flop with asynchronous active-low clear
// ---------------------------------------------------------------------------

module tac_async_flop #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic q_n;

  // The kit's scan flops have no asynchronous reset, so this cell is used.
  if (RESET_VALUE) begin : g_set
    DFFASRHQNx1_ASAP7_75t_R u_cell (
      .CLK    (clk),
      .D      (d),
      .RESETN (1'b1),
      .SETN   (rst_n),
      .QN     (q_n)
    );
  end else begin : g_clear
    DFFASRHQNx1_ASAP7_75t_R u_cell (
      .CLK    (clk),
      .D      (d),
      .RESETN (rst_n),
      .SETN   (1'b1),
      .QN     (q_n)
    );
  end

  assign q = ~q_n;

endmodule
