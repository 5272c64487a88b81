#!/usr/bin/env bash
# ============================================================================
# cfg_port.sh : build and run the cfg_port unit testbench
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/unit/cfg_port}
cases=${CASES:-tests/cases/cfg_port.vec}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$build"
verilator --binary --timing -j 2 --assert --timescale 1ns/1ps \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module cfg_port_tb -Mdir "$build" \
  tb/unit/cfg_port_tb.sv "$rtl/cfg_port.sv" "$rtl/cfg_queue.sv" "$rtl/clock_gate.sv" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/verilator.log" 2>&1 \
  || { cat "$build/verilator.log"; exit 1; }

"$build/Vcfg_port_tb" +cases="$cases" +verilator+seed+1 +verilator+rand+reset+2
