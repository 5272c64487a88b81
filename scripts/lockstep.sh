#!/usr/bin/env bash
# ============================================================================
# lockstep.sh : unit outputs with the unit clock gates held open
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

source_dir=${SOURCE_DIR:-.}
build=${BUILD_DIR:-build/gating/lockstep}
units=${GATED_UNITS:-warp_line,warp_fir,band_analysis,mac_lane,weight_path,nn_engine,coef_unit}
runs=${LOCKSTEP_RUNS:-workload core_reset audio_reset}

rm -rf "$build"
mkdir -p "$build"
python3 scripts/lockstep_open.py "$source_dir" "$build/open_rtl" --units "$units" || exit 1

# shellcheck disable=SC2086
scripts/trace_run.sh "$source_dir" "$build/gated" meersburg_se_tb "--units $units" $runs
gated_status=$?
# shellcheck disable=SC2086
scripts/trace_run.sh "$build/open_rtl" "$build/open" meersburg_se_tb "--units $units" $runs
open_status=$?

cmp -s "$build/gated/monitor.signals" "$build/open/monitor.signals" \
  || { echo "LOCKSTEP FAIL: the two copies have different unit outputs"; exit 1; }
instances=$(awk '{ sub(/\.[^.]*$/, "", $1); print $1 }' "$build/gated/monitor.signals" | sort -u | wc -l)
echo "$(wc -l < "$build/gated/monitor.signals") outputs of $instances unit instances traced"

# shellcheck disable=SC2086
python3 scripts/trace_compare.py "$build/gated" "$build/open" $runs --name LOCKSTEP --labels gated,open \
  --signals "$build/gated/monitor.signals"
compare_status=$?

if [ "$gated_status" -ne 0 ] || [ "$open_status" -ne 0 ]; then
  echo "LOCKSTEP FAIL: a run failed"
  exit 1
fi
exit "$compare_status"
