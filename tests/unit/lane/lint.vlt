`verilator_config
// ==========================================================================
// lint.vlt
// Lint waivers of the lane partition
// ==========================================================================

// Shared sizes that only the top uses
lint_off -rule UNUSEDPARAM -file "*rtl/alunite_pkg.sv"

// Scan inputs are connected when the flow stitches the chains
lint_off -rule UNUSEDSIGNAL -file "*rtl/rc_lane.sv" -match "*'scan_*"

// The kit's cell models, read for the low-power build's clock gates
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_*.v"

// The low-power build writes each buffer word on the clock of its own gate
lint_off -rule MULTIDRIVEN -file "*rtl/lane_elastic_buffer.sv" -match "*storage*"
