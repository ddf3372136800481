// ---------------------------------------------------------------------------
// tac_iso_clamp_open.sv  clamp that passes its tile's outputs unclamped
// ---------------------------------------------------------------------------

module tac_iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             pass,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  assign q = d;

endmodule
