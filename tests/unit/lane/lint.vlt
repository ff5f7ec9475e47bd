`verilator_config
// ==========================================================================
// lint.vlt
// Lint waivers of the lane partition
// ==========================================================================

// Shared sizes that only the top uses
lint_off -rule UNUSEDPARAM -file "*rtl/alunite_pkg.sv"

// Scan inputs are connected when the flow stitches the chains
lint_off -rule UNUSEDSIGNAL -file "*rtl/rc_lane.sv" -match "*'scan_*"
