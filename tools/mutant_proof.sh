#!/usr/bin/env bash
# Equivalence of a mutated module with the original
# Usage: mutant_proof.sh NAME MODULE "FILES" MUTATED_FILE SED_EXPRESSION
# The module is proved against itself with one line changed by the sed expression, with the slow-corner
# cells, from two cycles of the active-low reset that MUTANT_PROOF_RESET names, or else from any state.
# Exit 0 means proved equal, 1 not equal, 2 no answer.
set -u
name=$1; module=$2; files=$3; mutated=$4; expression=$5
root=$(readlink -f "${BUILD_DIR:-build}")/mutant_proof/$name
rm -rf "$root"; mkdir -p "$root/inputs" "$root/src"
cp -r rtl "$root/src/"

# Mutate the copy
sed -i -e "$expression" "$root/src/$mutated"
if cmp -s "$root/src/$mutated" "$mutated"; then echo "mutant proof $name: FAIL the expression changed nothing"; exit 1; fi
diff "$mutated" "$root/src/$mutated"

# Reference of the original, and the mutated module mapped to cells
golden=""; candidate=""
for file in $files; do golden="$golden $(readlink -f "$file")"; candidate="$candidate $root/src/$file"; done
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
gatesyn ref --top "$module" -o "$root/inputs/golden.v" --findings "$root/golden_findings.txt" $golden > "$root/golden.log" 2>&1 \
  || { tail "$root/golden.log"; exit 1; }
gatesyn --top "$module" --lib "$lib" --lef "$lef" --threads 2 --same-polarity -o "$root/inputs/candidate.v" $candidate \
  > "$root/candidate.log" 2>&1 || { tail "$root/candidate.log"; exit 1; }
cp "$root/inputs/golden.v.boxes" "$root/inputs/candidate.v.boxes"

# Prove from reset, or from any state where the module has none
if [ -n "${MUTANT_PROOF_RESET:-}" ]; then
  start="mode: reset
reset: {$MUTANT_PROOF_RESET: 0}
reset_cycles: 2"
else
  start="mode: settled"
fi
cd "$root"
cat > inputs/job.yaml <<JOB
input_paths:
  - ['$root/inputs/golden.v', '$root/inputs/golden.v.boxes']
  - ['$root/inputs/candidate.v', '$root/inputs/candidate.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
$start
golden_x: dont_care
coarse_cells: true
liberty_files: ['$lib']
clock: ['clk']
threads: 1
budget_wall_s: ${MUTANT_PROOF_WALL:-900}
budget_rss_gb: 6
report_json: '$root/report.json'
log_file: '$root/eqcheck.log'
JOB
eqcheck --config inputs/job.yaml > eqcheck.out 2>&1
status=$?
grep -E "Verdict" eqcheck.out | head -3
echo "mutant proof $name: exit $status"
exit $status
