// ---------------------------------------------------------------------------
// tac_core_status.sv  sticky bits and fail counters of one core
// ---------------------------------------------------------------------------

module tac_core_status (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             count_enable,
  input  logic [15:0]      mismatch,
  input  logic             clear,

  output logic [15:0]      sticky,
  output logic [15:0][11:0] counter
);

  logic        wipe;
  logic [15:0] counter_clk;
  logic        reset_n;

  // ----------------------------------------------------------------- local reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign wipe = ~reset_n | clear;

  // ----------------------------------------------------------------- sticky bits
  always_ff @(posedge clk) begin
    if (wipe) begin
      sticky <= '0;
    end else if (count_enable) begin
      sticky <= sticky | mismatch;
    end
  end

  // ----------------------------------------------------------------- counters
  // Each counter has its own gate, opened only by its failing channel, so a
  // counter that does not change is not clocked.
  for (genvar k = 0; k < 16; k++) begin : g_channel
    logic [11:0] count;

    tac_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      ((count_enable & mismatch[k] & ~&count) | wipe),
      .test_enable (scan_en),
      .gated_clk   (counter_clk[k])
    );

    always_ff @(posedge counter_clk[k]) begin
      if (wipe) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end

    assign counter[k] = count;
  end

endmodule
