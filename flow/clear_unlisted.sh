#!/usr/bin/env bash
# Unmet clear-path rows not covered by the pending list
# Usage: clear_unlisted.sh PENDING TSV...
# A row "clear-paths CHECK:CORNER:MODE:KIND:SLACK,... reason" covers an unmet row of that check, corner, mode and
# kind whose worst slack is at least SLACK. Prints each uncovered unmet row and exits 1 when there is one.
set -u
pending=$1
shift
listed=$(awk '$1 == "clear-paths" { print $2 }' "$pending" 2>/dev/null | tr ',' ' ')
awk -F'\t' -v listed="$listed" '
  BEGIN { count = split(listed, items, " ") }
  NF != 8 { print "unparsed row in " FILENAME ": " $0; bad = 1; next }
  $8 ~ /FAIL/ {
    excused = 0
    for (i = 1; i <= count; i++) {
      split(items[i], field, ":")
      if (field[1] == $1 && field[2] == $2 && field[3] == $3 && field[4] == $4 && field[5] ~ /^-?[0-9.]+$/ &&
          $5 ~ /^-?[0-9.]+$/ && $5 + 0 >= field[5] + 0) excused = 1
    }
    if (!excused) { print; bad = 1 }
  }
  END { exit bad }' "$@"
