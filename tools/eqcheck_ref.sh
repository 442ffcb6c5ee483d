#!/usr/bin/env bash
# Reference for the equivalence check
set -u

lanes=${LANES:-2}
file_list=${FILE_LIST:-rtl/files.f}
out=$(readlink -f "${BUILD_DIR:-build}")/eqcheck/ref
mkdir -p "$out"

# Read the RTL as synthesis does, with the slow-corner cells and SRAMs, and without scan_out, which the
# RTL ties low and the stitched layout drives from the chains
libraries=$(tclsh <<'TCL'
source flow/settings.tcl
puts [join [lmap lib [concat [list $slow_lib] $memory_slow_libs] { string cat "--lib " $lib }]]
TCL
)
echo "eqcheck reference: reading $file_list with LANES=$lanes"
if ! gatesyn ref --top spurrite_cfa -G LANES=$lanes $libraries --remove-port scan_out \
    --findings "$out/findings.txt" -o "$out/spurrite_cfa.v" -f "$file_list" > "$out/ref.log" 2>&1; then
  tail -20 "$out/ref.log"
  echo "eqcheck reference: FAIL no reference written"
  exit 1
fi

# Show what the proof has to know: unknown values, latches, undriven nets
grep -E "^(x|z|undriven|latch|full_case|parallel_case|init) " "$out/findings.txt" | sed 's/^/eqcheck reference: finding /'
echo "eqcheck reference: written to $out/spurrite_cfa.v"
