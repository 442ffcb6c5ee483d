#!/usr/bin/env bash
# Four-state reset check of the RTL with the simulator
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BUILD_DIR:-build/fourstate}
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=$(grep -v '^\s*\(#\|//\|$\)' rtl/files.f)
echo "fourstate: simulating in four states"
poppy sim --top fourstate_tb -DFUNCTIONAL \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" $files tb/fourstate_tb.sv "$@" > "$out/fourstate.log" 2>&1 || status=$?
grep '^fourstate:' "$out/fourstate.log" || true
grep -q 'fourstate: PASS' "$out/fourstate.log" && [ "${status:-0}" -eq 0 ]
