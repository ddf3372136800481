// ---------------------------------------------------------------------------
// tac_tile.sv  broadcast and compare tile of one cluster
// ---------------------------------------------------------------------------

module tac_tile #(
  parameter int FAIL_FIFO_DEPTH = 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          tck,
  input  logic          seg_rst_n,
  input  logic [2:0]    tile_id,

  // channels
  output logic [127:0]  ch_si,
  output logic [31:0]   ch_wrp,
  input  logic [127:0]  ch_so,

  // stream
  input  logic          st_valid,
  input  logic [63:0]   st_data,
  output logic          st_room,

  // records
  output logic [3:0]    rec_added,
  input  logic          rec_pop,
  output logic          rec_valid,
  output logic [63:0]   rec_data,
  output logic          rec_idle,

  // segment
  input  logic          seg_select,
  input  logic          seg_capture,
  input  logic          seg_shift,
  input  logic          seg_update,
  input  logic          seg_tdi,
  output logic          seg_tdo,

  // scan
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  // Response queue depth, derived with the room threshold in the queue control.
  localparam int QUEUE_DEPTH = 18;
  localparam int SLOT_WIDTH  = 5;

  // ----------------------------------------------------------------- signals
  logic                          reset_n;
  logic                          beat_valid;
  logic [53:0]                   beat;

  logic                          allocate;
  logic [SLOT_WIDTH-1:0]         allocate_slot;
  logic [7:0]                    lane_valid;
  logic [7:0][SLOT_WIDTH-1:0]    lane_slot;
  logic                          pop;
  logic                          head_ready;
  logic                          queue_empty;

  logic [7:0][15:0]              head_response;
  logic [15:0]                   head_expected;
  logic [15:0]                   head_mask;
  logic                          head_compare;
  logic                          head_pattern_start;

  logic                          compare_valid;
  logic [7:0][15:0]              compare_mismatch;
  logic [7:0]                    compare_fail;
  logic                          compare_pattern_start;
  logic                          count_enable;

  logic                          record_ready;
  logic                          record_valid;
  logic [7:0]                    record_fail;
  logic [7:0][15:0]              record_mismatch;
  logic [7:0][7:0]               record_position;
  logic [3:0]                    fail_count;
  logic [8:0]                    fail_count_onehot;
  logic [7:0]                    fail_thermometer;
  logic [19:0]                   pattern_count;
  logic [21:0]                   cycle_count;
  logic                          fifo_room;
  logic                          fifo_empty;

  logic [2:0]                    core_select;
  logic [7:0]                    core_enable;
  logic [7:0][2:0]               balance;
  logic                          clear;
  logic [7:0][15:0]              sticky;
  logic [7:0][15:0][11:0]        counter;
  logic                          snapshot_valid;
  logic [15:0]                   snapshot_sticky;
  logic [15:0][11:0]             snapshot_counter;
  logic                          request;
  logic                          acknowledge;
  logic [35:0]                   update_data;

  logic                          idle_next;
  logic [9:0]                    unused_reserved;
  logic [19:0]                   unused_scan_in;

  // ----------------------------------------------------------------- reset
  // Every unit retimes rst_n into a local copy, so that each copy drives a
  // small tree with a whole cycle to reach its flops and clock gate enables,
  // instead of one tree to 7,000 flops behind the port budget. The tile
  // therefore enters and leaves reset one cycle after the port.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ----------------------------------------------------------------- stimulus
  tac_stream_in u_stream_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .st_valid   (st_valid),
    .st_data    (st_data[53:0]),
    .beat_valid (beat_valid),
    .beat       (beat)
  );

  for (genvar c = 0; c < 8; c++) begin : g_channel
    tac_channel_out u_channel_out (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .core_enable  (core_enable[c]),
      .beat_valid   (beat_valid),
      .stimulus     (beat[15:0]),
      .wrapper_code (beat[49:48]),
      .select_wir   (beat[50]),
      .wsi          (beat[51]),
      .ch_si        (ch_si[16*c +: 16]),
      .ch_wrp       (ch_wrp[4*c +: 4])
    );
  end

  // ----------------------------------------------------------------- response queues
  tac_queue_control #(
    .DEPTH      (QUEUE_DEPTH),
    .SLOT_WIDTH (SLOT_WIDTH)
  ) u_queue_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_valid    (beat_valid),
    .beat_code     (beat[49:48]),
    .allocate      (allocate),
    .allocate_slot (allocate_slot),
    .lane_valid    (lane_valid),
    .lane_slot     (lane_slot),
    .pop           (pop),
    .head_ready    (head_ready),
    .queue_empty   (queue_empty),
    .st_room       (st_room)
  );

  tac_expect_queue #(
    .DEPTH      (QUEUE_DEPTH),
    .SLOT_WIDTH (SLOT_WIDTH)
  ) u_expect_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .allocate           (allocate),
    .allocate_slot      (allocate_slot),
    .expected           (beat[31:16]),
    .mask               (beat[47:32]),
    .compare            (beat[52]),
    .pattern_start      (beat[53]),
    .pop                (pop),
    .head_expected      (head_expected),
    .head_mask          (head_mask),
    .head_compare       (head_compare),
    .head_pattern_start (head_pattern_start)
  );

  for (genvar c = 0; c < 8; c++) begin : g_response
    tac_resp_queue #(
      .DEPTH      (QUEUE_DEPTH),
      .SLOT_WIDTH (SLOT_WIDTH)
    ) u_resp_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .ch_so       (ch_so[16*c +: 16]),
      .balance     (balance[c]),
      .lane_valid  (lane_valid),
      .lane_slot   (lane_slot),
      .pop         (pop),
      .head        (head_response[c])
    );
  end

  // ----------------------------------------------------------------- compare and status
  tac_compare u_compare (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .head_ready         (head_ready),
    .head_response      (head_response),
    .head_expected      (head_expected),
    .head_mask          (head_mask),
    .head_compare       (head_compare),
    .head_pattern_start (head_pattern_start),
    .pop                (pop),
    .core_enable        (core_enable),
    .record_ready       (record_ready),
    .compare_valid      (compare_valid),
    .mismatch           (compare_mismatch),
    .fail               (compare_fail),
    .pattern_start      (compare_pattern_start),
    .count_enable       (count_enable)
  );

  for (genvar c = 0; c < 8; c++) begin : g_status
    tac_core_status u_core_status (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .count_enable (count_enable),
      .mismatch     (compare_mismatch[c]),
      .clear        (clear),
      .sticky       (sticky[c]),
      .counter      (counter[c])
    );
  end

  // ----------------------------------------------------------------- records
  tac_record_stage u_record_stage (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .compare_valid         (compare_valid),
    .compare_mismatch      (compare_mismatch),
    .compare_fail          (compare_fail),
    .compare_pattern_start (compare_pattern_start),
    .record_ready          (record_ready),
    .fifo_room             (fifo_room),
    .record_valid          (record_valid),
    .fail                  (record_fail),
    .mismatch              (record_mismatch),
    .position              (record_position),
    .fail_count            (fail_count),
    .fail_count_onehot     (fail_count_onehot),
    .fail_thermometer      (fail_thermometer),
    .pattern_count         (pattern_count),
    .cycle_count           (cycle_count)
  );

  tac_fail_fifo #(
    .DEPTH (FAIL_FIFO_DEPTH)
  ) u_fail_fifo (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .tile_id           (tile_id),
    .record_valid      (record_valid),
    .fail              (record_fail),
    .mismatch          (record_mismatch),
    .position          (record_position),
    .fail_count        (fail_count),
    .fail_count_onehot (fail_count_onehot),
    .fail_thermometer  (fail_thermometer),
    .pattern_count     (pattern_count),
    .cycle_count       (cycle_count),
    .fifo_room         (fifo_room),
    .rec_added         (rec_added),
    .rec_pop           (rec_pop),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .fifo_empty        (fifo_empty)
  );

  // ----------------------------------------------------------------- idle
  // A beat on st_valid clears the flag at once, and emptied stages set it
  // one cycle late, so the flag is never high while the tile holds work. It
  // reads 0 in reset, so every output is 0 while the top moves its clamps.
  assign idle_next = ~st_valid & ~beat_valid & queue_empty & ~compare_valid
                     & ~record_valid & fifo_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rec_idle <= 1'b0;
    end else begin
      rec_idle <= idle_next;
    end
  end

  // ----------------------------------------------------------------- segment
  tac_segment u_segment (
    .tck              (tck),
    .seg_rst_n        (seg_rst_n),
    .scan_en          (scan_en),
    .seg_select       (seg_select),
    .seg_capture      (seg_capture),
    .seg_shift        (seg_shift),
    .seg_update       (seg_update),
    .seg_tdi          (seg_tdi),
    .seg_tdo          (seg_tdo),
    .configuration    ({balance, core_enable, core_select}),
    .snapshot_valid   (snapshot_valid),
    .snapshot_sticky  (snapshot_sticky),
    .snapshot_counter (snapshot_counter),
    .update_data      (update_data),
    .request          (request),
    .acknowledge      (acknowledge)
  );

  tac_segment_sync u_segment_sync (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .seg_rst_n        (seg_rst_n),
    .request          (request),
    .update_data      (update_data),
    .acknowledge      (acknowledge),
    .core_select      (core_select),
    .core_enable      (core_enable),
    .balance          (balance),
    .clear            (clear),
    .sticky           (sticky),
    .counter          (counter),
    .snapshot_valid   (snapshot_valid),
    .snapshot_sticky  (snapshot_sticky),
    .snapshot_counter (snapshot_counter)
  );

  // ----------------------------------------------------------------- scan
  // Chains are stitched after placement, so the RTL only holds the ports.
  assign scan_out        = '0;
  assign unused_scan_in  = scan_in;
  assign unused_reserved = st_data[63:54];

  // ======================================================================
  // Port rules
  // ======================================================================

  // Each rule is judged only after the reset has been sampled at least twice,
  // so that the random state of a simulation start is never judged.

  // clk-domain outputs read 0 from the second edge of a reset on
  a_outputs_quiet_in_reset : assert property (
    @(posedge clk) $past(!rst_n, 2) |-> (ch_si == '0) && (ch_wrp == '0) && !st_room
                                        && (rec_added == '0) && !rec_valid && (rec_data == '0)
                                        && !rec_idle
  );

  // a beat arrives only where the room flag allowed it six edges before
  a_beat_within_room : assert property (
    @(posedge clk) st_valid && rst_n && $past(rst_n) |-> $past(st_room, 6)
  );

  // a record answers a pop two edges before
  a_record_answers_pop : assert property (
    @(posedge clk) rec_valid && $past(rst_n, 2) |-> $past(rec_pop, 2)
  );

  // at most eight records a beat
  a_records_added_in_range : assert property (
    @(posedge clk) $past(rst_n, 2) |-> rec_added <= 4'd8
  );

  // an idle tile neither adds nor answers
  a_idle_holds_nothing : assert property (
    @(posedge clk) rec_idle && $past(rst_n, 2) |-> !rec_valid && (rec_added == '0)
  );

  // a beat clears the idle flag at the next edge
  a_beat_clears_idle : assert property (
    @(posedge clk) st_valid |=> !rec_idle
  );

  // segment output 0 while the segment is out of the path or in reset
  a_segment_quiet_unselected : assert property (
    @(posedge tck) !seg_select |-> !seg_tdo
  );

  a_segment_quiet_in_reset : assert property (
    @(posedge tck) $past(!seg_rst_n) |-> !seg_tdo
  );

  // one TAP state at a time
  a_segment_one_state : assert property (
    @(posedge tck) seg_rst_n && $past(seg_rst_n) |-> $onehot0({seg_capture, seg_shift, seg_update})
  );

endmodule
