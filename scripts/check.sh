#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check.sh: the project's test command
# ----------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/.."
mkdir -p build

passed=0
failed=0

summary() {
  echo "$passed passed, $failed failed"
}
trap summary EXIT

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "=== $name: FAILED after $((SECONDS - start)) s"
    exit 1
  fi
}

# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------

step "reference model" python3 model/test_model.py
step "lock, design, bench, coverage and mutants" signoff run signoff/rx_dfe.toml --only lock,design,bench,coverage,mutants --out build/rx_dfe/function
step "synthesis" make synth
step "layout through placement" make place
step "equivalence of the placed netlist" make place-equiv
step "early signoff" make early
step "floorplan and scan targets" make place-check
