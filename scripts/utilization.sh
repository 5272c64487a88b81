#!/usr/bin/env bash
# ============================================================================
# utilization.sh : start and placed utilization over the L
# ============================================================================
# The figures come from the utilization line of scripts/check_floorplan.tcl,
# which reads the start area that the scan stage recorded beside the
# database. Only that line is judged here.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "UTILIZATION FAIL: $*"
  exit 1
}

CHECK_DB=${CHECK_DB:-${FLOW_DIR:-build/flow}/8_place.odb}
build=${BUILD_DIR:-build/ownchecks/utilization}
[ -f "$CHECK_DB" ] || fail "no database $CHECK_DB"
command -v openroad > /dev/null || fail "no openroad"
mkdir -p "$build"
echo "database $CHECK_DB"

CHECK_DB=$CHECK_DB timeout 600 openroad -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl \
  > "$build/floorplan.log" 2>&1
line=$(grep -E "^(PASS|FAIL) +utilization " "$build/floorplan.log")
[ -n "$line" ] || { tail -5 "$build/floorplan.log"; fail "no utilization line from check_floorplan.tcl"; }
figures=$(echo "$line" | sed -E 's/^(PASS|FAIL) +utilization +//')
if [[ $line == PASS* ]]; then
  echo "UTILIZATION PASS: $figures"
else
  echo "UTILIZATION FAIL: $figures"
  exit 1
fi
