#!/bin/bash
# ============================================================================
# handoff_fault.sh : a cut LEF and a missing SPEF in a copy of the views
# ============================================================================
set -eu
views=$1
top=${DESIGN_TOP:-meersburg_se}

lef=$views/$top.lef
lines=$(wc -l < "$lef")
head -n $((lines / 2)) "$lef" > "$lef.cut"
mv "$lef.cut" "$lef"
rm -f "$views/${top}_fast.spef"
echo "planted: $lef cut to $((lines / 2)) of $lines lines, ${top}_fast.spef removed"
