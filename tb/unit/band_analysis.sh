#!/usr/bin/env bash
# ============================================================================
# band_analysis.sh : build and run the band_analysis unit testbench
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/unit/band_analysis}
cases=${CASES:-tests/cases/band_analysis.vec}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"
verilator --binary --timing -j 2 --assert --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module band_analysis_tb -Mdir "$build" \
  tb/unit/band_analysis_tb.sv rtl/band_analysis.sv rtl/cosine_table.sv rtl/clock_gate.sv \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/verilator.log" 2>&1 \
  || { cat "$build/verilator.log"; exit 1; }

"$build/Vband_analysis_tb" +cases="$cases"
