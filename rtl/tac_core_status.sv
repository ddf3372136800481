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
  logic        counter_clk;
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
  // One gate for the core's sixteen counters opens only on a fail, and each
  // counter adds its own step. A gate per counter made the bench several
  // times slower for no further saving, since fails come in bursts.
  tac_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      ((count_enable & |mismatch) | wipe),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  for (genvar k = 0; k < 16; k++) begin : g_channel
    logic [11:0] count;
    logic        step;

    assign step = count_enable & mismatch[k] & ~&count;

    always_ff @(posedge counter_clk) begin
      if (wipe) begin
        count <= '0;
      end else begin
        count <= count + {11'd0, step};
      end
    end

    assign counter[k] = count;
  end

endmodule
