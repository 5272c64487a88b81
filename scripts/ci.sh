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

# A group of checks in the background, one after another, each leaving its
# log and result in build/ci for the report at the end.
background() {
  local group=$1
  shift
  mkdir -p build/ci
  for entry in "$@"; do
    local name=${entry%%=*}
    local start=$SECONDS
    if bash -c "${entry#*=}" > "build/ci/$name.log" 2>&1; then result=pass; else result=FAIL; fi
    echo "$result $((SECONDS - start))" > "build/ci/$name.result"
  done &
  eval "${group}_pid=$!"
  eval "${group}_names=(${*%%=*})"
}

report() {
  local group=$1
  local pid names
  eval "pid=\$${group}_pid"
  eval "names=(\"\${${group}_names[@]}\")"
  wait "$pid" || true
  for name in "${names[@]}"; do
    step "$name" bash -c "tail -n 4 build/ci/$name.log; cat build/ci/$name.result; grep -q '^pass ' build/ci/$name.result"
  done
}

# model, unit benches and the probed testbench beside the sign-off runs
units=()
for bench in tb/unit/*.sh; do
  units+=("unit-$(basename "$bench" .sh)=bash $bench")
done
background benches "model=python3 model/test_model.py" "${units[@]}" "probe=bash tb/probe.sh"
step signoff-function signoff run signoff/meersburg_se.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci-function -j "${CI_JOBS:-8}"
report benches

# unit clock gate checks and their faults, on 4 threads beside the flow
background gating "trace-compare=make trace-compare" "lockstep=make lockstep" "activity=make activity" \
  "gating-faults=make gating-faults"

# flow through placement, then the early sign-off and the own checks
step flow make place
step signoff-early make early
step rules make rules
step rule-fault make rule-fault
step floorplan make check-floorplan
step floorplan-fault make -j 4 check-floorplan-fault
report gating

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
