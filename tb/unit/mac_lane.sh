#!/usr/bin/env bash
# ============================================================================
# mac_lane.sh : build and run the multiply-accumulate lane testbench
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/unit/mac_lane}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"
verilator --binary --timing -j 2 --assert --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module mac_lane_tb -Mdir "$build" \
  tb/unit/mac_lane_tb.sv "$rtl/mac_lane.sv" "$rtl/clock_gate.sv" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/verilator.log" 2>&1 \
  || { cat "$build/verilator.log"; exit 1; }

"$build/Vmac_lane_tb"
