// ---------------------------------------------------------------------------
// tac_power_ctrl.sv  clk-domain tile power controller
// ---------------------------------------------------------------------------

module tac_power_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       request,
  input  logic       power_lost,
  input  logic       drained,

  output logic [1:0] state,
  output logic       tile_reset,
  output logic       clamp_off,
  output logic       stream_on,
  output logic       discard,
  output logic       power_lost_seen
);

  // Gray codes, one bit changes a step
  localparam logic [1:0] STATE_OFF  = 2'b00;
  localparam logic [1:0] STATE_UP   = 2'b01;
  localparam logic [1:0] STATE_ON   = 2'b11;
  localparam logic [1:0] STATE_DOWN = 2'b10;

  logic       request_seen;
  logic [2:0] steps;
  logic [2:0] quiet;

  // ======================================================================
  // Synchronizers
  // ======================================================================

  tac_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  tac_sync #(
    .WIDTH (1)
  ) u_lost_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (power_lost),
    .q     (power_lost_seen)
  );

  // ======================================================================
  // Steps
  // ======================================================================

  // The tiles report idle three edges after their state, so the drained
  // condition must hold for four cycles after the spine has emptied.
  always_ff @(posedge clk) begin
    if (!rst_n || power_lost_seen) begin
      state      <= STATE_OFF;
      tile_reset <= 1'b1;
      clamp_off  <= 1'b0;
      stream_on  <= 1'b0;
      steps      <= '0;
      quiet      <= '0;
    end else begin
      case (state)

        STATE_OFF: begin
          if (request_seen) begin
            state     <= STATE_UP;
            clamp_off <= 1'b1;
            steps     <= '0;
          end
        end

        STATE_UP: begin
          if (!request_seen) begin
            state     <= STATE_OFF;
            clamp_off <= 1'b0;
          end else if (steps == 3'd7) begin
            state      <= STATE_ON;
            tile_reset <= 1'b0;
            stream_on  <= 1'b1;
          end else begin
            steps <= steps + 3'd1;
          end
        end

        STATE_ON: begin
          if (!request_seen) begin
            state     <= STATE_DOWN;
            stream_on <= 1'b0;
            quiet     <= '0;
          end
        end

        STATE_DOWN: begin
          if (!tile_reset) begin
            if (request_seen) begin
              state     <= STATE_ON;
              stream_on <= 1'b1;
            end else if (quiet[2]) begin
              tile_reset <= 1'b1;
              steps      <= '0;
            end else if (drained) begin
              quiet <= quiet + 3'd1;
            end else begin
              quiet <= '0;
            end
          end else if (steps == 3'd7) begin
            state     <= STATE_OFF;
            clamp_off <= 1'b0;
          end else begin
            steps <= steps + 3'd1;
          end
        end
      endcase
    end
  end

  assign discard = tile_reset | power_lost_seen;

endmodule
