#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : shift simulation of the stitched netlist
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

flow=${FLOW_DIR:-build/flow}
if [ -z "${CHECK_DB:-}" ]; then
  CHECK_DB=$flow/8_place.odb
  [ -f "$flow/final.odb" ] && CHECK_DB=$flow/final.odb
fi
chains=${SCAN_CHAINS:-$flow/scan_chains.txt}
build=${BUILD_DIR:-build/ownchecks/scan_shift}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
macros=$kit/sg13g2_sram/verilog

for tool in openroad yosys verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
for file in "$CHECK_DB" "$chains" "$liberty"; do
  [ -f "$file" ] || fail "no $file"
done
rm -rf "$build"
mkdir -p "$build"
echo "database $CHECK_DB, chains $chains"

# Netlist and cell models
CHECK_DB=$CHECK_DB NETLIST=$build/netlist.v timeout 600 \
  openroad -no_init -no_splash -exit -threads 2 scripts/scan_shift.tcl > "$build/netlist.log" 2>&1 \
  || { tail -5 "$build/netlist.log"; fail "netlist not written"; }
timeout 300 yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" \
  > "$build/cells.log" 2>&1 || { tail -5 "$build/cells.log"; fail "cell models not written"; }
timeout 60 python3 scripts/scan_shift.py "$chains" "$build/scan_chains.svh" || fail "no chain table"

# Build
timeout 3600 verilator --binary --timing -j 2 --timescale 1ns/1ps +define+FUNCTIONAL \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module scan_shift_tb -Mdir "$build/obj" -I"$build" \
  scripts/scan_shift_tb.sv "$build/netlist.v" "$build/cells.v" scripts/scan_shift_cells.v \
  "$macros/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$macros/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$macros/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/verilator.log" 2>&1 || { grep -m5 "%Error" "$build/verilator.log"; fail "testbench not built"; }

# Shift
timeout 600 "$build/obj/Vscan_shift_tb" +verilator+rand+reset+2 > "$build/sim.log" 2>&1
status=$?
grep -E "^(scan_out|flop wrong)" "$build/sim.log" | head -20
verdict=$(grep "^SCAN SHIFT" "$build/sim.log")
[ -n "$verdict" ] || fail "no verdict (exit $status)"
echo "$verdict"
[ "$status" -eq 0 ] && [[ $verdict == "SCAN SHIFT PASS"* ]]
