#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Builds and runs the top-level unit tests in Verilator
# ==========================================================================
#
# Usage: tests/unit/top/run.sh [test ...]   (default: every test)
# Build products go to build/rtl_top/unit/. At most two threads are used.

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_cells="$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# --------------------------------------------------------------------------
# Sources of each test
# --------------------------------------------------------------------------
sources_history="rtl/top_history_write.sv rtl/top_gap_record.sv rtl/top_window_readout.sv
  rtl/top_window_aligner.sv rtl/sram_history.sv sim/fakeram_256x64.sv"
sources_alignment="rtl/top_alignment.sv"
sources_register="rtl/top_clock_reset.sv rtl/top_axi_regs.sv rtl/top_config_sync.sv
  rtl/top_window_delay.sv rtl/top_broadcast.sv rtl/top_alignment.sv rtl/top_probe_sweep.sv
  rtl/top_profile_store.sv rtl/top_lane_status.sv rtl/sram_profile.sv sim/fakeram_256x128.sv
  rtl/cell_clock_mux.sv rtl/cell_clock_gate.sv rtl/cell_reset_sync.sv $kit_cells
  rtl/top_history_write.sv rtl/top_gap_record.sv rtl/top_window_readout.sv rtl/top_window_aligner.sv
  rtl/sram_history.sv sim/fakeram_256x64.sv"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(history alignment register)
fi

passed=0
failed=0

# --------------------------------------------------------------------------
# Build and run
# --------------------------------------------------------------------------
for test in "${tests[@]}"; do
  sources_name="sources_$test"
  out="build/rtl_top/unit/$test"
  rm -rf "$out"
  mkdir -p "$out"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
       -Wno-SPECIFYIGN --top-module "${test}_tb" --Mdir "$out/obj" -o "${test}_tb" \
       rtl/alunite_pkg.sv ${!sources_name} "tests/unit/top/${test}_tb.sv" > "$out/build.log" 2>&1; then
    echo "$test: build failed, see $out/build.log"
    failed=$((failed + 1))
    continue
  fi
  if "$out/obj/${test}_tb" > "$out/run.log" 2>&1; then
    grep -m1 "checks" "$out/run.log"
    passed=$((passed + 1))
  else
    echo "$test: failed, see $out/run.log"
    grep -m 10 -v "^-" "$out/run.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
