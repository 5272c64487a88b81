#!/usr/bin/env bash
# ============================================================================
# trace_glitch.sh : one-cycle change at every port of a reference trace
# ============================================================================
# Run as: scripts/trace_glitch.sh <reference folder> <run> <work folder>
# Every port changed in one cycle must fail the comparison at that cycle.
set -uo pipefail
cd "$(dirname "$0")/.."

reference=$1
run=$2
work=$3
mkdir -p "$work"

signals=$(zcat "$reference/$run.trace.gz" | awk '$1 == "#" && $2 == "signal" { print $3 }')
[ -n "$signals" ] || { echo "TRACE GLITCH FAIL: no signals in $reference/$run"; exit 1; }

status=0
cycle=1000
for signal in $signals; do
  mkdir -p "$work/$signal"
  python3 scripts/trace_fault.py glitch "$reference/$run.trace.gz" "$work/$signal/$run.trace" \
    --signal "$signal" --cycle "$cycle" > /dev/null || { status=1; continue; }
  python3 scripts/trace_compare.py "$reference" "$work/$signal" "$run" --labels release-1.1,current \
    > "$work/$signal.txt"
  result=$?
  if [ "$result" -ne 0 ] && grep -q "^$run: FAIL, cycle $cycle: $signal " "$work/$signal.txt"; then
    echo "$signal: caught, $(sed -n "s/^$run: FAIL, //p" "$work/$signal.txt")"
  else
    echo "$signal: missed in cycle $cycle, exit $result"
    status=1
  fi
  cycle=$((cycle + 9973))
done
exit $status
