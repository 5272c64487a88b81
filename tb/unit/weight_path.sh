#!/usr/bin/env bash
# ============================================================================
# weight_path.sh : build and run the weight path unit testbench
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

lanes=${LANES:-16}
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/unit/weight_path_l$lanes}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
macros=$kit/sg13g2_sram/verilog

mkdir -p "$build"
verilator --binary --timing -j 2 --assert --timescale 1ns/1ps +define+FUNCTIONAL \
  -GLANES="$lanes" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module weight_path_tb -Mdir "$build" \
  tb/unit/weight_path_tb.sv "$rtl/weight_path.sv" "$rtl/clock_gate.sv" "$rtl/sram_512x64.sv" \
  "$macros/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/verilator.log" 2>&1 \
  || { cat "$build/verilator.log"; exit 1; }

"$build/Vweight_path_tb"
