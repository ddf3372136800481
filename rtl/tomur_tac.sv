// ---------------------------------------------------------------------------
// tomur_tac.sv  scan test access hub, top level
// ---------------------------------------------------------------------------

module tomur_tac (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            tck,
  input  logic            trst_n,
  input  logic            pclk,
  input  logic            presetn,

  // test stream
  input  logic            st_valid,
  input  logic [63:0]     st_data,
  output logic            st_ready,

  // cluster channels
  output logic [1023:0]   ch_si,
  output logic [255:0]    ch_wrp,
  input  logic [1023:0]   ch_so,

  // APB4
  input  logic            apb_psel,
  input  logic            apb_penable,
  input  logic            apb_pwrite,
  input  logic [11:0]     apb_paddr,
  input  logic [31:0]     apb_pwdata,
  input  logic [3:0]      apb_pstrb,
  input  logic [2:0]      apb_pprot,
  output logic [31:0]     apb_prdata,
  output logic            apb_pready,
  output logic            apb_pslverr,

  // TAP
  input  logic            tms,
  input  logic            tdi,
  output logic            tdo,

  // power
  input  logic            tst_pwr_good,

  // scan
  input  logic            scan_en,
  input  logic            test_mode,
  input  logic [167:0]    scan_in,
  output logic [167:0]    scan_out
);

  localparam int TILES       = 8;
  localparam int STREAM_BITS = 54;
  localparam int CLAMP_BITS  = 252;

  // ======================================================================
  // Signals
  // ======================================================================

  // resets
  logic                              clk_rst_n;
  logic                              pclk_rst_n;
  logic                              tck_rst_n;
  logic                              clk_busy;
  logic                              clk_side_running;

  // stream
  logic                              ingress_valid;
  logic [STREAM_BITS-1:0]            ingress_data;
  logic [TILES-1:0]                  tile_valid;
  logic [TILES-1:0][STREAM_BITS-1:0] tile_data;
  logic [TILES-1:0][63:0]            tile_beat;
  logic                              stream_empty;

  // tile outputs before the clamps
  logic [TILES-1:0][127:0]           raw_ch_si;
  logic [TILES-1:0][31:0]            raw_ch_wrp;
  logic [TILES-1:0]                  raw_st_room;
  logic [TILES-1:0][3:0]             raw_rec_added;
  logic [TILES-1:0]                  raw_rec_valid;
  logic [TILES-1:0][63:0]            raw_rec_data;
  logic [TILES-1:0]                  raw_rec_idle;
  logic [TILES-1:0]                  raw_seg_tdo;
  logic [TILES-1:0][19:0]            raw_scan_out;

  // tile outputs after the clamps
  logic [TILES-1:0][127:0]           tile_ch_si;
  logic [TILES-1:0][31:0]            tile_ch_wrp;
  logic [TILES-1:0]                  tile_room;
  logic [TILES-1:0][3:0]             tile_added;
  logic [TILES-1:0]                  tile_record_valid;
  logic [TILES-1:0][63:0]            tile_record_data;
  logic [TILES-1:0]                  tile_idle;
  logic [TILES-1:0]                  tile_seg_tdo;
  logic [TILES-1:0][19:0]            tile_scan_out;

  // tile control
  logic [TILES-1:0]                  tile_rst_n;
  logic [TILES-1:0]                  tile_reset_local;
  logic [TILES-1:0]                  clamp_off_local;
  logic [TILES-1:0]                  clamp_pass;
  logic [TILES-1:0]                  tile_run;
  logic [TILES-1:0]                  tile_pop;

  // returns
  logic [1:0]                        room_half;
  logic [1:0]                        idle_half;
  logic [TILES-1:0][3:0]             added_half;
  logic [TILES-1:0]                  added_any;
  logic [1:0]                        record_valid_half;
  logic [1:0][63:0]                  record_data_half;

  // drain and log
  logic [TILES-1:0]                  pop;
  logic                              drain_empty;
  logic                              log_write;
  logic                              log_remove;
  logic                              log_full;
  logic [2:0]                        buffer_count;
  logic                              buffer_remove;
  logic                              buffer_fill;
  logic [63:0]                       buffer_data;

  // APB side
  logic                              record_ready;
  logic [63:0]                       record;
  logic                              record_take;
  logic                              log_full_seen;
  logic                              power_on_write;
  logic                              power_on_value;
  logic                              power_clear;
  logic                              power_lost;
  logic                              power_lost_status;
  logic                              power_good;
  logic [1:0]                        power_state;
  logic                              power_on;
  logic                              power_request;

  // controller
  logic [1:0]                        controller_state;
  logic                              tile_reset;
  logic                              clamp_off;
  logic                              stream_on;
  logic                              discard;
  logic                              power_lost_seen;
  logic                              drained;

  // TAP
  logic                              test_logic_reset;
  logic                              capture_dr;
  logic                              shift_dr;
  logic                              update_dr;
  logic                              network;
  logic [2:0]                        select_id;
  logic                              deselect_all;
  logic                              network_tdo;
  logic [TILES-1:0]                  seg_select;
  logic [TILES-1:0]                  seg_capture;
  logic [TILES-1:0]                  seg_shift;
  logic [TILES-1:0]                  seg_update;
  logic [TILES-1:0]                  seg_tdi;

  // reserved beat bits, protection and the top's own chains
  logic [20:0]                       unused_inputs;

  // ======================================================================
  // Resets
  // ======================================================================

  tac_reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  tac_reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (pclk_rst_n)
  );

  // The TAP itself takes trst_n directly, and the tile segments this copy.
  tac_reset_sync u_tck_reset (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tck_rst_n)
  );

  // clk reset seen on pclk
  // The pclk side takes rst_n through a reset synchronizer of its own, so
  // the read buffer stops answering the moment rst_n falls and not two pclk
  // edges later.
  tac_reset_sync u_clk_busy_sync (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_side_running)
  );

  assign clk_busy = ~clk_side_running;

  // ======================================================================
  // Stream
  // ======================================================================

  tac_ingress #(
    .STREAM_BITS (STREAM_BITS)
  ) u_ingress (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .st_valid   (st_valid),
    .st_data    (st_data[STREAM_BITS-1:0]),
    .st_ready   (st_ready),
    .room_half  (room_half),
    .stream_on  (stream_on),
    .tile_reset (tile_reset),
    .power_lost (power_lost),
    .valid      (ingress_valid),
    .data       (ingress_data)
  );

  tac_spine #(
    .TILES       (TILES),
    .STREAM_BITS (STREAM_BITS)
  ) u_spine (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .ingress_valid     (ingress_valid),
    .ingress_data      (ingress_data),
    .tile_valid        (tile_valid),
    .tile_data         (tile_data),
    .stream_empty      (stream_empty),
    .tile_reset        (tile_reset),
    .clamp_off         (clamp_off),
    .tile_reset_local  (tile_reset_local),
    .clamp_off_local   (clamp_off_local),
    .discard           (discard),
    .pop               (pop),
    .tile_pop          (tile_pop),
    .room              (tile_room),
    .added             (tile_added),
    .record_valid      (tile_record_valid),
    .record_data       (tile_record_data),
    .idle              (tile_idle),
    .room_half         (room_half),
    .idle_half         (idle_half),
    .added_half        (added_half),
    .added_any         (added_any),
    .record_valid_half (record_valid_half),
    .record_data_half  (record_data_half)
  );

  // ======================================================================
  // Drain and log
  // ======================================================================

  tac_drain u_drain (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .discard    (discard),
    .added      (added_half),
    .added_any  (added_any),
    .log_write  (log_write),
    .log_remove (log_remove),
    .pop        (pop),
    .drained    (drain_empty)
  );

  tac_log u_log (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .discard       (discard),
    .record_valid  (record_valid_half),
    .record_data   (record_data_half),
    .write         (log_write),
    .remove        (log_remove),
    .full          (log_full),
    .buffer_count  (buffer_count),
    .buffer_remove (buffer_remove),
    .fill          (buffer_fill),
    .fill_data     (buffer_data)
  );

  tac_read_buffer u_read_buffer (
    .clk        (clk),
    .clk_rst_n  (clk_rst_n),
    .scan_en    (scan_en),
    .fill       (buffer_fill),
    .fill_data  (buffer_data),
    .count      (buffer_count),
    .remove     (buffer_remove),
    .pclk       (pclk),
    .clk_busy   (clk_busy),
    .take       (record_take),
    .ready      (record_ready),
    .record     (record)
  );

  // ======================================================================
  // APB and power
  // ======================================================================

  tac_sync #(
    .WIDTH (1)
  ) u_full_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (log_full),
    .q     (log_full_seen)
  );

  tac_apb u_apb (
    .pclk           (pclk),
    .rst_n          (pclk_rst_n),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .pstrb          (apb_pstrb),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .record_ready   (record_ready),
    .record         (record),
    .log_full       (log_full_seen),
    .record_take    (record_take),
    .power_state    (power_state),
    .power_lost     (power_lost_status),
    .power_good     (power_good),
    .power_on       (power_on),
    .power_on_write (power_on_write),
    .power_on_value (power_on_value),
    .power_clear    (power_clear)
  );

  tac_power_seq u_power_seq (
    .pclk              (pclk),
    .rst_n             (pclk_rst_n),
    .clk_rst_n         (clk_rst_n),
    .tst_pwr_good      (tst_pwr_good),
    .controller_state  (controller_state),
    .on_write          (power_on_write),
    .on_value          (power_on_value),
    .clear             (power_clear),
    .power_lost        (power_lost),
    .power_lost_status (power_lost_status),
    .power_good        (power_good),
    .power_state       (power_state),
    .power_on          (power_on),
    .request           (power_request)
  );

  assign drained = drain_empty & stream_empty & (&idle_half);

  tac_power_ctrl u_power_ctrl (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .request         (power_request),
    .power_lost      (power_lost),
    .drained         (drained),
    .state           (controller_state),
    .tile_reset      (tile_reset),
    .clamp_off       (clamp_off),
    .stream_on       (stream_on),
    .discard         (discard),
    .power_lost_seen (power_lost_seen)
  );

  // ======================================================================
  // Test access
  // ======================================================================

  tac_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .network_tdo      (network_tdo),
    .test_logic_reset (test_logic_reset),
    .capture_dr       (capture_dr),
    .shift_dr         (shift_dr),
    .update_dr        (update_dr),
    .network          (network),
    .select_id        (select_id),
    .deselect_all     (deselect_all)
  );

  tac_sib_network u_sib_network (
    .tck              (tck),
    .trst_n           (trst_n),
    .tck_rst_n        (tck_rst_n),
    .tiles_on         (stream_on),
    .tdi              (tdi),
    .test_logic_reset (test_logic_reset),
    .capture_dr       (capture_dr),
    .shift_dr         (shift_dr),
    .update_dr        (update_dr),
    .network          (network),
    .select_id        (select_id),
    .deselect_all     (deselect_all),
    .seg_tdo          (tile_seg_tdo),
    .seg_select       (seg_select),
    .seg_capture      (seg_capture),
    .seg_shift        (seg_shift),
    .seg_update       (seg_update),
    .seg_tdi          (seg_tdi),
    .network_tdo      (network_tdo)
  );

  // ======================================================================
  // Tiles
  // ======================================================================

  for (genvar t = 0; t < TILES; t++) begin : g_control

    // Scan test opens the clamps and lets the tile reset follow rst_n.
    assign clamp_pass[t] = test_mode | (clamp_off_local[t] & ~power_lost);
    assign tile_run[t]   = ~tile_reset_local[t] & ~power_lost;

    tac_test_select u_tile_reset (
      .test_mode  (test_mode),
      .test_value (clk_rst_n),
      .func_value (tile_run[t]),
      .q          (tile_rst_n[t])
    );

    // reserved beat bits
    assign tile_beat[t]  = {{(64 - STREAM_BITS){1'b0}}, tile_data[t]};

  end

  tac_tile u_tile0 (
    .clk         (clk),
    .rst_n       (tile_rst_n[0]),
    .tck         (tck),
    .seg_rst_n   (tck_rst_n),
    .tile_id     (3'd0),
    .ch_si       (raw_ch_si[0]),
    .ch_wrp      (raw_ch_wrp[0]),
    .ch_so       (ch_so[127:0]),
    .st_valid    (tile_valid[0]),
    .st_data     (tile_beat[0]),
    .st_room     (raw_st_room[0]),
    .rec_added   (raw_rec_added[0]),
    .rec_pop     (tile_pop[0]),
    .rec_valid   (raw_rec_valid[0]),
    .rec_data    (raw_rec_data[0]),
    .rec_idle    (raw_rec_idle[0]),
    .seg_select  (seg_select[0]),
    .seg_capture (seg_capture[0]),
    .seg_shift   (seg_shift[0]),
    .seg_update  (seg_update[0]),
    .seg_tdi     (seg_tdi[0]),
    .seg_tdo     (raw_seg_tdo[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:0]),
    .scan_out    (raw_scan_out[0])
  );

  tac_tile u_tile1 (
    .clk         (clk),
    .rst_n       (tile_rst_n[1]),
    .tck         (tck),
    .seg_rst_n   (tck_rst_n),
    .tile_id     (3'd1),
    .ch_si       (raw_ch_si[1]),
    .ch_wrp      (raw_ch_wrp[1]),
    .ch_so       (ch_so[255:128]),
    .st_valid    (tile_valid[1]),
    .st_data     (tile_beat[1]),
    .st_room     (raw_st_room[1]),
    .rec_added   (raw_rec_added[1]),
    .rec_pop     (tile_pop[1]),
    .rec_valid   (raw_rec_valid[1]),
    .rec_data    (raw_rec_data[1]),
    .rec_idle    (raw_rec_idle[1]),
    .seg_select  (seg_select[1]),
    .seg_capture (seg_capture[1]),
    .seg_shift   (seg_shift[1]),
    .seg_update  (seg_update[1]),
    .seg_tdi     (seg_tdi[1]),
    .seg_tdo     (raw_seg_tdo[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[39:20]),
    .scan_out    (raw_scan_out[1])
  );

  tac_tile u_tile2 (
    .clk         (clk),
    .rst_n       (tile_rst_n[2]),
    .tck         (tck),
    .seg_rst_n   (tck_rst_n),
    .tile_id     (3'd2),
    .ch_si       (raw_ch_si[2]),
    .ch_wrp      (raw_ch_wrp[2]),
    .ch_so       (ch_so[383:256]),
    .st_valid    (tile_valid[2]),
    .st_data     (tile_beat[2]),
    .st_room     (raw_st_room[2]),
    .rec_added   (raw_rec_added[2]),
    .rec_pop     (tile_pop[2]),
    .rec_valid   (raw_rec_valid[2]),
    .rec_data    (raw_rec_data[2]),
    .rec_idle    (raw_rec_idle[2]),
    .seg_select  (seg_select[2]),
    .seg_capture (seg_capture[2]),
    .seg_shift   (seg_shift[2]),
    .seg_update  (seg_update[2]),
    .seg_tdi     (seg_tdi[2]),
    .seg_tdo     (raw_seg_tdo[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[59:40]),
    .scan_out    (raw_scan_out[2])
  );

  tac_tile u_tile3 (
    .clk         (clk),
    .rst_n       (tile_rst_n[3]),
    .tck         (tck),
    .seg_rst_n   (tck_rst_n),
    .tile_id     (3'd3),
    .ch_si       (raw_ch_si[3]),
    .ch_wrp      (raw_ch_wrp[3]),
    .ch_so       (ch_so[511:384]),
    .st_valid    (tile_valid[3]),
    .st_data     (tile_beat[3]),
    .st_room     (raw_st_room[3]),
    .rec_added   (raw_rec_added[3]),
    .rec_pop     (tile_pop[3]),
    .rec_valid   (raw_rec_valid[3]),
    .rec_data    (raw_rec_data[3]),
    .rec_idle    (raw_rec_idle[3]),
    .seg_select  (seg_select[3]),
    .seg_capture (seg_capture[3]),
    .seg_shift   (seg_shift[3]),
    .seg_update  (seg_update[3]),
    .seg_tdi     (seg_tdi[3]),
    .seg_tdo     (raw_seg_tdo[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[79:60]),
    .scan_out    (raw_scan_out[3])
  );

  tac_tile u_tile4 (
    .clk         (clk),
    .rst_n       (tile_rst_n[4]),
    .tck         (tck),
    .seg_rst_n   (tck_rst_n),
    .tile_id     (3'd4),
    .ch_si       (raw_ch_si[4]),
    .ch_wrp      (raw_ch_wrp[4]),
    .ch_so       (ch_so[639:512]),
    .st_valid    (tile_valid[4]),
    .st_data     (tile_beat[4]),
    .st_room     (raw_st_room[4]),
    .rec_added   (raw_rec_added[4]),
    .rec_pop     (tile_pop[4]),
    .rec_valid   (raw_rec_valid[4]),
    .rec_data    (raw_rec_data[4]),
    .rec_idle    (raw_rec_idle[4]),
    .seg_select  (seg_select[4]),
    .seg_capture (seg_capture[4]),
    .seg_shift   (seg_shift[4]),
    .seg_update  (seg_update[4]),
    .seg_tdi     (seg_tdi[4]),
    .seg_tdo     (raw_seg_tdo[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[99:80]),
    .scan_out    (raw_scan_out[4])
  );

  tac_tile u_tile5 (
    .clk         (clk),
    .rst_n       (tile_rst_n[5]),
    .tck         (tck),
    .seg_rst_n   (tck_rst_n),
    .tile_id     (3'd5),
    .ch_si       (raw_ch_si[5]),
    .ch_wrp      (raw_ch_wrp[5]),
    .ch_so       (ch_so[767:640]),
    .st_valid    (tile_valid[5]),
    .st_data     (tile_beat[5]),
    .st_room     (raw_st_room[5]),
    .rec_added   (raw_rec_added[5]),
    .rec_pop     (tile_pop[5]),
    .rec_valid   (raw_rec_valid[5]),
    .rec_data    (raw_rec_data[5]),
    .rec_idle    (raw_rec_idle[5]),
    .seg_select  (seg_select[5]),
    .seg_capture (seg_capture[5]),
    .seg_shift   (seg_shift[5]),
    .seg_update  (seg_update[5]),
    .seg_tdi     (seg_tdi[5]),
    .seg_tdo     (raw_seg_tdo[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[119:100]),
    .scan_out    (raw_scan_out[5])
  );

  tac_tile u_tile6 (
    .clk         (clk),
    .rst_n       (tile_rst_n[6]),
    .tck         (tck),
    .seg_rst_n   (tck_rst_n),
    .tile_id     (3'd6),
    .ch_si       (raw_ch_si[6]),
    .ch_wrp      (raw_ch_wrp[6]),
    .ch_so       (ch_so[895:768]),
    .st_valid    (tile_valid[6]),
    .st_data     (tile_beat[6]),
    .st_room     (raw_st_room[6]),
    .rec_added   (raw_rec_added[6]),
    .rec_pop     (tile_pop[6]),
    .rec_valid   (raw_rec_valid[6]),
    .rec_data    (raw_rec_data[6]),
    .rec_idle    (raw_rec_idle[6]),
    .seg_select  (seg_select[6]),
    .seg_capture (seg_capture[6]),
    .seg_shift   (seg_shift[6]),
    .seg_update  (seg_update[6]),
    .seg_tdi     (seg_tdi[6]),
    .seg_tdo     (raw_seg_tdo[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[139:120]),
    .scan_out    (raw_scan_out[6])
  );

  tac_tile u_tile7 (
    .clk         (clk),
    .rst_n       (tile_rst_n[7]),
    .tck         (tck),
    .seg_rst_n   (tck_rst_n),
    .tile_id     (3'd7),
    .ch_si       (raw_ch_si[7]),
    .ch_wrp      (raw_ch_wrp[7]),
    .ch_so       (ch_so[1023:896]),
    .st_valid    (tile_valid[7]),
    .st_data     (tile_beat[7]),
    .st_room     (raw_st_room[7]),
    .rec_added   (raw_rec_added[7]),
    .rec_pop     (tile_pop[7]),
    .rec_valid   (raw_rec_valid[7]),
    .rec_data    (raw_rec_data[7]),
    .rec_idle    (raw_rec_idle[7]),
    .seg_select  (seg_select[7]),
    .seg_capture (seg_capture[7]),
    .seg_shift   (seg_shift[7]),
    .seg_update  (seg_update[7]),
    .seg_tdi     (seg_tdi[7]),
    .seg_tdo     (raw_seg_tdo[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[159:140]),
    .scan_out    (raw_scan_out[7])
  );

  // ======================================================================
  // Clamps
  // ======================================================================

  for (genvar t = 0; t < TILES; t++) begin : g_clamp

    logic quiet_outputs;

    tac_iso_clamp #(
      .WIDTH (CLAMP_BITS)
    ) u_clamp (
      .pass (clamp_pass[t]),
      .d    ({raw_scan_out[t], raw_seg_tdo[t], raw_rec_idle[t], raw_rec_data[t],
              raw_rec_valid[t], raw_rec_added[t], raw_st_room[t], raw_ch_wrp[t],
              raw_ch_si[t]}),
      .q    ({tile_scan_out[t], tile_seg_tdo[t], tile_idle[t], tile_record_data[t],
              tile_record_valid[t], tile_added[t], tile_room[t], tile_ch_wrp[t],
              tile_ch_si[t]})
    );

    // A segment in the middle of a scan may drive seg_tdo, so it is left out
    // of the check while its tile is selected. The scan outputs are left out
    // too, since stitched chains drive them from functional flops and they
    // reach only the scan_out ports, never top logic.
    assign quiet_outputs = (raw_ch_si[t] == '0)
                         & (raw_ch_wrp[t] == '0)
                         & ~raw_st_room[t]
                         & (raw_rec_added[t] == '0)
                         & ~raw_rec_valid[t]
                         & (raw_rec_data[t] == '0)
                         & ~raw_rec_idle[t]
                         & (~raw_seg_tdo[t] | seg_select[t]);

    // tile outputs quiet while the clamps change
    a_clamp_change_quiet : assert property (
      @(posedge clk) disable iff (test_mode !== 1'b0 || clk_rst_n !== 1'b1 || power_lost !== 1'b0 || power_lost_seen !== 1'b0)
      $changed(clamp_off_local[t]) |-> quiet_outputs && $past(quiet_outputs)
    );

  end

  assign ch_si              = tile_ch_si;
  assign ch_wrp             = tile_ch_wrp;
  assign scan_out[159:0]    = tile_scan_out;
  assign scan_out[167:160]  = '0;
  assign unused_inputs      = {st_data[63:STREAM_BITS], apb_pprot, scan_in[167:160]};

  // ======================================================================
  // Checks
  // ======================================================================

  // An accepted beat reaches the tiles after their reset has ended.
  a_beat_meets_running_tiles : assert property (
    @(posedge clk) disable iff (test_mode !== 1'b0 || clk_rst_n !== 1'b1 || power_lost !== 1'b0 || power_lost_seen !== 1'b0)
    $past(st_valid && st_ready, 3) |-> &tile_rst_n
  );

endmodule
