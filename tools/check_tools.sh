#!/usr/bin/env bash
# Installed tools check
set -euo pipefail
missing=0
for tool in make tclsh python3 verilator openroad klayout signoff gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
