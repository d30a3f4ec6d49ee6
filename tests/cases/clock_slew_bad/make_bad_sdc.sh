#!/usr/bin/env bash
# ----------------------------------------------------------------------
# make_bad_sdc.sh: constraints with a clock-path slew limit of 1 ps
# ----------------------------------------------------------------------

set -euo pipefail

good=$1
bad=$2
cp "$good" "$bad"
echo 'set_max_transition 0.001 -clock_path [all_clocks]' >> "$bad"
