#!/usr/bin/env bash
# ============================================================================
# reset_four_state.sh : four-state reset simulation in Icarus
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "RESET FOUR-STATE FAIL: $*"
  exit 1
}

rtl=${RTL_DIR:-rtl}
netlist=${NETLIST:-}
build=${BUILD_DIR:-build/ownchecks/reset_four_state}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
macros=$kit/sg13g2_sram/verilog

for tool in iverilog vvp yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
rm -rf "$build"
mkdir -p "$build"

# Design sources
memories=("$macros/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$macros/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
          "$macros/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
if [ -n "$netlist" ]; then
  # The kit's flop primitives update Q in the same time step as the clock,
  # so a flop behind a clock gate would take its neighbour's new value. The
  # models built from Liberty use nonblocking assignments instead.
  [ -f "$netlist" ] || fail "no netlist $netlist"
  liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  timeout 300 yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" \
    > "$build/cells.log" 2>&1 || fail "cell models not written"
  design=("$netlist" "$build/cells.v" scripts/scan_shift_cells.v)
  run=(+short)
  echo "netlist $netlist, short run"
else
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
    || fail "design.json not read"
  design=()
  for file in $files; do
    [ -f "$rtl/$(basename "$file")" ] || fail "no $rtl/$(basename "$file")"
    design+=("$rtl/$(basename "$file")")
  done
  design+=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
  run=()
  echo "RTL in $rtl"
fi

# Build
timeout 600 iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s reset_four_state_tb \
  -o "$build/bench.vvp" scripts/reset_four_state_tb.sv "${design[@]}" "${memories[@]}" \
  > "$build/iverilog.log" 2>&1 \
  || { grep -v "sorry:" "$build/iverilog.log" | head -5; fail "testbench not built"; }

# Run
timeout "${RUN_TIMEOUT:-3600}" vvp -n "$build/bench.vvp" "${run[@]}" > "$build/sim.log" 2>&1
status=$?
grep -v "^RESET FOUR-STATE" "$build/sim.log" | head -20
verdict=$(grep "^RESET FOUR-STATE" "$build/sim.log")
[ -n "$verdict" ] || fail "no verdict (exit $status)"
echo "$verdict"
[ "$status" -eq 0 ] && [[ $verdict == "RESET FOUR-STATE PASS"* ]]
