#!/usr/bin/env bash
# ============================================================================
# hop_faults.sh : build and run the reload and ramp figure tests
# ============================================================================
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)

# Each case is a name, a lane count and the plusargs of its run.
cases=(
  "reload_audio_reset  16 +test=reload +stop=audio_reset"
  "reload_stream_stop  16 +test=reload +stop=stream"
  "ramp_figure_l16_r3  16 +test=ramp +release_shift=3"
  "ramp_figure_l16_r0  16 +test=ramp +release_shift=0"
  "ramp_figure_l24_r3  24 +test=ramp +release_shift=3"
)
lanes_built=(16 24)
run_seconds=${RUN_TIMEOUT:-240}
build_seconds=${BUILD_TIMEOUT:-600}

# A case that cannot run counts as failed, never as skipped.
fail_all() {
  for entry in "${cases[@]}"; do
    read -r name _ <<< "$entry"
    echo "$name: FAIL $1"
  done
  echo "0 passed, ${#cases[@]} failed"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================
[ -n "${SOURCE_DIR:-}" ] || fail_all "SOURCE_DIR not set"
[ -n "${BUILD_DIR:-}" ] || fail_all "BUILD_DIR not set"
[ -n "${PDK_ROOT:-}" ] || fail_all "PDK_ROOT not set"
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail_all "no $tool on PATH"
done

source_dir=$(cd "$SOURCE_DIR" 2> /dev/null && pwd) || fail_all "no folder $SOURCE_DIR"
mkdir -p "$BUILD_DIR" || fail_all "cannot make $BUILD_DIR"
build=$(cd "$BUILD_DIR" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Compile order of the release 1.3 design file, taken relative to SOURCE_DIR
rtl=$(python3 -c "
import json, sys
prefix = 'build/eco/tree/'
for name in json.load(open(sys.argv[1]))['files']:
    print(sys.argv[2] + '/' + (name[len(prefix):] if name.startswith(prefix) else name))
" "$repo/eco/meersburg_se_eco1.json" "$source_dir") || fail_all "no file list in eco/meersburg_se_eco1.json"

models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for file in $rtl "${models[@]}" "$here/hop_faults_tb.sv"; do
  [ -f "$file" ] || fail_all "missing $file"
done

# ============================================================================
# Build, one model per lane count
# ============================================================================
for lanes in "${lanes_built[@]}"; do
  rm -rf "$build/l$lanes"
  mkdir -p "$build/l$lanes"
  # shellcheck disable=SC2086
  timeout "$build_seconds" verilator --binary --timing -j 2 --assert --timescale 1ns/1ps +define+FUNCTIONAL \
    -GLANES="$lanes" --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module hop_faults_tb -Mdir "$build/l$lanes" \
    "$here/hop_faults_tb.sv" $rtl "${models[@]}" > "$build/l$lanes/verilator.log" 2>&1 &
done
wait

# ============================================================================
# Runs, at most four side by side
# ============================================================================
for entry in "${cases[@]}"; do
  read -r name lanes plusargs <<< "$entry"
  model=$build/l$lanes/Vhop_faults_tb
  rm -f "$build/$name.log" "$build/$name.status"
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
  if [ -x "$model" ]; then
    # shellcheck disable=SC2086
    (cd "$build" && timeout "$run_seconds" "$model" $plusargs +verilator+rand+reset+2 > "$build/$name.log" 2>&1
     echo $? > "$build/$name.status") &
  fi
done
wait

# ============================================================================
# Results
# ============================================================================
passed=0
failed=0
for entry in "${cases[@]}"; do
  read -r name lanes _ <<< "$entry"
  if [ ! -x "$build/l$lanes/Vhop_faults_tb" ]; then
    echo "$name: FAIL model for $lanes lanes not built, see $build/l$lanes/verilator.log"
    failed=$((failed + 1))
    continue
  fi
  result=$(sed -n 's/^RESULT //p' "$build/$name.log" | tail -n 1)
  status=$(cat "$build/$name.status" 2> /dev/null || echo none)
  if [ "$result" = pass ] && [ "$status" = 0 ]; then
    echo "$name: pass"
    passed=$((passed + 1))
  else
    if [ "$status" = 124 ]; then
      result="FAIL time-out after $run_seconds s"
    elif [ -z "$result" ]; then
      result="FAIL no result (exit $status), last line \"$(tail -n 1 "$build/$name.log")\""
    fi
    [ "$result" != pass ] || result="FAIL exit $status after RESULT pass"
    echo "$name: $result"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
