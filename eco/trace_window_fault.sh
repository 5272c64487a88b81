#!/usr/bin/env bash
# ============================================================================
# trace_window_fault.sh : bad inputs for the release 1.3 trace comparison
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "TRACE WINDOW FAULT FAIL: $*"
  exit 1
}

root=${BENCH_ROOT:-build/eco-verify/root}
build=${BUILD_DIR:-build/eco-verify/faults}
current=${SOURCE_DIR:-build/eco/tree}
reference=${REFERENCE:-build/eco-verify/trace}
monitors="--top --units coef_unit,nn_engine,warp_fir"

[ -f "$reference/compare.txt" ] && [ -f "$reference/release-1.2/traces/disabled_hop.trace" ] \
  || fail "no traces of make eco-trace-compare in $reference"
rm -rf "$build"
mkdir -p "$build"
build=$(realpath "$build")
status=0

# A disabled hop that steps the history slot
mkdir -p "$build/slot_rtl"
cp -r "$current/rtl" "$current/design.json" "$build/slot_rtl/"
perl -0 -pi -e 's/if \(engine_busy\)\s*\n\s*hop_slot\s*<= hop_slot \+ 3.d1;/hop_slot <= hop_slot + 3'"'"'d1;/' \
  "$build/slot_rtl/rtl/nn_engine.sv"
cmp -s "$current/rtl/nn_engine.sv" "$build/slot_rtl/rtl/nn_engine.sv" && fail "the slot step guard was not found"
python3 eco/trace_sram.py "$build/slot_rtl" "$build/slot_rtl/sram.sv" --work "$build/slot_rtl/sram" > /dev/null \
  || fail "no SRAM monitor for the slot step copy"
TRACE_EXTRA=$build/slot_rtl/sram.sv \
  "$root/scripts/trace_run.sh" "$build/slot_rtl" "$build/slot" meersburg_se_tb "$monitors" disabled_hop > /dev/null
python3 eco/trace_window.py "$reference/release-1.2/traces" "$build/slot" disabled_hop > "$build/slot.txt"
result=$?
if [ "$result" -ne 0 ] && grep -q "^disabled_hop: FAIL, cycle [0-9]*: u_nn_engine.hop_slot " "$build/slot.txt"; then
  echo "slot step: caught, $(grep "^disabled_hop: FAIL" "$build/slot.txt")"
else
  echo "slot step: missed, exit $result"
  status=1
fi

# A disabled hop whose load reads the state SRAM for one cycle. It must
# fail on a state pin inside a disabled load of release 1.3's trace. The
# engine's unit gate is closed then, so the same term also opens it.
mkdir -p "$build/access_rtl"
cp -r "$current/rtl" "$current/design.json" "$build/access_rtl/"
perl -pi -e 's/^(\s*port_access = readback_issue);/$1 | (target_send & ~engine_busy);/;
             s/^(\s*assign unit_enable = )~rst_n/$1(target_send & ~engine_busy) | ~rst_n/' \
  "$build/access_rtl/rtl/nn_engine.sv"
[ "$(diff "$current/rtl/nn_engine.sv" "$build/access_rtl/rtl/nn_engine.sv" | grep -c "^>")" -eq 2 ] \
  || fail "the idle state port access or the unit enable was not found"
python3 eco/trace_sram.py "$build/access_rtl" "$build/access_rtl/sram.sv" --work "$build/access_rtl/sram" > /dev/null \
  || fail "no SRAM monitor for the state access copy"
TRACE_EXTRA=$build/access_rtl/sram.sv \
  "$root/scripts/trace_run.sh" "$build/access_rtl" "$build/access" meersburg_se_tb "$monitors" disabled_hop > /dev/null
python3 eco/trace_window.py "$reference/release-1.2/traces" "$build/access" disabled_hop > "$build/access.txt"
result=$?
cycle=$(sed -n "s/^disabled_hop: FAIL, cycle \([0-9]*\): state\.macro\.A_[A-Z]* .*/\1/p" "$build/access.txt")
inside=""
while read -r low high; do
  [ -n "$cycle" ] && [ "$cycle" -ge "$low" ] && [ "$cycle" -le "$high" ] && inside="$low to $high"
done < <(sed -n "s/^disabled_hop: disabled load \([0-9]*\) to \([0-9]*\)$/\1 \2/p" "$reference/compare.txt")
if [ "$result" -ne 0 ] && [ -n "$inside" ]; then
  echo "state access: caught in disabled load $inside, $(grep "^disabled_hop: FAIL" "$build/access.txt")"
else
  echo "state access: missed, exit $result: $(grep "^disabled_hop:" "$build/access.txt" | tail -1)"
  status=1
fi

# c_place reset to 0 again, so the first hop after a reset ends on release
# 1.2's cycle and its hop slot step is no longer late
mkdir -p "$build/place_rtl"
cp -r "$current/rtl" "$current/design.json" "$build/place_rtl/"
perl -pi -e "s/^(\s*c_place\s*<= )6'd32;/\$1'0;/" "$build/place_rtl/rtl/coef_unit.sv"
[ "$(diff "$current/rtl/coef_unit.sv" "$build/place_rtl/rtl/coef_unit.sv" | grep -c "^>")" -eq 1 ] \
  || fail "the c_place reset was not found"
python3 eco/trace_sram.py "$build/place_rtl" "$build/place_rtl/sram.sv" --work "$build/place_rtl/sram" > /dev/null \
  || fail "no SRAM monitor for the c_place copy"
TRACE_EXTRA=$build/place_rtl/sram.sv \
  "$root/scripts/trace_run.sh" "$build/place_rtl" "$build/place" meersburg_se_tb "$monitors" workload > /dev/null
python3 eco/trace_window.py "$reference/release-1.2/traces" "$build/place" workload > "$build/place.txt"
result=$?
if [ "$result" -ne 0 ] && grep -q "^workload: FAIL, first load after a reset done in cycle" "$build/place.txt"; then
  echo "c_place reset: caught, $(grep "^workload: FAIL" "$build/place.txt")"
else
  echo "c_place reset: missed, exit $result: $(grep "^workload:" "$build/place.txt" | tail -1)"
  status=1
fi

# pcm_out_data changed in one cycle at each edge of the first closed window
# of a run. The glitch needs one line a cycle, so the monitors' lines of a
# cycle are joined first.
for run in parameters disabled_hop; do
  window=$(sed -n "s/^$run: window \([0-9]*\) to \([0-9]*\) .*/\1 \2/p" "$reference/compare.txt" | head -1)
  [ -n "$window" ] || fail "no closed window of run $run in $reference/compare.txt"
  read -r low high <<< "$window"
  awk '$1 ~ /^[0-9]+$/ && $1 == cycle { $1 = ""; line = line $0; next }
       { if (NR > 1) print line; line = $0; cycle = ($1 ~ /^[0-9]+$/) ? $1 : "" }
       END { print line }' "$reference/release-1.3/traces/$run.trace" > "$build/$run.joined.trace"
  for case in "$((low - 1)) FAIL" "$low PASS" "$((high - 1)) PASS" "$((high + 1)) FAIL"; do
    read -r cycle expected <<< "$case"
    mkdir -p "$build/glitch_$cycle"
    python3 scripts/trace_fault.py glitch "$build/$run.joined.trace" "$build/glitch_$cycle/$run.trace" \
      --signal pcm_out_data --cycle "$cycle" > /dev/null || fail "no glitch in cycle $cycle of run $run"
    python3 eco/trace_window.py "$reference/release-1.2/traces" "$build/glitch_$cycle" $run > "$build/glitch_$cycle.txt"
    result=$?
    if [ "$expected" = FAIL ] && [ "$result" -ne 0 ] && grep -q "^$run: FAIL, cycle $cycle: pcm_out_data " "$build/glitch_$cycle.txt"; then
      echo "$run: pcm_out_data in cycle $cycle, outside window $low to $high: caught"
    elif [ "$expected" = PASS ] && [ "$result" -eq 0 ]; then
      echo "$run: pcm_out_data in cycle $cycle, inside window $low to $high: exempt"
    else
      echo "$run: pcm_out_data in cycle $cycle: expected $expected, exit $result: $(grep "^$run:" "$build/glitch_$cycle.txt" | tail -1)"
      status=1
    fi
  done
done

[ "$status" -eq 0 ] && echo "TRACE WINDOW FAULT PASS: every bad input failed and every exempt change passed"
exit $status
