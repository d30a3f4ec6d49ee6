#!/usr/bin/env bash
# ----------------------------------------------------------------------
# make_bad_def.sh: final DEF with every row a quarter longer
# ----------------------------------------------------------------------

set -euo pipefail

good=$1
bad=$2
awk '$1 == "ROW" && $7 == "DO" { $8 = int($8 * 1.25) } { print }' "$good" > "$bad"
if cmp -s "$good" "$bad"; then
  echo "make_bad_def: no row found in $good"
  exit 1
fi
