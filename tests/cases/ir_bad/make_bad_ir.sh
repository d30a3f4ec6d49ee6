#!/usr/bin/env bash
# ----------------------------------------------------------------------
# make_bad_ir.sh: IR results with a deep drop, torn row or hot landing
# ----------------------------------------------------------------------

set -euo pipefail

good=$1
drop=$2
torn=$3
landing=$4
for bad in "$drop" "$torn" "$landing"; do
  rm -rf "$bad"
  mkdir -p "$bad"
  cp "$good"/*.csv "$bad"
done

# every VDD instance 50 mV low, beyond 1.6% of any supply here, since the
# first rows may be cells that draw nothing
awk -F, 'BEGIN { OFS = "," } NR > 1 { $NF = $NF - 0.05 } { print }' "$good/VDD.voltage.csv" > "$drop/VDD.voltage.csv"

# a VDD segment row cut short
awk -F, 'BEGIN { OFS = "," } NR == 3 { NF = 4 } { print }' "$good/VDD.current.csv" > "$torn/VDD.current.csv"

# every TopMetal1 segment of VDD at 20 times its current, so the current
# leaving each tap overloads its landing
awk -F, 'BEGIN { OFS = "," } $1 == "TopMetal1" && $4 == "TopMetal1" { $7 = $7 * 20 } { print }' \
  "$good/VDD.current.csv" > "$landing/VDD.current.csv"
