// ---------------------------------------------------------------------------
// tac_sib_network.sv  IEEE 1687 segment-insertion bits of the tiles
// ---------------------------------------------------------------------------

module tac_sib_network (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tck_rst_n,
  input  logic       tiles_on,
  input  logic       tdi,

  input  logic       test_logic_reset,
  input  logic       capture_dr,
  input  logic       shift_dr,
  input  logic       update_dr,
  input  logic       network,
  input  logic [2:0] select_id,
  input  logic       deselect_all,

  input  logic [7:0] seg_tdo,
  output logic [7:0] seg_select,
  output logic [7:0] seg_capture,
  output logic [7:0] seg_shift,
  output logic [7:0] seg_update,
  output logic [7:0] seg_tdi,
  output logic       network_tdo
);

  localparam int TILES = 8;

  logic             usable;
  logic [TILES-1:0] selected;
  logic [TILES-1:0] candidate;
  logic [TILES-1:0] open;
  logic [TILES-1:0] open_next;
  logic [TILES-1:0] inserted;
  logic [TILES-1:0] inserted_next;
  logic [TILES-1:0] sib_shift;
  logic [TILES-1:0] chain_in;

  // tiles usable, sampled only at Capture-DR and Update-DR
  tac_sync #(
    .WIDTH (1)
  ) u_usable_sync (
    .clk   (tck),
    .rst_n (tck_rst_n),
    .d     (tiles_on),
    .q     (usable)
  );

  for (genvar t = 0; t < TILES; t++) begin : g_sib

    // Each SIB is preceded by its tile's segment, SIB 0 nearest tdi.
    if (t == 0) begin : g_first
      assign chain_in[t] = tdi;
    end else begin : g_next
      assign chain_in[t] = sib_shift[t-1];
    end

    assign selected[t]  = ~deselect_all & (select_id == 3'(t));
    assign candidate[t] = open[t] & selected[t] & usable;

    // A segment joins the path only when its SIB is open, still selected
    // and the tiles still usable at Capture-DR, and stays in to Update-DR.
    assign seg_select[t]  = network & (capture_dr ? candidate[t] : inserted[t]);
    assign seg_capture[t] = network & capture_dr & candidate[t];
    assign seg_shift[t]   = network & shift_dr & inserted[t];
    assign seg_update[t]  = network & update_dr & inserted[t];
    assign seg_tdi[t]     = chain_in[t];

    // shift bit
    always_ff @(posedge tck) begin
      if (network & capture_dr) begin
        sib_shift[t] <= candidate[t];
      end else if (network & shift_dr) begin
        sib_shift[t] <= inserted[t] ? seg_tdo[t] : chain_in[t];
      end
    end

    // An open SIB that was left out at Capture-DR closes at Update-DR, and
    // every segment leaves the path when its scan ends.
    always_comb begin
      inserted_next[t] = inserted[t];
      open_next[t]     = open[t];
      if (test_logic_reset) begin
        inserted_next[t] = 1'b0;
        open_next[t]     = 1'b0;
      end else if (network & capture_dr) begin
        inserted_next[t] = candidate[t];
      end else if (network & update_dr) begin
        inserted_next[t] = 1'b0;
        open_next[t]     = (inserted[t] | ~open[t]) & sib_shift[t] & selected[t] & usable;
      end
    end

    tac_async_flop #(
      .RESET_VALUE (1'b0)
    ) u_open (
      .clk   (tck),
      .rst_n (trst_n),
      .d     (open_next[t]),
      .q     (open[t])
    );

    tac_async_flop #(
      .RESET_VALUE (1'b0)
    ) u_inserted (
      .clk   (tck),
      .rst_n (trst_n),
      .d     (inserted_next[t]),
      .q     (inserted[t])
    );

  end

  assign network_tdo = sib_shift[TILES-1];

endmodule
