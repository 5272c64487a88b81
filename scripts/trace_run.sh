#!/usr/bin/env bash
# ============================================================================
# trace_run.sh : testbench runs of one RTL with monitors bound
# ============================================================================
# Run as: scripts/trace_run.sh <design folder> <build folder> <top> <monitor options> <run>...
# The design folder holds design.json and rtl/. Each run is a test name of
# design.json's bench, run with its plusargs and +period_ns=8.68 last.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "TRACE RUN FAIL: $*"
  exit 1
}

source_dir=$1
build=$2
top=$3
monitor_options=$4
shift 4
runs=("$@")
jobs=${TRACE_JOBS:-4}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
[ "${#runs[@]}" -gt 0 ] || fail "no runs named"
case $top in
  meersburg_se_tb) bench=(tb/meersburg_se_tb.sv) ;;
  meersburg_se_probe_tb) bench=(tb/meersburg_se_probe_tb.sv tb/meersburg_se_tb.sv) ;;
  *) fail "unknown top $top" ;;
esac
rm -rf "$build"
mkdir -p "$build"

# Monitors
# shellcheck disable=SC2086
python3 scripts/trace_monitor.py "$source_dir" "$build/monitor.sv" --work "$build/tree" $monitor_options \
  || fail "no monitor for $source_dir"
rtl=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + name for name in json.load(open(sys.argv[1] + '/design.json'))['files']))" "$source_dir") \
  || fail "no design.json in $source_dir"

# Build
# shellcheck disable=SC2086
timeout 900 verilator --binary --timing -j 4 --timescale 1ns/1ps +define+FUNCTIONAL ${TRACE_VERILATOR_FLAGS:-} \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTITOP \
  --top-module "$top" -Mdir "$build/obj" \
  tb/gating/trace_pkg.sv ${TRACE_EXTRA:-} "$build/monitor.sv" "${bench[@]}" $rtl \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" > "$build/verilator.log" 2>&1 \
  || { grep -m 10 "%Error" "$build/verilator.log"; fail "$top not built for $source_dir"; }

# Runs, at most four side by side
run_one() {
  local name=$1
  local plusargs
  plusargs=$(python3 -c "
import json, sys
for entry in json.load(open('design.json'))['bench']['plusargs']:
    if entry.split()[0] == '+test=' + sys.argv[1]:
        print(entry)
" "$name")
  if [ -z "$plusargs" ]; then
    echo "no plusargs for run $name in design.json" > "$build/$name.log"
    echo 1 > "$build/$name.status"
    return
  fi
  # shellcheck disable=SC2086
  timeout "${RUN_TIMEOUT:-300}" "$build/obj/V$top" $plusargs +period_ns=8.68 \
    +trace_file="$build/$name.trace" +activity_file="$build/$name.activity" > "$build/$name.log" 2>&1
  echo $? > "$build/$name.status"
}

running=0
for name in "${runs[@]}"; do
  run_one "$name" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Verdicts
# Verilator's report lines start with "- " and the probe's count with
# "probe: ", and both follow the bench's last line.
failed=0
for name in "${runs[@]}"; do
  status=$(cat "$build/$name.status" 2> /dev/null || echo none)
  last=$(grep -v "^- \|^probe: " "$build/$name.log" 2> /dev/null | tail -1)
  if [ "$status" != 0 ]; then
    echo "$name: FAIL, exit $status: $last"
    failed=$((failed + 1))
  elif [ "$last" != "BENCH PASS" ]; then
    echo "$name: FAIL, last line \"$last\""
    failed=$((failed + 1))
  else
    echo "$name: bench pass"
  fi
done
[ "$failed" -eq 0 ]
