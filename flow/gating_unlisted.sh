#!/usr/bin/env bash
# Unmet gating rows not covered by the pending list
# Usage: gating_unlisted.sh PENDING TSV...
# A row "gating-report CHECK:CORNER:MODE:VALUE,... reason" covers an unmet row of that check (spaces written as
# underscores), corner and mode whose figure is no worse than VALUE: at most VALUE for a limit row (insertion,
# skew), at least VALUE for a slack row. Prints each uncovered unmet row and exits 1 when there is one.
set -u
pending=$1
shift
listed=$(awk '$1 == "gating-report" { print $2 }' "$pending" 2>/dev/null | tr ',' ' ')
awk -F'\t' -v listed="$listed" '
  BEGIN { count = split(listed, items, " ") }
  NF != 10 { print "unparsed row in " FILENAME ": " $0; bad = 1; next }
  $10 ~ /FAIL/ {
    excused = 0
    check = $1
    gsub(" ", "_", check)
    upper = ($9 ~ /^<=/)
    for (i = 1; i <= count; i++) {
      split(items[i], field, ":")
      if (field[1] == check && field[2] == $2 && field[3] == $3 && field[4] ~ /^-?[0-9.]+$/ && $5 ~ /^-?[0-9.]+$/ &&
          (upper ? $5 + 0 <= field[4] + 0 : $5 + 0 >= field[4] + 0)) excused = 1
    }
    if (!excused) { print $1 "\t" $2 "\t" $3 "\t" $4 "\t" $5 "\t" $9 "\t" $10; bad = 1 }
  }
  END { exit bad }' "$@"
