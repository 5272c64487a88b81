#!/bin/bash
# ============================================================================
# handoff_check.sh : read-back of the hand-off views
# ============================================================================
set -u
views=${1:?usage: handoff_check.sh VIEW_FOLDER}
top=${DESIGN_TOP:-meersburg_se}
export DESIGN_TOP=$top HANDOFF_DIR=$views PDK_ROOT=${PDK_ROOT:-/opt/pdk}
work=$views/check
export CHECK_WORK=$work
limit=1800

rm -rf "$work"
mkdir -p "$work"
results=$work/results.txt
: > "$results"

line() {
  printf "%-14s %s  %s\n" "$1" "$2" "$3" | tee -a "$results"
}

# Runs one reader with a time limit. Its result lines go to the table, and
# every view that it owes and did not report fails. A warning or error in
# its log fails the lines that it printed as PASS.
read_back() {
  local name=$1 views_owed=$2
  shift 2
  local log=$work/$name.log
  timeout $limit "$@" > "$log" 2>&1
  local status=$?
  local noise
  noise=$(grep -cE "^\[(WARNING|ERROR)|^(Warning|Error)[: ]" "$log")
  local view
  while IFS= read -r view; do
    local found
    found=$(grep -E "^$view +(PASS|FAIL)  " "$log" | head -1)
    if [ -z "$found" ]; then
      local why="no result"
      [ $status -eq 124 ] && why="timed out after $limit s"
      [ $status -eq 127 ] && why="reader not found: $3"
      line "$view" FAIL "$why (exit $status, $log)"
    elif [ "$noise" -gt 0 ] && echo "$found" | grep -q " PASS  "; then
      line "$view" FAIL "$noise warnings or errors while reading ($log)"
    else
      echo "$found" | tee -a "$results"
    fi
  done <<< "$views_owed"
}

# ============================================================================
# Netlist ports
# ============================================================================
if ! python3 scripts/handoff_ports.py "$views/$top.v" "$top" > "$work/ports.txt" 2> "$work/ports.log" \
   || [ ! -s "$work/ports.txt" ]; then
  echo "no port list from $views/$top.v" > "$work/ports.txt.failed"
fi

# ============================================================================
# Views
# ============================================================================
if [ -f "$views/$top.gds" ]; then
  read_back gds "gds" python3 scripts/handoff_gds.py "$views/$top.gds" "$top"
else
  line gds FAIL "no file $top.gds"
fi

if [ -f "$work/ports.txt.failed" ]; then
  for view in lef "liberty slow" "liberty fast"; do line "$view" FAIL "$(cat "$work/ports.txt.failed")"; done
else
  read_back abstract $'lef\nliberty slow\nliberty fast' \
    openroad -no_init -no_splash -exit -threads 2 scripts/handoff_read_abstract.tcl
fi

read_back supply "netlist pwr" openroad -no_init -no_splash -exit -threads 2 scripts/handoff_read_supply.tcl

HANDOFF_MODE=func read_back timing_func $'netlist\nspef slow\nspef fast\nsdc func' \
  sta -no_init -no_splash -exit -threads 2 scripts/handoff_read_timing.tcl
HANDOFF_MODE=shift read_back timing_shift "sdc shift" \
  sta -no_init -no_splash -exit -threads 2 scripts/handoff_read_timing.tcl

# ============================================================================
# Reports
# ============================================================================
reports=$views/reports
slack=$(grep -m1 -E "slack \((MET|VIOLATED)\)" "$reports/timing_flow.txt" 2> /dev/null | tr -s ' ')
if [ -n "$slack" ]; then
  line "report timing" PASS "timing_flow.txt: first path${slack}"
else
  line "report timing" FAIL "no flow timing report with a timed path"
fi

rules=$(grep -c "^rule [1-4] " "$reports/rules.txt" 2> /dev/null)
verdict=$(grep -m1 -oE "^RULES (PASS|FAIL)" "$reports/rules.txt" 2> /dev/null)
if [ "${rules:-0}" -eq 4 ] && [ -n "$verdict" ]; then
  line "report rules" PASS "rules.txt: 4 rules, $verdict"
else
  line "report rules" FAIL "rules.txt lacks its four rule lines or its verdict"
fi

signoff=$reports/signoff/report.json
if ir=$(python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
figures = report["figures"]
print("verdict %s, static IR drop %.2f%%" % (report["verdict"], figures["ir_drop_pct"]))
' "$signoff" 2> /dev/null) && [ -d "$reports/signoff/timing" ]; then
  line "report signoff" PASS "signoff/: $ir"
else
  line "report signoff" FAIL "no reports of a whole sign-off run with its IR-drop figure"
fi

sources=$(cut -d' ' -f2 "$views/parasitics.txt" 2> /dev/null | sort -u | tr '\n' ' ')
if [ "$sources" = "spef " ]; then
  line parasitics PASS "SDC and models written on the extracted SPEF"
else
  line parasitics FAIL "SDC and models written on: ${sources:-nothing recorded}"
fi

# ============================================================================
# Verdict
# ============================================================================
failed=$(grep -c "^[a-z][a-z ]* FAIL  " "$results")
passed=$(grep -c "^[a-z][a-z ]* PASS  " "$results")
if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
  echo "HANDOFF PASS: $passed views read back"
else
  echo "HANDOFF FAIL: $failed of $((passed + failed)) views"
  exit 1
fi
