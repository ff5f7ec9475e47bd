#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Lint and unit tests of the lane partition
# ==========================================================================

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/lane
build=${UNIT_BUILD:-$root/build/rtl_lane}
threads=2
export TMPDIR=/tmp

# A later revision runs on its patched copy, the folder that holds its rtl/,
# with its own expectations in the bench.
sources_root=${UNIT_SOURCES:-$root}
revision=${UNIT_REVISION:-1}

sources=(
  rtl/alunite_pkg.sv
  rtl/cell_sync.sv
  rtl/cell_reset_sync.sv
  rtl/lane_adder_tree.sv
  rtl/lane_bus_capture.sv
  rtl/lane_cancel.sv
  rtl/lane_capture.sv
  rtl/lane_deskew.sv
  rtl/lane_elastic_buffer.sv
  rtl/lane_fir.sv
  rtl/lane_lms.sv
  rtl/lane_marker.sv
  rtl/lane_probe.sv
  rtl/lane_status.sv
  rtl/lane_tap.sv
  rtl/rc_lane.sv
)

# The low-power build gates the elastic buffer's words through the clock
# gate wrapper, whose cell comes from the kit's model.
# Yosys's lint reads the kit's cell as a black box from its Liberty view.
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
# Its model sets a timescale and holds specify blocks, which Verilator's
# lint would otherwise report on every module.
cell_models=()
cell_views=""
lint_flags=()
if grep -q cell_clock_gate "$sources_root/rtl/lane_elastic_buffer.sv"; then
  sources+=(rtl/cell_clock_gate.sv)
  cell_models=("$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
  cell_views="read_liberty -lib $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib;"
  lint_flags=(-Wno-SPECIFYIGN --timescale 1ns/1ps)
fi

passed=0
failed=0
mkdir -p "$build" && build=$(cd "$build" && pwd) || exit 1
if [ ! -f "$sources_root/rtl/rc_lane.sv" ]; then
  echo "no rtl/rc_lane.sv in $sources_root"
  exit 1
fi
cd "$sources_root" || exit 1
echo "sources in $sources_root, expectations of revision 0x0$revision"

# --------------------------------------------------------------------------
# Result bookkeeping
# --------------------------------------------------------------------------

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (log in ${build#$root/}/$name.log)"
  fi
}

# A run passes with a TEST PASS line, no error and a zero exit code.
simulate() {
  local name=$1
  shift
  "$@" > "$build/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^TEST PASS" "$build/$name.log" && ! grep -q "%Error" "$build/$name.log"; then
    return 0
  fi
  return 1
}

# Builds a testbench against a list of sources into a folder of its own.
verilate() {
  local folder=$1
  local top=$2
  shift 2
  rm -rf "$folder"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -j "$threads" --top-module "$top" -Mdir "$folder" "$@" > "$folder.build.log" 2>&1
}

# --------------------------------------------------------------------------
# Lint
# --------------------------------------------------------------------------

for windows in 3 4 5 6; do
  verilator --lint-only -Wall "${lint_flags[@]}" --top-module rc_lane -GWINDOWS=$windows \
    "$here/lint.vlt" "${sources[@]}" "${cell_models[@]}" > "$build/lint_verilator_w$windows.log" 2>&1
  record "lint_verilator_w$windows" $?
done

yosys -q -p "$cell_views read_slang ${sources[*]} --top rc_lane; hierarchy -check -top rc_lane; proc; check -assert" \
  > "$build/lint_yosys.log" 2>&1
record lint_yosys $?

# --------------------------------------------------------------------------
# Unit tests
# --------------------------------------------------------------------------

verilate "$build/tap" lane_tap_tb rtl/alunite_pkg.sv rtl/lane_tap.sv "$here/lane_tap_tb.sv"
simulate tap "$build/tap/Vlane_tap_tb" +verilator+error+limit+20
record tap $?

verilate "$build/lane" rc_lane_tb "${sources[@]}" "${cell_models[@]}" "$here/rc_lane_tb.sv"
for test in buffer marker loop; do
  simulate "$test" "$build/lane/Vrc_lane_tb" +test=$test +seed=1 +revision=$revision +verilator+error+limit+20
  record "$test" $?
done
for seed in 1 2 3; do
  simulate "model_seed$seed" "$build/lane/Vrc_lane_tb" +test=model +seed=$seed +revision=$revision \
    +verilator+error+limit+20
  record "model_seed$seed" $?
done

for windows in 3 6; do
  verilate "$build/lane_w$windows" rc_lane_tb -GWINDOWS=$windows "${sources[@]}" "${cell_models[@]}" "$here/rc_lane_tb.sv"
  simulate "model_w$windows" "$build/lane_w$windows/Vrc_lane_tb" +test=model +seed=4 +revision=$revision \
    +verilator+error+limit+20
  record "model_w$windows" $?
done

# --------------------------------------------------------------------------
# Faulty copies that the tests must reject
# --------------------------------------------------------------------------

# Each line: test, file, sed expression, what the fault is.
faults=(
  "tap@rtl/lane_tap.sv@s/assign overflow  = carry_in ^ carry_out;/assign overflow  = carry_out;/@saturation from the carry-out alone"
  "loop@rtl/lane_lms.sv@s/WORD_DELAY    = 7;/WORD_DELAY    = 6;/@LMS symbols and controls one word early"
  "loop@rtl/lane_lms.sv@s/(|clear_delay\[CLEAR_SPAN-2:0\]);/(|clear_delay[CLEAR_SPAN-3:0]);/@tap clear gate one word short"
  "loop@rtl/lane_fir.sv@s/window_valid \& ~{WINDOWS{clear_gate}};/window_valid;/@terms not gated by the tap clear"
  "buffer@rtl/lane_elastic_buffer.sv@s/START_FILL = 4'd2;/START_FILL = 4'd3;/@read start at a fill of 3"
  "marker@rtl/lane_marker.sv@s/EXIT_OFFSET = 5'd4;/EXIT_OFFSET = 5'd5;/@marker position one word late"
  "model@rtl/lane_cancel.sv@s/5'b00100/5'b00000/@cancel without rounding"
  "model@rtl/lane_probe.sv@s/ >> 1);/);/@probe magnitude not halved"
)

number=0
for fault in "${faults[@]}"; do
  IFS='@' read -r test file expression description <<< "$fault"
  number=$((number + 1))
  name=fault${number}_$test
  folder=$build/$name
  rm -rf "$folder.src"
  mkdir -p "$folder.src/rtl"
  cp "${sources[@]}" "$folder.src/rtl/"
  sed -i "$expression" "$folder.src/$file"
  if cmp -s "$file" "$folder.src/$file"; then
    record "$name" 1
    continue
  fi
  faulty=()
  for source in "${sources[@]}"; do
    faulty+=("$folder.src/$source")
  done
  if [ "$test" = tap ]; then
    verilate "$folder" lane_tap_tb "$folder.src/rtl/alunite_pkg.sv" "$folder.src/rtl/lane_tap.sv" "$here/lane_tap_tb.sv"
    simulate "$name" "$folder/Vlane_tap_tb" +verilator+error+limit+20
  else
    verilate "$folder" rc_lane_tb "${faulty[@]}" "${cell_models[@]}" "$here/rc_lane_tb.sv"
    simulate "$name" "$folder/Vrc_lane_tb" +test=$test +seed=1 +revision=$revision +verilator+error+limit+20
  fi
  if [ $? -ne 0 ]; then
    echo "      rejected: $description"
    record "$name" 0
  else
    echo "      not rejected: $description"
    record "$name" 1
  fi
done

# --------------------------------------------------------------------------
# Expectations of the neighbouring revisions, which the copy must fail
# --------------------------------------------------------------------------

# The -256 rail tells revision 0x01 from 0x02, and the MU clamp tells 0x02
# from 0x03. The rejection must come from the output data.
for other in $((revision - 1)) $((revision + 1)); do
  if [ "$other" -lt 1 ] || [ "$other" -gt 3 ]; then
    continue
  fi
  name=expect_revision$other
  simulate "$name" "$build/lane/Vrc_lane_tb" +test=model +seed=1 +revision=$other +verilator+error+limit+20
  if [ $? -ne 0 ] && grep -q "out_data [0-9a-f]*, expected" "$build/$name.log"; then
    echo "      rejected: model expectations of revision 0x0$other"
    record "$name" 0
  else
    echo "      not rejected: model expectations of revision 0x0$other"
    record "$name" 1
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
