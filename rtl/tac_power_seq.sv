// ---------------------------------------------------------------------------
// tac_power_seq.sv  pclk power sequencer and power-lost flag
// ---------------------------------------------------------------------------

module tac_power_seq (
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       clk_rst_n,
  input  logic       tst_pwr_good,

  input  logic [1:0] controller_state,
  input  logic       on_write,
  input  logic       on_value,
  input  logic       clear,

  output logic       power_lost,
  output logic       power_lost_status,
  output logic       power_good,
  output logic [1:0] power_state,
  output logic       power_on,
  output logic       request
);

  localparam logic [1:0] STATE_OFF = 2'b00;

  logic lost_seen;
  logic clear_allowed;
  logic both_in_reset;
  logic lost_next;

  // ======================================================================
  // Synchronizers
  // ======================================================================

  // None of these is reset by presetn, so the sequencer's view of the rail
  // and of the controller survives an APB reset.
  tac_sync #(
    .WIDTH (1)
  ) u_good_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (tst_pwr_good),
    .q     (power_good)
  );

  tac_sync #(
    .WIDTH (2)
  ) u_state_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (controller_state),
    .q     (power_state)
  );

  tac_sync #(
    .WIDTH (1)
  ) u_lost_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (power_lost),
    .q     (lost_seen)
  );

  // The flag is set without a clock and cleared on a pclk edge. Its pclk
  // copy therefore rises through the synchronizer and falls at once.
  assign power_lost_status = lost_seen & power_lost;

  // ======================================================================
  // Power-lost flag
  // ======================================================================

  // A low tst_pwr_good sets the flag at once. Software clears it only once
  // the controller is seen in OFF, so the clk side always sees the loss.
  // Both resets together start it clear, and presetn alone keeps it.
  assign clear_allowed = clear & power_good & (power_state == STATE_OFF);
  assign both_in_reset = ~rst_n & ~clk_rst_n;
  assign lost_next     = power_lost & ~clear_allowed & ~both_in_reset;

  tac_async_flop #(
    .RESET_VALUE (1'b1)
  ) u_lost (
    .clk   (pclk),
    .rst_n (tst_pwr_good),
    .d     (lost_next),
    .q     (power_lost)
  );

  // ======================================================================
  // POWER_CTRL.ON and the request
  // ======================================================================

  // In presetn both reload from the controller's state, so the level seen
  // on the clk side does not move.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      power_on <= power_state[0];
      request  <= power_state[0] & ~power_lost_status & power_good;
    end else begin
      if (power_lost_status) begin
        power_on <= 1'b0;
      end else if (on_write) begin
        power_on <= on_value;
      end
      request <= power_on & ~power_lost_status & power_good;
    end
  end

endmodule
