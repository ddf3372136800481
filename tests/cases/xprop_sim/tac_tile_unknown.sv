// ---------------------------------------------------------------------------
// tac_tile_unknown.sv  tile stand-in whose outputs are all unknown
// ---------------------------------------------------------------------------

module tac_tile (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          tck,
  input  logic          seg_rst_n,
  input  logic [2:0]    tile_id,
  output logic [127:0]  ch_si,
  output logic [31:0]   ch_wrp,
  input  logic [127:0]  ch_so,
  input  logic          st_valid,
  input  logic [63:0]   st_data,
  output logic          st_room,
  output logic [3:0]    rec_added,
  input  logic          rec_pop,
  output logic          rec_valid,
  output logic [63:0]   rec_data,
  output logic          rec_idle,
  input  logic          seg_select,
  input  logic          seg_capture,
  input  logic          seg_shift,
  input  logic          seg_update,
  input  logic          seg_tdi,
  output logic          seg_tdo,
  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  // an unpowered tile
  assign ch_si     = 'x;
  assign ch_wrp    = 'x;
  assign st_room   = 1'bx;
  assign rec_added = 'x;
  assign rec_valid = 1'bx;
  assign rec_data  = 'x;
  assign rec_idle  = 1'bx;
  assign seg_tdo   = 1'bx;
  assign scan_out  = 'x;

endmodule
