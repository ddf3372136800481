// ---------------------------------------------------------------------------
// tac_iso_clamp.sv  clamp-to-zero isolation of tile outputs
// ---------------------------------------------------------------------------

module tac_iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             pass,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // one ordinary AND gate per bit, kept through synthesis
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    (* keep *) AND2x2_ASAP7_75t_R u_and (
      .A (d[i]),
      .B (pass),
      .Y (q[i])
    );
  end

endmodule
