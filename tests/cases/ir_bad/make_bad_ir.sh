#!/usr/bin/env bash
# ----------------------------------------------------------------------
# make_bad_ir.sh: IR results with a deep drop and with a torn row
# ----------------------------------------------------------------------

set -euo pipefail

good=$1
drop=$2
torn=$3
rm -rf "$drop" "$torn"
mkdir -p "$drop" "$torn"
cp "$good"/*.csv "$drop"
cp "$good"/*.csv "$torn"

# the first VDD instance 50 mV low, beyond 1.6% of any supply here
awk -F, 'BEGIN { OFS = "," } NR == 2 { $NF = $NF - 0.05 } { print }' "$good/VDD.voltage.csv" > "$drop/VDD.voltage.csv"

# a VDD segment row cut short
awk -F, 'BEGIN { OFS = "," } NR == 3 { NF = 4 } { print }' "$good/VDD.current.csv" > "$torn/VDD.current.csv"
