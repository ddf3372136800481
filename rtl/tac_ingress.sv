// ---------------------------------------------------------------------------
// tac_ingress.sv  stream ingress register and ready flag
// ---------------------------------------------------------------------------

module tac_ingress #(
  parameter int STREAM_BITS = 54
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   st_valid,
  input  logic [STREAM_BITS-1:0] st_data,
  output logic                   st_ready,

  input  logic [1:0]             room_half,
  input  logic                   stream_on,
  input  logic                   tile_reset,
  input  logic                   power_lost,

  output logic                   valid,
  output logic [STREAM_BITS-1:0] data
);

  logic ready_q;
  logic accept;
  logic data_clk;

  // ready from the returned room flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= &room_half;
    end
  end

  // The resets and the power-lost flag act without a clock edge, so no beat
  // is taken in the cycle in which one of them is asserted.
  assign st_ready = ready_q & stream_on & rst_n & ~tile_reset & ~power_lost;
  assign accept   = st_valid & st_ready;

  // ingress register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= accept;
    end
  end

  tac_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= st_data;
  end

  // no beat taken in reset
  a_no_beat_in_reset : assert property (
    @(posedge clk) st_valid && st_ready |-> rst_n && !tile_reset && !power_lost
  );

endmodule
