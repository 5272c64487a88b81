#!/usr/bin/env bash
# ============================================================================
# probe.sh : top testbench runs with the core sample strobes probed
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/probe}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
macros=$kit/sg13g2_sram/verilog
runs=${PROBE_RUNS:-crossings core_reset audio_reset}
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

mkdir -p "$build"
# shellcheck disable=SC2086
verilator --binary --timing -j 4 --timescale 1ns/1ps +define+FUNCTIONAL \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTITOP \
  --top-module meersburg_se_probe_tb -Mdir "$build" \
  tb/meersburg_se_probe_tb.sv tb/meersburg_se_tb.sv $rtl \
  "$macros/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$macros/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$macros/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$build/verilator.log" 2>&1 \
  || { cat "$build/verilator.log"; exit 1; }

failed=0
for run in $runs; do
  log=$build/$run.log
  "$build/Vmeersburg_se_probe_tb" +test="$run" +period_ns=8.68 > "$log" 2>&1 || true
  grep -E "^(ERROR|probe:|BENCH)" "$log" | sed "s/^/$run: /"
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" != "BENCH PASS" ]; then
    failed=$((failed + 1))
  fi
done
echo "probe: $failed of $(wc -w <<< "$runs") runs failed"
[ "$failed" -eq 0 ]
