#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# model and unit benches
step model python3 model/test_model.py
for bench in tb/unit/*.sh; do
  step "unit $(basename "$bench" .sh)" bash "$bench"
done

# testbench, the same runs with the core strobes probed, and mutants
step probe bash tb/probe.sh

# unit clock gate checks and their faults, on 4 threads beside the flow
mkdir -p build/gating
gating=(trace-compare lockstep activity gating-faults)
for check in "${gating[@]}"; do
  start=$SECONDS
  if make "$check" > "build/gating/$check.log" 2>&1; then result=pass; else result=FAIL; fi
  echo "$result $((SECONDS - start))" > "build/gating/$check.result"
done &
gating_checks=$!
step signoff-function signoff run signoff/meersburg_se.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci-function -j "${CI_JOBS:-8}"

# flow through placement, then the early sign-off and the own checks
step flow make place
step signoff-early make early
step rules make rules
step rule-fault make rule-fault
step floorplan make check-floorplan
step floorplan-fault make -j 4 check-floorplan-fault

wait "$gating_checks" || true
for check in "${gating[@]}"; do
  step "$check" bash -c "tail -n 4 build/gating/$check.log; cat build/gating/$check.result; grep -q '^pass ' build/gating/$check.result"
done

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
