// ---------------------------------------------------------------------------
// tile_segment_reset_tb.sv  tile segment held selected through its reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tile_segment_reset_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int  LENGTH     = 245;

  logic          clk = 1'b0;
  logic          tck = 1'b0;
  logic          rst_n = 1'b0;
  logic          seg_rst_n = 1'b0;
  logic          seg_select = 1'b0;
  logic          seg_shift = 1'b0;
  logic          seg_tdi = 1'b0;
  logic          seg_tdo;
  logic [127:0]  ch_si;
  logic [31:0]   ch_wrp;
  logic          st_room;
  logic [3:0]    rec_added;
  logic          rec_valid;
  logic [63:0]   rec_data;
  logic          rec_idle;
  logic [19:0]   scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // The clk side stays in reset, so only the segment works.
  tac_tile u_tile (
    .clk         (clk),
    .rst_n       (rst_n),
    .tck         (tck),
    .seg_rst_n   (seg_rst_n),
    .tile_id     (3'd0),
    .ch_si       (ch_si),
    .ch_wrp      (ch_wrp),
    .ch_so       ('0),
    .st_valid    (1'b0),
    .st_data     ('0),
    .st_room     (st_room),
    .rec_added   (rec_added),
    .rec_pop     (1'b0),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_idle    (rec_idle),
    .seg_select  (seg_select),
    .seg_capture (1'b0),
    .seg_shift   (seg_shift),
    .seg_update  (1'b0),
    .seg_tdi     (seg_tdi),
    .seg_tdo     (seg_tdo),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  task automatic tck_edges(input int count);
    repeat (count) @(negedge tck);
  endtask

  initial begin
    tck_edges(4);
    seg_rst_n = 1'b1;
    tck_edges(2);

    // fill the chain with ones
    seg_select = 1'b1;
    seg_shift  = 1'b1;
    seg_tdi    = 1'b1;
    tck_edges(LENGTH + 5);
    seg_shift = 1'b0;
    tck_edges(1);
    if (seg_tdo !== 1'b1) begin
      $display("BENCH FAIL seg_tdo is %b after the chain was filled with ones", seg_tdo);
      $finish;
    end

    // segment reset with the segment still selected
    seg_rst_n = 1'b0;
    tck_edges(4);
    seg_rst_n = 1'b1;
    tck_edges(1);
    seg_select = 1'b0;
    seg_tdi    = 1'b0;
    tck_edges(2);

    $display("BENCH PASS");
    $finish;
  end

endmodule
