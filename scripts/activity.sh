#!/usr/bin/env bash
# ============================================================================
# activity.sh : open cycles of the unit clock gates in the workload run
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

source_dir=${SOURCE_DIR:-.}
build=${BUILD_DIR:-build/gating/activity}
table=${ACTIVITY_TABLE:-tests/cases/unit_activity.txt}

[ -f "$table" ] || { echo "ACTIVITY FAIL: no table $table"; exit 1; }
TRACE_EXTRA=tb/gating/gate_activity.sv scripts/trace_run.sh "$source_dir" "$build" meersburg_se_tb "" workload
run_status=$?

python3 scripts/activity_report.py "$build/workload.activity" "$table" --source "$source_dir" --work "$build/tree"
report_status=$?

if [ "$run_status" -ne 0 ]; then
  echo "ACTIVITY FAIL: the workload run failed"
  exit 1
fi
exit "$report_status"
