#!/usr/bin/env bash
# Pending row of an undecided layout proof
# Usage: equiv_listed.sh PENDING NETLIST STATUS
# Exits 0 only for a proof without an answer (STATUS 2) whose netlist's SHA-256 begins with the first word after
# "equiv-layout" on a row of PENDING, so a row covers the one netlist that it names.
set -u
pending=$1
netlist=$2
status=$3
if [ "$status" -ne 2 ]; then
  exit 1
fi
if [ ! -f "$netlist" ]; then
  echo "equiv-layout: $netlist is missing"
  exit 1
fi
digest=$(sha256sum "$netlist" | cut -c1-16)
listed=$(awk '$1 == "equiv-layout" { print $2 }' "$pending" 2>/dev/null)
for name in $listed; do
  if [ ${#name} -ge 12 ] && [ "${digest#"$name"}" != "$digest" ]; then
    echo "equiv-layout: netlist $digest is listed in $pending"
    exit 0
  fi
done
echo "equiv-layout: netlist $digest is not listed in $pending (listed: ${listed:-none})"
exit 1
