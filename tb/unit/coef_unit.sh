#!/usr/bin/env bash
# ============================================================================
# coef_unit.sh : build and run the coef_unit unit testbench
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/unit/coef_unit}
cases=${CASES:-tests/cases/coef_unit.vec}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
macros=$kit/sg13g2_sram/verilog

mkdir -p "$build"
verilator --binary --timing -j 2 --assert --timescale 1ns/1ps +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module coef_unit_tb -Mdir "$build" \
  tb/unit/coef_unit_tb.sv rtl/coef_unit.sv rtl/cosine_table.sv rtl/clock_gate.sv \
  rtl/sram_256x16.sv "$macros/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/verilator.log" 2>&1 \
  || { cat "$build/verilator.log"; exit 1; }

"$build/Vcoef_unit_tb" +cases="$cases"
