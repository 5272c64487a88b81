#!/usr/bin/env bash
# ============================================================================
# trace_compare.sh : release 1.3 ports and SRAM pins against release 1.2
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "TRACE WINDOW FAIL: $*"
  exit 1
}

root=${BENCH_ROOT:-build/eco-verify/root}
build=${BUILD_DIR:-build/eco-verify/trace}
current=${SOURCE_DIR:-build/eco/tree}
release=${RELEASE_DIR:-.}
probe_runs=${PROBE_RUNS-crossings core_reset audio_reset}
monitors="--top --units coef_unit,nn_engine,warp_fir"

[ -x "$root/scripts/trace_run.sh" ] || fail "no bench folder $root (make eco-bench-root)"
[ -f "$current/design.json" ] || fail "no design.json in $current (make eco-tree)"
bench_runs=${RUNS:-$(python3 -c "import json; print(' '.join(entry.split()[0][6:] for entry in json.load(open('$root/design.json'))['bench']['plusargs']))")} \
  || fail "no runs in $root/design.json"
mkdir -p "$build"
build=$(realpath "$build")

# SRAM pin monitors
rm -rf "$build/release-1.2/sram" "$build/release-1.3/sram"
mkdir -p "$build/release-1.2/sram" "$build/release-1.3/sram"
python3 eco/trace_sram.py "$release" "$build/release-1.2/sram/monitor.sv" --work "$build/release-1.2/sram/tree" \
  || fail "no SRAM monitor for release 1.2"
python3 eco/trace_sram.py "$current" "$build/release-1.3/sram/monitor.sv" --work "$build/release-1.3/sram/tree" \
  || fail "no SRAM monitor for release 1.3"

# Both releases run the release 1.3 testbench and cases. Release 1.2 fails
# where its outputs differ, and its runs go on to the end (+error_limit=0).
# shellcheck disable=SC2086
TRACE_EXTRA=$build/release-1.2/sram/monitor.sv \
  "$root/scripts/trace_run.sh" "$(realpath "$release")" "$build/release-1.2/bench" meersburg_se_tb "$monitors" $bench_runs \
  > "$build/release-1.2.txt"
# shellcheck disable=SC2086
TRACE_EXTRA=$build/release-1.3/sram/monitor.sv \
  "$root/scripts/trace_run.sh" "$(realpath "$current")" "$build/release-1.3/bench" meersburg_se_tb "$monitors" $bench_runs
current_status=$?
if [ -n "$probe_runs" ]; then
  # shellcheck disable=SC2086
  TRACE_EXTRA=$build/release-1.2/sram/monitor.sv \
    "$root/scripts/trace_run.sh" "$(realpath "$release")" "$build/release-1.2/probe" meersburg_se_probe_tb "$monitors" \
    $probe_runs >> "$build/release-1.2.txt"
  # shellcheck disable=SC2086
  TRACE_EXTRA=$build/release-1.3/sram/monitor.sv \
    "$root/scripts/trace_run.sh" "$(realpath "$current")" "$build/release-1.3/probe" meersburg_se_probe_tb "$monitors" \
    $probe_runs || current_status=1
fi

# Probe traces go under their own names
names=$bench_runs
for side in release-1.2 release-1.3; do
  mkdir -p "$build/$side/traces"
  rm -f "$build/$side"/traces/*.trace
  for run in $bench_runs; do
    [ -f "$build/$side/bench/$run.trace" ] && ln -s "$build/$side/bench/$run.trace" "$build/$side/traces/$run.trace"
  done
  for run in $probe_runs; do
    [ -f "$build/$side/probe/$run.trace" ] && ln -s "$build/$side/probe/$run.trace" "$build/$side/traces/probe-$run.trace"
  done
done
for run in $probe_runs; do
  names="$names probe-$run"
done

# shellcheck disable=SC2086
python3 eco/trace_window.py "$build/release-1.2/traces" "$build/release-1.3/traces" $names > "$build/compare.txt"
compare_status=$?
cat "$build/compare.txt"

if [ "$current_status" -ne 0 ]; then
  echo "TRACE WINDOW FAIL: a run of release 1.3 failed"
  exit 1
fi
exit "$compare_status"
