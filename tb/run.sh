#!/usr/bin/env bash
# Build the testbench and run every run of it
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/bench}
threads=${THREADS:-2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Runs, one set of plusargs each
runs=(
  "+test=workload"
  "+test=random"
  "+test=random +seed=2"
  "+test=traffic"
  "+test=resets"
  "+test=review"
  "+test=precision"
  "+test=races"
  "+test=saturation"
  "+test=ordering"
)
if [ -n "${RUNS:-}" ]; then
  IFS=',' read -r -a runs <<< "$RUNS"
fi

# Check the inputs
if [ ! -f "$root/rtl/files.f" ]; then
  echo "run.sh: rtl/files.f is missing"
  exit 1
fi
mkdir -p "$build"
cd "$root"

# Collect the design, kit models and bench sources
rtl_files=$(grep -v '^\s*\(#\|//\|$\)' rtl/files.f)
kit_files="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
kit_files="$kit_files $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
kit_files="$kit_files $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
bench_files="model/cfa_model_pkg.sv tb/cfa_expected_pkg.sv tb/cfa_axi_master.sv tb/spurrite_cfa_tb.sv tb/clear_edge_check.sv"

# Build
echo "run.sh: building the testbench in $build"
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --top-module spurrite_cfa_tb -Mdir "$build/obj" $kit_files $rtl_files $bench_files \
     > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "run.sh: build failed, see $build/build.log"
  exit 1
fi

# Run each run and keep its verdict
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  taskset -c 0 "$build/obj/Vspurrite_cfa_tb" $plusargs +period_ns=6.25 > "$log" 2>&1
  status=$?
  seconds=$(awk -v now="$(date +%s.%N)" -v start="$start" 'BEGIN { printf "%.2f", now - start }')
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf 'run.sh: %-22s PASS %6.2f s\n' "$name" "$seconds"
  else
    printf 'run.sh: %-22s FAIL %6.2f s  %s\n' "$name" "$seconds" "$(grep -m 1 'BENCH FAIL\|%Error' "$log")"
    failed=1
  fi
  grep '^FIGURE' "$log"
done
exit $failed
