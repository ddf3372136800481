// ---------------------------------------------------------------------------
// tac_spine.sv  spine stages between the centre and the tiles
// ---------------------------------------------------------------------------

module tac_spine #(
  parameter int TILES       = 8,
  parameter int STREAM_BITS = 54
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // stream
  input  logic                              ingress_valid,
  input  logic [STREAM_BITS-1:0]            ingress_data,
  output logic [TILES-1:0]                  tile_valid,
  output logic [TILES-1:0][STREAM_BITS-1:0] tile_data,
  output logic                              stream_empty,

  // tile reset and clamps
  input  logic                              tile_reset,
  input  logic                              clamp_off,
  output logic [TILES-1:0]                  tile_reset_local,
  output logic [TILES-1:0]                  clamp_off_local,

  // pops
  input  logic                              discard,
  input  logic [TILES-1:0]                  pop,
  output logic [TILES-1:0]                  tile_pop,

  // returns
  input  logic [TILES-1:0]                  room,
  input  logic [TILES-1:0][3:0]             added,
  input  logic [TILES-1:0]                  record_valid,
  input  logic [TILES-1:0][63:0]            record_data,
  input  logic [TILES-1:0]                  idle,
  output logic [1:0]                        room_half,
  output logic [1:0]                        idle_half,
  output logic [TILES-1:0][3:0]             added_half,
  output logic [TILES-1:0]                  added_any,
  output logic [1:0]                        record_valid_half,
  output logic [1:0][63:0]                  record_data_half
);

  localparam int HALF = TILES / 2;

  // ======================================================================
  // Stage A, one per half
  // ======================================================================

  logic [1:0]                        valid_a;
  logic [1:0][STREAM_BITS-1:0]       data_a;
  logic [1:0]                        tile_reset_a;
  logic [1:0]                        clamp_off_a;
  logic [1:0][HALF-1:0]              pop_a;

  logic [TILES-1:0]                  room_b;
  logic [TILES-1:0]                  idle_b;
  logic [TILES-1:0][3:0]             added_b;
  logic [TILES-1:0]                  added_b_any;
  logic [TILES-1:0]                  record_valid_b;
  logic [TILES-1:0][63:0]            record_data_b;

  for (genvar h = 0; h < 2; h++) begin : g_half

    logic [HALF-1:0]        room_group;
    logic [HALF-1:0]        idle_group;
    logic [HALF-1:0]        valid_group;
    logic [HALF-1:0][63:0]  data_group;
    logic                   any_record;
    logic [63:0]            merged_data;
    logic                   stream_clk;
    logic                   record_clk;
    logic [STREAM_BITS-1:0] stream_q;
    logic [63:0]            record_q;

    // stream
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_a[h] <= 1'b0;
      end else begin
        valid_a[h] <= ingress_valid;
      end
    end

    tac_clock_gate u_stream_gate (
      .clk         (clk),
      .enable      (ingress_valid),
      .test_enable (scan_en),
      .gated_clk   (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      stream_q <= ingress_data;
    end

    assign data_a[h] = stream_q;

    // tile reset, clamps and pops
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_reset_a[h] <= 1'b1;
        clamp_off_a[h]  <= 1'b0;
        pop_a[h]        <= '0;
      end else begin
        tile_reset_a[h] <= tile_reset;
        clamp_off_a[h]  <= clamp_off;
        pop_a[h]        <= discard ? '0 : pop[h*HALF +: HALF];
      end
    end

    // returns
    assign room_group  = room_b[h*HALF +: HALF];
    assign idle_group  = idle_b[h*HALF +: HALF];
    assign valid_group = record_valid_b[h*HALF +: HALF];
    assign any_record  = |valid_group;

    for (genvar i = 0; i < HALF; i++) begin : g_select
      assign data_group[i] = record_data_b[h*HALF+i] & {64{valid_group[i]}};
    end

    // At most one tile answers in a cycle, so the half merges by OR.
    always_comb begin
      merged_data = '0;
      for (int i = 0; i < HALF; i++) begin
        merged_data = merged_data | data_group[i];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        room_half[h]                  <= 1'b0;
        idle_half[h]                  <= 1'b0;
        added_half[h*HALF +: HALF]    <= '0;
        added_any[h*HALF +: HALF]     <= '0;
        record_valid_half[h]          <= 1'b0;
      end else begin
        room_half[h]                  <= &room_group;
        idle_half[h]                  <= &idle_group;
        added_half[h*HALF +: HALF]    <= discard ? '0 : added_b[h*HALF +: HALF];
        added_any[h*HALF +: HALF]     <= discard ? '0 : added_b_any[h*HALF +: HALF];
        record_valid_half[h]          <= any_record & ~discard;
      end
    end

    tac_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (any_record),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_q <= merged_data;
    end

    assign record_data_half[h] = record_q;

  end

  // ======================================================================
  // Stage B, one per tile
  // ======================================================================

  logic [TILES-1:0] valid_b;

  for (genvar t = 0; t < TILES; t++) begin : g_tile

    localparam int HALF_INDEX = t / HALF;

    logic                   stream_clk;
    logic                   record_clk;
    logic [STREAM_BITS-1:0] stream_q;
    logic [63:0]            record_q;

    // stream
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_b[t] <= 1'b0;
      end else begin
        valid_b[t] <= valid_a[HALF_INDEX];
      end
    end

    tac_clock_gate u_stream_gate (
      .clk         (clk),
      .enable      (valid_a[HALF_INDEX]),
      .test_enable (scan_en),
      .gated_clk   (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      stream_q <= data_a[HALF_INDEX];
    end

    assign tile_data[t] = stream_q;

    // tile reset, clamps and pops
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_reset_local[t] <= 1'b1;
        clamp_off_local[t]  <= 1'b0;
        tile_pop[t]         <= 1'b0;
      end else begin
        tile_reset_local[t] <= tile_reset_a[HALF_INDEX];
        clamp_off_local[t]  <= clamp_off_a[HALF_INDEX];
        tile_pop[t]         <= pop_a[HALF_INDEX][t%HALF] & ~discard;
      end
    end

    // returns, with a flag for the drain's choice
    assign added_b_any[t] = added_b[t] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        room_b[t]         <= 1'b0;
        idle_b[t]         <= 1'b0;
        added_b[t]        <= '0;
        record_valid_b[t] <= 1'b0;
      end else begin
        room_b[t]         <= room[t];
        idle_b[t]         <= idle[t];
        added_b[t]        <= discard ? '0 : added[t];
        record_valid_b[t] <= record_valid[t] & ~discard;
      end
    end

    tac_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_valid[t]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_q <= record_data[t];
    end

    assign record_data_b[t] = record_q;

  end

  assign tile_valid   = valid_b;
  assign stream_empty = ~ingress_valid & ~|valid_a & ~|valid_b;

endmodule
