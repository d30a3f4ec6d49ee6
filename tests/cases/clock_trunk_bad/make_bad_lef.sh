#!/usr/bin/env bash
# ----------------------------------------------------------------------
# make_bad_lef.sh: technology LEF with DC limits a thousand times lower
# ----------------------------------------------------------------------

set -euo pipefail

good=$1
bad=$2
awk '$1 == "DCCURRENTDENSITY" && $2 == "AVERAGE" { $3 = $3 / 1000 } { print }' "$good" > "$bad"
if ! grep -q "DCCURRENTDENSITY AVERAGE 0.00" "$bad"; then
  echo "make_bad_lef: no DC limit found in $good"
  exit 1
fi
