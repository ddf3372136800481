// ---------------------------------------------------------------------------
// tac_segment.sv  1687 segment register on tck
// ---------------------------------------------------------------------------

module tac_segment (
  input  logic              tck,
  input  logic              seg_rst_n,
  input  logic              scan_en,

  // TAP path
  input  logic              seg_select,
  input  logic              seg_capture,
  input  logic              seg_shift,
  input  logic              seg_update,
  input  logic              seg_tdi,
  output logic              seg_tdo,

  // values captured from the clk domain
  input  logic [34:0]       configuration,
  input  logic              snapshot_valid,
  input  logic [15:0]       snapshot_sticky,
  input  logic [15:0][11:0] snapshot_counter,

  // update handed to the clk domain
  output logic [35:0]       update_data,
  output logic              request,
  input  logic              acknowledge
);

  localparam int          LENGTH          = 245;
  localparam logic [35:0] UPDATE_DEFAULTS = {1'b0, 24'd0, 8'hFF, 3'd0};

  logic              acknowledge_seen;
  logic              pending;
  logic              missed;
  logic              accept;
  logic [LENGTH-1:0] chain;
  logic [LENGTH-1:0] capture_word;
  logic              chain_clk;
  logic              update_clk;

  // ----------------------------------------------------------------- handshake
  // The acknowledge synchronizer has no reset, so a reset on either side
  // cannot make it show an event.
  tac_sync u_acknowledge_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign pending = request ^ acknowledge_seen;
  assign accept  = seg_select & seg_update & ~pending;

  // An update that meets a pending one is dropped and marks the snapshot
  // stale until an update is accepted.
  always_ff @(posedge tck) begin
    if (!seg_rst_n) begin
      request <= 1'b0;
      missed  <= 1'b0;
    end else if (seg_select && seg_update) begin
      if (pending) begin
        missed  <= 1'b1;
      end else begin
        request <= ~request;
        missed  <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------- shift register
  assign capture_word = {snapshot_counter,
                         snapshot_sticky,
                         snapshot_valid & ~pending & ~missed,
                         1'b0,
                         configuration};

  tac_clock_gate u_chain_gate (
    .clk         (tck),
    .enable      ((seg_select & (seg_capture | seg_shift)) | ~seg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (!seg_rst_n) begin
      chain <= '0;
    end else if (seg_capture) begin
      chain <= capture_word;
    end else begin
      chain <= {seg_tdi, chain[LENGTH-1:1]};
    end
  end

  // Gated so that the output is 0 whenever the top may change its clamp.
  assign seg_tdo = chain[0] & seg_select;

  // ----------------------------------------------------------------- update register
  tac_clock_gate u_update_gate (
    .clk         (tck),
    .enable      (accept | ~seg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (!seg_rst_n) begin
      update_data <= UPDATE_DEFAULTS;
    end else begin
      update_data <= chain[35:0];
    end
  end

endmodule
