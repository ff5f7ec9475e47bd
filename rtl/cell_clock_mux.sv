// ==========================================================================
// cell_clock_mux.sv
// Clock root mux selecting the scan clock in test
// ==========================================================================

module cell_clock_mux (
  input  logic clk_function,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // test_mode is static in each mode, so a plain AND-OR mux is glitch free.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_function),
    .A2 (test_mode_n),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
