// ---------------------------------------------------------------------------
// tac_segment_sync.sv  segment configuration and snapshot on clk
// ---------------------------------------------------------------------------

module tac_segment_sync (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // segment side
  input  logic                   seg_rst_n,
  input  logic                   request,
  input  logic [35:0]            update_data,
  output logic                   acknowledge,

  // configuration in force
  output logic [2:0]             core_select,
  output logic [7:0]             core_enable,
  output logic [7:0][2:0]        balance,
  output logic                   clear,

  // status and its snapshot
  input  logic [7:0][15:0]       sticky,
  input  logic [7:0][15:0][11:0] counter,
  output logic                   snapshot_valid,
  output logic [15:0]            snapshot_sticky,
  output logic [15:0][11:0]      snapshot_counter
);

  logic       request_sync;
  logic       request_seen;
  logic       segment_live;
  logic       start;
  logic [1:0] step;
  logic       snapshot_clk;
  logic       reset_n;

  // ----------------------------------------------------------------- local reset
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ----------------------------------------------------------------- crossing
  // The request passes three stages against two for the segment reset, so
  // the reset is seen here before a request toggle that it causes.
  tac_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  tac_sync u_segment_reset_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (seg_rst_n),
    .q     (segment_live)
  );

  // ----------------------------------------------------------------- apply, clear, snapshot
  // While this side or the segment is in reset, the acknowledge follows the
  // request, so a pending update is dropped and no event is invented.
  assign start = segment_live & (request_seen ^ acknowledge) & (step == 2'b00);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step <= 2'b00;
    end else begin
      step <= {step[0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !segment_live || step[1]) begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_select <= '0;
      core_enable <= '1;
      balance     <= '0;
      clear       <= 1'b0;
    end else if (start) begin
      core_select <= update_data[2:0];
      core_enable <= update_data[10:3];
      balance     <= update_data[34:11];
      clear       <= update_data[35];
    end else begin
      clear       <= 1'b0;
    end
  end

  // The snapshot is taken one cycle after the clear, so it shows the cleared
  // status of the newly selected core.
  tac_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (step[1] | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!reset_n) begin
      snapshot_sticky  <= '0;
      snapshot_counter <= '0;
    end else begin
      snapshot_sticky  <= sticky[core_select];
      snapshot_counter <= counter[core_select];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snapshot_valid <= 1'b0;
    end else if (step[1]) begin
      snapshot_valid <= 1'b1;
    end
  end

endmodule
