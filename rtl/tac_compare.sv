// ---------------------------------------------------------------------------
// tac_compare.sv  masked compare of one beat across eight cores
// ---------------------------------------------------------------------------

module tac_compare (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // queue heads
  input  logic              head_ready,
  input  logic [7:0][15:0]  head_response,
  input  logic [15:0]       head_expected,
  input  logic [15:0]       head_mask,
  input  logic              head_compare,
  input  logic              head_pattern_start,
  output logic              pop,

  input  logic [7:0]        core_enable,

  // record stage
  input  logic              record_ready,
  output logic              compare_valid,
  output logic [7:0][15:0]  mismatch,
  output logic [7:0]        fail,
  output logic              pattern_start,

  // one cycle after each load, for the status counters
  output logic              count_enable
);

  logic             ready;
  logic             data_clk;
  logic [7:0][15:0] mismatch_next;
  logic [7:0]       fail_next;
  logic             reset_n;

  // ----------------------------------------------------------------- local reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ----------------------------------------------------------------- handshake
  assign ready = ~compare_valid | record_ready;
  assign pop   = head_ready & ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
      count_enable  <= 1'b0;
    end else begin
      if (ready) begin
        compare_valid <= head_ready;
      end
      count_enable <= pop;
    end
  end

  // ----------------------------------------------------------------- mismatch
  for (genvar c = 0; c < 8; c++) begin : g_core
    assign mismatch_next[c] = (head_response[c] ^ head_expected) & ~head_mask
                              & {16{head_compare & core_enable[c]}};
    assign fail_next[c]     = |mismatch_next[c];
  end

  tac_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pop | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!reset_n) begin
      mismatch      <= '0;
      fail          <= '0;
      pattern_start <= 1'b0;
    end else begin
      mismatch      <= mismatch_next;
      fail          <= fail_next;
      pattern_start <= head_pattern_start;
    end
  end

endmodule
