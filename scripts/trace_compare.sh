#!/usr/bin/env bash
# ============================================================================
# trace_compare.sh : top-level ports against the traces of release 1.1
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

source_dir=${SOURCE_DIR:-.}
build=${BUILD_DIR:-build/gating/trace}
reference=${REFERENCE_DIR:-tests/cases/release-1.1}
probe_runs=${PROBE_RUNS:-crossings core_reset audio_reset}

bench_runs=$(python3 -c "import json; print(' '.join(entry.split()[0][6:] for entry in json.load(open('design.json'))['bench']['plusargs']))") \
  || { echo "TRACE COMPARE FAIL: no runs in design.json"; exit 1; }
mkdir -p "$build"

# A failed run still leaves its trace up to the failure, so the comparison
# runs in any case and gives the first differing cycle.
# shellcheck disable=SC2086
scripts/trace_run.sh "$source_dir" "$build/bench" meersburg_se_tb --top $bench_runs
bench_status=$?
# shellcheck disable=SC2086
scripts/trace_run.sh "$source_dir" "$build/probe" meersburg_se_probe_tb --top $probe_runs
probe_status=$?

# Probe traces go under the names of the reference
mkdir -p "$build/traces"
rm -f "$build"/traces/*.trace
for run in $bench_runs; do
  [ -f "$build/bench/$run.trace" ] && ln -s "$(realpath "$build/bench/$run.trace")" "$build/traces/$run.trace"
done
for run in $probe_runs; do
  [ -f "$build/probe/$run.trace" ] && ln -s "$(realpath "$build/probe/$run.trace")" "$build/traces/probe-$run.trace"
done

# shellcheck disable=SC2046
python3 scripts/trace_compare.py "$reference" "$build/traces" $bench_runs $(printf "probe-%s " $probe_runs) \
  --labels release-1.1,current --signals "$build/bench/monitor.signals" > "$build/compare.txt"
compare_status=$?
cat "$build/compare.txt"

if [ "$bench_status" -ne 0 ] || [ "$probe_status" -ne 0 ]; then
  echo "TRACE COMPARE FAIL: a run of the current RTL failed"
  exit 1
fi
exit "$compare_status"
