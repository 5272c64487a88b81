#!/usr/bin/env bash
# ============================================================================
# ci.sh : release 1.3 checks run on every landing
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

# patched tree, model and cases
step eco-tree make eco-tree
step eco-model make eco-model-test
step eco-cases make eco-cases
step eco-units make eco-units
step eco-hop-faults make eco-hop-faults

# sign-off bench, coverage and mutants of the patched design
step eco-function signoff run signoff/meersburg_se_eco1.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci-eco1-function -j "${ECO_CI_JOBS:-4}"

# against release 1.2, and the unit clock gates
# The bad inputs build on copies of their own, so they run beside the trace
# comparison once the bench folder stands.
step eco-bench-root make eco-bench-root
mkdir -p build/ci
make eco-verify-faults > build/ci/eco-verify-faults.log 2>&1 &
faults_pid=$!

faults_result() {
  local status=0
  wait "$faults_pid" || status=$?
  cat build/ci/eco-verify-faults.log
  return "$status"
}

step eco-trace-compare make eco-trace-compare
step eco-trace-compare-fault make eco-trace-compare-fault
step eco-verify-faults faults_result
step eco-lockstep make eco-lockstep
step eco-activity make eco-activity

# patched synthesis
step eco-synth make eco-synth

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
