// ---------------------------------------------------------------------------
// tac_test_select.sv  test-mode select built from kept cells
// ---------------------------------------------------------------------------

module tac_test_select (
  input  logic test_mode,
  input  logic test_value,
  input  logic func_value,
  output logic q
);

  logic test_mode_n;
  logic test_term;
  logic func_term;

  // Each branch passes an AND gate of its own, so that case analysis on
  // test_mode turns the other branch into a constant and the timer drops it.
  // A merged mux cell would keep both arcs alive in every mode.
  (* keep *) INVx1_ASAP7_75t_R u_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  (* keep *) AND2x2_ASAP7_75t_R u_test (
    .A (test_value),
    .B (test_mode),
    .Y (test_term)
  );

  (* keep *) AND2x2_ASAP7_75t_R u_func (
    .A (func_value),
    .B (test_mode_n),
    .Y (func_term)
  );

  (* keep *) OR2x2_ASAP7_75t_R u_join (
    .A (test_term),
    .B (func_term),
    .Y (q)
  );

endmodule
