#!/usr/bin/env bash
# ============================================================================
# verify_faults.sh : bad inputs for the release 1.3 self-test and benches
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "VERIFY FAULTS FAIL: $*"
  exit 1
}

root=${BENCH_ROOT:-build/eco-verify/root}
build=${BUILD_DIR:-build/eco-verify-faults}
current=${SOURCE_DIR:-build/eco/tree}

[ -x "$root/scripts/trace_run.sh" ] || fail "no bench folder $root (make eco-bench-root)"
[ -f "$current/design.json" ] || fail "no design.json in $current (make eco-tree)"
rm -rf "$build"
mkdir -p "$build"
build=$(realpath "$build")
current=$(realpath "$current")
root=$(realpath "$root")
caught=0
missed=""

caught() {
  echo "$1: caught, $2"
  caught=$((caught + 1))
}

missed() {
  echo "$1: MISSED, $2"
  missed="$missed, $1"
}

first_error() {
  grep -m 1 "^ERROR" "$1" | sed 's/^ERROR[^:]*: //'
}

# A trial counts only if every run named builds, runs to its end and closes
# with BENCH FAIL. A build error or a time-out leaves no such line.
bench_trial() {
  local label=$1 bench_root=$2 design=$3 folder=$4
  shift 4
  local counts="" run errors
  "$bench_root/scripts/trace_run.sh" "$design" "$build/$folder" meersburg_se_tb --top "$@" > "$build/$folder.txt"
  for run in "$@"; do
    errors=$(sed -n "s/^$run: FAIL, last line \"BENCH FAIL \([0-9]*\) errors\"$/\1/p" "$build/$folder.txt")
    if [ -z "$errors" ]; then
      missed "$label" "$(grep -m 1 "^$run: \|^TRACE RUN FAIL" "$build/$folder.txt" || echo "no result for $run")"
      return
    fi
    counts="$counts, $run $errors errors"
  done
  caught "$label" "${counts#, }, first in $1: $(first_error "$build/$folder/$1.log")"
}

# Patched self-test on release 1.2's model
label="model on release 1.2"
mkdir -p "$build/model"
cp model/meersburg_se_model.py "$build/model/"
cp "$current/model/test_model.py" "$build/model/"
timeout 300 "${PYTHON:-python3}" "$build/model/test_model.py" > "$build/model.log" 2>&1
result=$?
count=$(grep -x "[0-9]* passed, [0-9]* failed" "$build/model.log")
failing=$(sed -n "s/^FAIL \([a-z0-9_]*\) .*/\1/p" "$build/model.log" | sort | xargs)
if [ "$result" -eq 1 ] && [ "$failing" = "disabled_hop_loads_impulse enabled_after_impulse weight_load_in_disabled_hop" ]; then
  caught "$label" "$count (${failing// /, })"
else
  missed "$label" "exit $result, ${count:-no count}, failing: ${failing:-none}"
fi

# Release 1.2's RTL
bench_trial "bench on release 1.2" "$root" "$(pwd)" release-1.2 disabled_hop parameters sampling_point

# Impulse only as word 0 (review finding E3)
mkdir -p "$build/word0_rtl"
cp -r "$current/rtl" "$current/design.json" "$build/word0_rtl/"
sed -i "s/target_word\[i\] = (i == 16) ? target_send : 1'b0;/target_word[i] = target_send ? (i == 16) : h_ring[0][i];/" \
  "$build/word0_rtl/rtl/coef_unit.sv"
cmp -s "$current/rtl/coef_unit.sv" "$build/word0_rtl/rtl/coef_unit.sv" && fail "the impulse word select was not found"
bench_trial "bench on impulse word 0 only" "$root" "$build/word0_rtl" word0 disabled_hop sampling_point

# Race outcomes swapped in sampling_point.pcm.hex. The copy of the bench
# folder holds its own cases and links the rest.
swapped=$build/swapped_root
mkdir -p "$swapped/tests/cases"
for link in scripts tb design.json; do
  ln -s "$root/$link" "$swapped/$link"
done
cp -r tests/cases/eco1 "$swapped/tests/cases/"
lines=$("${PYTHON:-python3}" - "$swapped/tests/cases/eco1/sampling_point.pcm.hex" << 'EOF'
import sys

path = sys.argv[1]
lines = open(path).read().splitlines()
changed = 0
for number, line in enumerate(lines):
    if line.startswith("//") or len(line) != 23 or line[1:3] == "FF":
        continue
    swapped = line[:3] + line[7:11] + line[3:7] + line[15:19] + line[11:15] + line[19:]
    changed += swapped != line
    lines[number] = swapped
open(path, "w").write("\n".join(lines) + "\n")
print(changed)
EOF
) || fail "sampling_point.pcm.hex not rewritten"
[ "$lines" -gt 0 ] || fail "no race outputs to swap in sampling_point.pcm.hex"
bench_trial "bench on $lines swapped race lines" "$swapped" "$current" swapped sampling_point

# Patched unit benches on release 1.2's RTL
label="unit benches on release 1.2"
units=$build/unit_tree
mkdir -p "$units" "$build/unit"
ln -s "$current/tb" "$units/tb"
ln -s "$current/tests" "$units/tests"
ln -s "$(pwd)/rtl" "$units/rtl"
found=""
for name in coef_unit nn_engine; do
  BUILD_DIR=$build/unit/$name timeout 600 bash "$units/tb/unit/$name.sh" > "$build/unit/$name.log" 2>&1
  result=$?
  if [ "$result" -ne 0 ] && [ "$result" -ne 124 ] && grep -q "$name: FAIL, [0-9]* errors" "$build/unit/$name.log"; then
    found="$found, $name: $(first_error "$build/unit/$name.log")"
  else
    missed "$label" "$name exit $result: $(grep -v "^- \|^make" "$build/unit/$name.log" | tail -n 1)"
    found=""
    break
  fi
done
[ -n "$found" ] && caught "$label" "${found#, }"

# Release 1.2's RTL has both hop sequencing faults, so every case of the
# directed reload and ramp figure tests must fail on it with the fault's
# own figure.
label="hop fault tests on release 1.2"
SOURCE_DIR=$(pwd) BUILD_DIR=$build/hop_faults eco/tb/hop_faults.sh > "$build/hop_faults.txt" 2>&1
result=$?
expected="reload_audio_reset: FAIL BUSY read 1 at all
reload_stream_stop: FAIL BUSY read 1 at all
ramp_figure_l16_r3: FAIL RAMP_MAX by hop 4013
ramp_figure_l16_r0: FAIL RAMP_MAX by hop 3789
ramp_figure_l24_r3: FAIL RAMP_MAX by hop 3714"
seen=$(awk '/: FAIL BUSY read 1 at all / { print $1, $2, $3, $4, $5, $6, $7 }
            /: FAIL RAMP_MAX by hop / { print $1, $2, $3, $4, $5, $6 }' "$build/hop_faults.txt")
if [ "$result" -ne 0 ] && [ "$seen" = "$expected" ] && grep -qx "0 passed, 5 failed" "$build/hop_faults.txt"; then
  caught "$label" "0 passed, 5 failed, $(grep -c "code 5" "$build/hop_faults.txt") reloads answered BUSY"
else
  missed "$label" "exit $result, $(tail -n 1 "$build/hop_faults.txt")"
fi

if [ -z "$missed" ]; then
  echo "VERIFY FAULTS PASS: $caught of 6 caught"
else
  echo "VERIFY FAULTS FAIL: $caught of 6 caught, missed ${missed#, }"
  exit 1
fi
