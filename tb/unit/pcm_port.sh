#!/usr/bin/env bash
# ============================================================================
# pcm_port.sh : build and run the pcm_port unit testbench
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/unit/pcm_port}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"
verilator --binary --timing -j 2 --assert --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module pcm_port_tb -Mdir "$build" \
  tb/unit/pcm_port_tb.sv rtl/pcm_port.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/sync_2ff.sv \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/verilator.log" 2>&1 \
  || { cat "$build/verilator.log"; exit 1; }

"$build/Vpcm_port_tb"
