#!/usr/bin/env bash
# ----------------------------------------------------------------------
# make_bad_def.sh: placed DEF with one macro left unturned
# ----------------------------------------------------------------------

set -euo pipefail

good=$1
bad=$2

# the first SRAM in the components goes back to orientation N
sed -E '0,/^( +- \S+ RM_IHPSG13_\S+ \+ (FIXED|PLACED) \( [0-9]+ [0-9]+ \)) (W|E|FW|FE) ;$/s//\1 N ;/' "$good" > "$bad"
if cmp -s "$good" "$bad"; then
  echo "make_bad_def: no turned macro found in $good"
  exit 1
fi
