#!/usr/bin/env bash
# Netlist copy without the spare cells
set -euo pipefail
[ $# -eq 2 ] || { echo "netlist without spares: FAIL usage: flow/netlist_without_spares.sh NETLIST OUT"; exit 1; }
[ -f "$1" ] || { echo "netlist without spares: FAIL $1 is missing"; exit 1; }

# Drop every instance named spare_*, whose flops sit on no chain by design
spare_start='^ *[A-Za-z0-9_]+ +spare_[0-9]+_[A-Za-z0-9_]+ *\('
awk -v start="$spare_start" '$0 ~ start { skip = 1 } !skip { print } skip && /\); *$/ { skip = 0 }' "$1" > "$2"
echo "netlist without spares: $(grep -c -E "$spare_start" "$1" || true) spare cells left out of $2"
