#!/bin/bash
# ============================================================================
# handoff_signoff.sh : reports of a whole sign-off run for the hand-off
# ============================================================================
set -u
run=$1
out=$2

if [ ! -f "$run/report.json" ]; then
  echo "handoff_signoff: no sign-off run in $run"
  exit 1
fi

# A run with --only or --early leaves checks out and reads PARTIAL.
verdict=$(python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
print(report.get("verdict", "?") if not report.get("not_run") else "PARTIAL")
' "$run/report.json") || { echo "handoff_signoff: $run/report.json does not read"; exit 1; }
if [ "$verdict" = "PARTIAL" ] || [ "$verdict" = "?" ]; then
  echo "handoff_signoff: $run is not a whole run ($verdict)"
  exit 1
fi

mkdir -p "$out"
cp "$run/report.json" "$out/"
for part in timing ir; do
  if [ ! -d "$run/$part" ]; then
    echo "handoff_signoff: $run has no $part reports"
    exit 1
  fi
  cp -r "$run/$part" "$out/"
done
for part in power routing; do
  [ -d "$run/$part" ] && cp -r "$run/$part" "$out/"
done
echo "handoff_signoff: $run, verdict $verdict"
