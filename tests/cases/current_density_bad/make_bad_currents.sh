#!/usr/bin/env bash
# ----------------------------------------------------------------------
# make_bad_currents.sh: IR results with one strap segment overloaded
# ----------------------------------------------------------------------

set -euo pipefail

good=$1
bad=$2
rm -rf "$bad"
mkdir -p "$bad"
cp "$good"/*.csv "$bad"

# the first TopMetal1 segment of VDD at 100 mA, far over any strap's limit
awk -F, 'BEGIN { OFS = "," } !done && $1 == "TopMetal1" && $4 == "TopMetal1" { $7 = 0.1; done = 1 } { print }' \
  "$good/VDD.current.csv" > "$bad/VDD.current.csv"
if cmp -s "$good/VDD.current.csv" "$bad/VDD.current.csv"; then
  echo "make_bad_currents: no TopMetal1 segment in $good/VDD.current.csv"
  exit 1
fi
