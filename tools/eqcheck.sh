#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -u

name=$1
netlist=$2
wall=${EQCHECK_WALL:-3600}

# Resolve the build folder, since eqcheck refuses a path through a symbolic link
build=$(readlink -f "${BUILD_DIR:-build}")/eqcheck
reference=$build/ref/spurrite_cfa.v
stages=$build/resynth/stages
work=$build/proof_$name
for input in "$netlist" "$reference" "$stages/hints.lec"; do
  if [ ! -e "$input" ]; then
    echo "eqcheck $name: FAIL $input is missing"
    exit 4
  fi
done

# Copy the netlist without the spare cells, which have no function, and without the scan outputs, as the
# reference has none, one folder below the run
echo "eqcheck $name: preparing $netlist"
rm -rf "$work"
mkdir -p "$work/inputs"
flow/netlist_without_spares.sh "$netlist" "$work/inputs/functional.v" || exit 4
tclsh tools/remove_ports.tcl "$work/inputs/functional.v" "$work/inputs/netlist.v" scan_out || exit 4

# Write the job from the template
liberty=$(tclsh <<'TCL'
source flow/settings.tcl
puts [join [lmap lib [concat [list $slow_lib] $memory_slow_libs] { format '%s' $lib }] ", "]
TCL
)
sed -e "s|@REFERENCE@|$reference|" -e "s|@BOXES@|$reference.boxes|" -e "s|@NETLIST@|$work/inputs/netlist.v|" \
    -e "s|@LIBERTY@|$liberty|" -e "s|@HINTS@|$stages|" -e "s|@WALL@|$wall|" \
    -e "s|@REPORT@|$work/report.json|" -e "s|@LOG@|$work/eqcheck.log|" \
    tools/eqcheck_job.yaml > "$work/inputs/job.yaml"

# Prove, from the run's own folder
echo "eqcheck $name: proving against the RTL, at most $wall s"
(cd "$work" && /usr/bin/time -f "%e %M" -o "$work/usage.txt" eqcheck --config inputs/job.yaml > "$work/eqcheck.out" 2>&1)
status=$?
grep -v -e "^\s*$" -e "is at work" "$work/eqcheck.out"

# Take the figures from the last line, since time puts a line of its own ahead of them on a failure
read -r seconds kilobytes < <(tail -n 1 "$work/usage.txt")
echo "eqcheck $name: exit $status after ${seconds:-?} s, peak memory $(( ${kilobytes:-0} / 1024 )) MB"
case $status in
  0) echo "eqcheck $name: PASS equivalent" ;;
  1) echo "eqcheck $name: FAIL not equivalent" ;;
  2) echo "eqcheck $name: FAIL no answer" ;;
  *) echo "eqcheck $name: FAIL the check did not run (exit $status)" ;;
esac
exit $status
