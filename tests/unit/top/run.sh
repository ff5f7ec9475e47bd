#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Builds and runs the top-level unit tests in Verilator
# ==========================================================================
#
# Usage: tests/unit/top/run.sh [test ...]   (default: every test)
# Build products go to build/rtl_top/unit/, or to $UNIT_BUILD when it is set.
# A later build runs on the folder that holds its patched rtl/
# ($UNIT_SOURCES), with the revision and window count that its ID register
# must show ($UNIT_REVISION, $UNIT_WINDOWS). At most two threads are used.

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_cells="$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# --------------------------------------------------------------------------
# Sources of each test
# --------------------------------------------------------------------------
sources_history="rtl/top_history_write.sv rtl/top_gap_record.sv rtl/top_window_readout.sv
  rtl/top_window_aligner.sv rtl/sram_history.sv sim/fakeram_256x64.sv rtl/cell_clock_gate.sv $kit_cells"
sources_alignment="rtl/top_alignment.sv"
sources_register="rtl/top_clock_reset.sv rtl/top_axi_regs.sv rtl/top_config_sync.sv
  rtl/top_window_delay.sv rtl/top_broadcast.sv rtl/top_alignment.sv rtl/top_probe_sweep.sv
  rtl/top_profile_store.sv rtl/top_lane_status.sv rtl/sram_profile.sv sim/fakeram_256x128.sv
  rtl/cell_clock_mux.sv rtl/cell_clock_gate.sv rtl/cell_reset_sync.sv $kit_cells
  rtl/top_history_write.sv rtl/top_gap_record.sv rtl/top_window_readout.sv rtl/top_window_aligner.sv
  rtl/sram_history.sv sim/fakeram_256x64.sv"
sources_skew="$(ls rtl/cell_*.sv rtl/lane_*.sv rtl/sram_*.sv rtl/top_*.sv) rtl/rc_lane.sv rtl/alunite_rc.sv
  sim/fakeram_256x64.sv sim/fakeram_256x128.sv $kit_cells"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(history alignment register skew faults expectations)
fi

build_root=${UNIT_BUILD:-build/rtl_top/unit}
sources_root=${UNIT_SOURCES:-}
revision=${UNIT_REVISION:-1}
windows=${UNIT_WINDOWS:-4}
passed=0
failed=0

if [ -n "$sources_root" ] && [ ! -f "$sources_root/rtl/alunite_rc.sv" ]; then
  echo "no rtl/alunite_rc.sv in $sources_root"
  exit 1
fi
echo "sources in ${sources_root:-rtl/}, expectations of revision 0x0$revision at $windows windows"

# --------------------------------------------------------------------------
# Build and run
# --------------------------------------------------------------------------
# $1 test, $2 build folder, $3 folder that holds rtl/ (empty for the tree)
build_and_run() {
  local test=$1
  local out=$2
  local tree=$3
  local sources_name="sources_$test"
  local sources="rtl/alunite_pkg.sv ${!sources_name}"
  if [ -n "$tree" ]; then
    sources=${sources//rtl\//$tree/rtl/}
  fi
  rm -rf "$out"
  mkdir -p "$out"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
       -Wno-SPECIFYIGN --top-module "${test}_tb" --Mdir "$out/obj" -o "${test}_tb" \
       $sources "tests/unit/top/${test}_tb.sv" > "$out/build.log" 2>&1; then
    echo "$test: build failed, see $out/build.log"
    return 2
  fi
  "$out/obj/${test}_tb" +revision=$revision +windows=$windows > "$out/run.log" 2>&1
}

# --------------------------------------------------------------------------
# Faulty copies that the tests must reject
# --------------------------------------------------------------------------
# Each line: test, file, sed expression, what the fault is.
faults=(
  "skew@rtl/lane_marker.sv@s/EXIT_OFFSET = 5'd4;/EXIT_OFFSET = 5'd5;/@marker position one word late"
  "skew@rtl/top_alignment.sv@s/ALIGN_MARGIN) - DIFF_BIAS;/ALIGN_MARGIN) - DIFF_BIAS + 7'd4;/@target one word late"
  "register@rtl/top_probe_sweep.sv@s/{step_sum, 1'b0} >> sweep_shift/{1'b0, step_sum} >> sweep_shift/@lane sum not doubled"
  "register@rtl/top_probe_sweep.sv@s/eight_high + (FIELD+3)'(eight_low\[FIELD+2:FIELD\])/eight_high/@carries of the low field lost"
)

run_faults() {
  local number=0
  local status=0
  for fault in "${faults[@]}"; do
    IFS='@' read -r test file expression description <<< "$fault"
    number=$((number + 1))
    local tree="$build_root/fault$number.src"
    rm -rf "$tree"
    mkdir -p "$tree/rtl"
    cp "${sources_root:-.}"/rtl/*.sv "$tree/rtl/"
    sed -i "$expression" "$tree/$file"
    if cmp -s "${sources_root:-.}/$file" "$tree/$file"; then
      echo "fault $number ($description): the expression changed nothing"
      status=1
      continue
    fi
    build_and_run "$test" "$build_root/fault$number" "$tree"
    if [ $? -eq 1 ]; then
      echo "fault $number rejected by $test: $description"
    else
      echo "fault $number NOT rejected by $test: $description"
      status=1
    fi
  done
  return $status
}

# --------------------------------------------------------------------------
# Expectations of other builds, which the copy must fail
# --------------------------------------------------------------------------
# The register test runs again with the neighbouring revisions and with the
# other window count. Each run must fail at the ID register.
run_expectations() {
  local binary="$build_root/register/obj/register_tb"
  local status=0
  local pairs=()
  local other
  for other in $((revision - 1)) $((revision + 1)); do
    if [ "$other" -ge 1 ] && [ "$other" -le 3 ]; then
      pairs+=("$other:$windows")
    fi
  done
  pairs+=("$revision:$([ "$windows" -eq 4 ] && echo 6 || echo 4)")
  if [ ! -x "$binary" ]; then
    echo "expectations: no register test built in $build_root/register"
    return 1
  fi
  for pair in "${pairs[@]}"; do
    local log="$build_root/register/expect_${pair/:/_w}.log"
    "$binary" +revision=${pair%:*} +windows=${pair#*:} > "$log" 2>&1
    if [ $? -ne 0 ] && grep -q "read 0000: " "$log"; then
      echo "expectations of revision 0x0${pair%:*} at ${pair#*:} windows rejected: $(grep -m1 "read 0000: " "$log")"
    else
      echo "expectations of revision 0x0${pair%:*} at ${pair#*:} windows NOT rejected, see $log"
      status=1
    fi
  done
  return $status
}

for test in "${tests[@]}"; do
  if [ "$test" = faults ] || [ "$test" = expectations ]; then
    if run_$test; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    continue
  fi
  out="$build_root/$test"
  build_and_run "$test" "$out" "$sources_root"
  status=$?
  if [ $status -eq 0 ]; then
    grep -m1 "checks" "$out/run.log"
    passed=$((passed + 1))
  else
    if [ $status -eq 1 ]; then
      echo "$test: failed, see $out/run.log"
      grep -m 10 -v "^-" "$out/run.log"
    fi
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
