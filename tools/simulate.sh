#!/usr/bin/env bash
# ----------------------------------------------------------------------
# simulate.sh: four-state Poppy run of a gate-level testbench
# ----------------------------------------------------------------------

set -euo pipefail

files=$1
top=$2

# Cell models run without their specify blocks, from X.
exec "${TOOL_SIM:-poppy}" sim -nospecify --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" \
  --seed 1 -f "$files" --top "$top"
