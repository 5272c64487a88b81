#!/usr/bin/env bash
# ============================================================================
# warp_fir.sh : build and run the warp_fir unit testbench
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/unit/warp_fir}
cases=${CASES:-tests/cases/warp_fir.vec}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"
verilator --binary --timing -j 2 --assert --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module warp_fir_tb -Mdir "$build" \
  tb/unit/warp_fir_tb.sv rtl/warp_fir.sv rtl/clock_gate.sv \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/verilator.log" 2>&1 \
  || { cat "$build/verilator.log"; exit 1; }

"$build/Vwarp_fir_tb" +cases="$cases"
