#!/usr/bin/env bash
# ============================================================================
# clock_skew.sh : core_clk skew after the clock tree
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "CLOCK SKEW FAIL: $*"
  exit 1
}

export FLOW_DIR=${FLOW_DIR:-build/flow}
export FLOW_SCRIPTS=${FLOW_SCRIPTS:-flow}
export FLOW_SDC=${FLOW_SDC:-constraints/meersburg_se.sdc}
export FLOW_THREADS=2
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export RCX_RULES=${RCX_RULES:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/IHP_rcx_patterns.rules}
export SIGNOFF_MODE=func
build=${BUILD_DIR:-build/ownchecks/clock_skew}

# The routed database if there is one, else the newest after the tree
if [ -z "${CHECK_DB:-}" ]; then
  CHECK_DB=$FLOW_DIR/final.odb
  if [ ! -f "$CHECK_DB" ]; then
    CHECK_DB=$(ls -t "$FLOW_DIR"/*cts*.odb 2> /dev/null | head -1)
  fi
fi
[ -n "$CHECK_DB" ] && [ -f "$CHECK_DB" ] || fail "no database after the clock tree in $FLOW_DIR"
command -v openroad > /dev/null || fail "no openroad"
mkdir -p "$build"
echo "database $CHECK_DB"

CHECK_DB=$CHECK_DB SKEW_SPEF=$build/extracted.spef timeout 1200 openroad -no_init -no_splash -exit -threads 2 scripts/clock_skew.tcl \
  > "$build/skew.log" 2>&1
status=$?
grep -v -E "^\[INFO|^CLOCK SKEW" "$build/skew.log" | grep -E "^(slow|fast| +(earliest|macro)|no |unread|[0-9]+ register|parasitics)" 
verdict=$(grep "^CLOCK SKEW" "$build/skew.log")
[ -n "$verdict" ] || { tail -5 "$build/skew.log"; fail "no verdict (exit $status)"; }
echo "$verdict"
[ "$status" -eq 0 ] && [[ $verdict == "CLOCK SKEW PASS"* ]]
