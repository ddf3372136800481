// ---------------------------------------------------------------------------
// tac_stream_in.sv  tile input register of the stream
// ---------------------------------------------------------------------------

module tac_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        st_valid,
  input  logic [53:0] st_data,

  output logic        beat_valid,
  output logic [53:0] beat
);

  logic data_clk;
  logic reset_n;

  // ----------------------------------------------------------------- local reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= st_valid;
    end
  end

  // The beat is read only while beat_valid is high, so it loads only then.
  tac_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (st_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!reset_n) begin
      beat <= '0;
    end else begin
      beat <= st_data;
    end
  end

endmodule
