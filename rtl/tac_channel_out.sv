// ---------------------------------------------------------------------------
// tac_channel_out.sv  stimulus and wrapper lanes of one core
// ---------------------------------------------------------------------------

module tac_channel_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        core_enable,
  input  logic        beat_valid,
  input  logic [15:0] stimulus,
  input  logic [1:0]  wrapper_code,
  input  logic        select_wir,
  input  logic        wsi,

  output logic [15:0] ch_si,
  output logic [3:0]  ch_wrp
);

  logic       hold_clk;
  logic [1:0] lanes;
  logic [1:0] code;
  logic       reset_n;

  // ----------------------------------------------------------------- local reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ----------------------------------------------------------------- held lanes
  // Stimulus, SelectWIR and WSI hold between beats and read 0 on a
  // disabled core, so they load on a beat or while the core is disabled.
  tac_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (beat_valid | ~core_enable | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!reset_n || !core_enable) begin
      ch_si <= '0;
      lanes <= '0;
    end else begin
      ch_si <= stimulus;
      lanes <= {select_wir, wsi};
    end
  end

  // ----------------------------------------------------------------- wrapper code
  always_ff @(posedge clk) begin
    if (!reset_n || !core_enable || !beat_valid) begin
      code <= 2'b00;
    end else begin
      code <= wrapper_code;
    end
  end

  assign ch_wrp = {code, lanes};

endmodule
