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
  logic cfg_clear_n;

  // The toggle has no reset, so that cfg_clk runs while its registers are
  // reset. It is cleared in the cycle that the synchronized core reset is
  // released, which fixes the cfg_clk phase against the release, from
  // power-up too, since both reset signals are known there.
  assign toggle_clear = reset_sync_n & ~core_reset_n;

  always_ff @(posedge core_clk_root) begin
    if (toggle_clear) begin
      cfg_enable <= 1'b0;
    end else begin
      cfg_enable <= ~cfg_enable;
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
  // The cfg synchronizer asserts with core_rst_n and is held until the
  // synchronized core reset ends, after the toggle is cleared, so that its
  // stages and the cfg registers only see cfg_clk edges of the fixed phase
  // before they release. core_reset_n changes only one core edge or more
  // after core_rst_n, so the gate cannot glitch.
  assign cfg_clear_n = core_rst_n & core_reset_n;

  cell_reset_sync u_cfg_reset_sync (
    .clk          (cfg_clk),
    .reset_n      (cfg_clear_n),
    .test_mode    (test_mode),
    .reset_n_sync (cfg_reset_n)
  );

endmodule
