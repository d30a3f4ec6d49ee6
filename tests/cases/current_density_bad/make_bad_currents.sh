#!/usr/bin/env bash
# ----------------------------------------------------------------------
# make_bad_currents.sh: IR results with overloaded strap, pin or macro
# ----------------------------------------------------------------------

set -euo pipefail

good=$1
strap=$2
pin=$3
macro=$4
for bad in "$strap" "$pin" "$macro"; do
  rm -rf "$bad"
  mkdir -p "$bad"
  cp "$good"/*.csv "$bad"
done

# the first TopMetal1 segment of VDD at 100 mA, far over any strap's limit
awk -F, 'BEGIN { OFS = "," } !done && $1 == "TopMetal1" && $4 == "TopMetal1" { $7 = 0.1; done = 1 } { print }' \
  "$good/VDD.current.csv" > "$strap/VDD.current.csv"

# the first Metal1 segment of VDD that leaves the rail's centre line for a
# cell pin's node, at 10 mA
awk -F, 'BEGIN { OFS = "," } !done && $1 == "Metal1" && $4 == "Metal1" && $3 != $6 { $7 = 0.01; done = 1 } { print }' \
  "$good/VDD.current.csv" > "$pin/VDD.current.csv"

# No Metal4 segment of VDD, so no macro bar is judged, and 20 mA through
# the first Via4 that no Via3 lies under, which lands on a macro's bar.
awk -F, 'BEGIN { OFS = "," }
  NR == FNR { if ($1 == "Metal3" && $4 == "Metal4") stacked[$5 "," $6] = 1; next }
  $1 == "Metal4" && $4 == "Metal4" { next }
  !done && $1 == "Metal4" && $4 == "Metal5" && !(($2 "," $3) in stacked) { $7 = 0.02; done = 1 }
  { print }' "$good/VDD.current.csv" "$good/VDD.current.csv" > "$macro/VDD.current.csv"

for bad in "$strap" "$pin" "$macro"; do
  if cmp -s "$good/VDD.current.csv" "$bad/VDD.current.csv"; then
    echo "make_bad_currents: $good/VDD.current.csv has no segment to change for $bad"
    exit 1
  fi
done
