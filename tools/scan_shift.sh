#!/usr/bin/env bash
# Scan shift simulation of a netlist
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-build/scanshift/place.v}
out=${BUILD_DIR:-build/scanshift}
mkdir -p "$out"

fail() {
  echo "scan shift: FAIL $*"
  exit 1
}

# Check the inputs
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
for file in "$netlist" "${models[@]}" tb/scan_shift_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

# Copy the netlist without the spare cells, whose flops sit on no chain by design
chain_netlist=$out/chain_netlist.v
flow/netlist_without_spares.sh "$netlist" "$chain_netlist" || fail "the spare cells could not be taken out of $netlist"

# Trace the chains and write the testbench parameters
echo "scan shift: tracing the chains of $netlist"
rm -f "$out/scan_chains.svh"
tclsh tb/scan_chains.tcl "$chain_netlist" "$out/scan_chains.svh" "$out/scan_chains.txt" | tee "$out/scan_chains.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the chains of $netlist could not be traced"

# Shift every chain from an unknown start, with zero-delay cell models
echo "scan shift: simulating in four states, log in $out/scan_shift.log"
start=$(date +%s)
poppy sim --top scan_shift_tb -DFUNCTIONAL -nospecify --threads 2 --build-threads 2 "+incdir+$out" \
  "${models[@]}" "$netlist" tb/scan_shift_tb.sv > "$out/scan_shift.log" 2>&1
status=$?
echo "scan shift: simulation took $(( $(date +%s) - start )) s"
grep -E 'scan shift:|[Ee]rror' "$out/scan_shift.log" | head -60
[ "$status" -eq 0 ] || fail "the simulator ended with status $status"
grep -q '^scan shift: PASS' "$out/scan_shift.log" || fail "no PASS line in $out/scan_shift.log"
