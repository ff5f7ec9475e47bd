// ==========================================================================
// top_clock_reset.sv
// Clock roots, cfg_clk gate and reset synchronizers
// ==========================================================================

module top_clock_reset (
  input  logic       core_clk,
  input  logic [7:0] lane_clk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       core_rst_n,
  output logic       core_clk_root,
  output logic [7:0] lane_clk_root,
  output logic       cfg_clk,
  output logic       core_reset_n,
  output logic       partition_reset_n,
  output logic       cfg_reset_n
);

  // ------------------------------------------------------------------------
  // Clock muxes
  // ------------------------------------------------------------------------
  cell_clock_mux u_core_mux (
    .clk_function (core_clk),
    .clk_test     (scan_clk),
    .test_mode    (test_mode),
    .clk_out      (core_clk_root)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_mux
    cell_clock_mux u_lane_mux (
      .clk_function (lane_clk[lane]),
      .clk_test     (scan_clk),
      .test_mode    (test_mode),
      .clk_out      (lane_clk_root[lane])
    );
  end

  // ------------------------------------------------------------------------
  // Core reset synchronizer and distribution
  // ------------------------------------------------------------------------
  logic reset_sync_n;

  cell_reset_sync u_core_reset_sync (
    .clk          (core_clk_root),
    .reset_n      (core_rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (reset_sync_n)
  );

  // core_reset_n rises at edge 2 and partition_reset_n at edge 3
  always_ff @(posedge core_clk_root) begin
    core_reset_n      <= reset_sync_n;
    partition_reset_n <= core_reset_n;
  end

  // ------------------------------------------------------------------------
  // cfg_clk gate
  // ------------------------------------------------------------------------
  logic toggle_clear;
  logic cfg_enable;

  assign toggle_clear = core_reset_n & ~reset_sync_n;

  // The toggle runs through reset and is cleared only in the first core
  // cycle of a reset, which fixes the cfg_clk phase against the reset start.
  // The clear sits in the else branch so that an unknown power-up state of
  // core_reset_n also clears the toggle in four-state simulation.
  always_ff @(posedge core_clk_root) begin
    if (!toggle_clear) begin
      cfg_enable <= ~cfg_enable;
    end else begin
      cfg_enable <= 1'b0;
    end
  end

  cell_clock_gate u_cfg_gate (
    .clk         (core_clk_root),
    .enable      (cfg_enable),
    .test_enable (test_mode),
    .clk_gated   (cfg_clk)
  );

  // ------------------------------------------------------------------------
  // cfg reset synchronizer
  // ------------------------------------------------------------------------
  cell_reset_sync u_cfg_reset_sync (
    .clk          (cfg_clk),
    .reset_n      (core_rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (cfg_reset_n)
  );

endmodule
