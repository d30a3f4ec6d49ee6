#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_bench.sh: build the testbench and run every run
# ----------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/bench
mkdir -p "$build"

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

kit=${PDK_ROOT:?PDK_ROOT must name the folder of the process kits}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog

design=(rtl/*_pkg.sv)
for file in rtl/*.sv; do
  case $file in
    *_pkg.sv) ;;
    *) design+=("$file") ;;
  esac
done

# SRAM macros of the kit, functional views
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)

bench=(tb/tap_controller.sv tb/rx_dfe_tb.sv)

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

# The fault bench adds tb/sram_fault.sv, which reaches into the SRAM models.
build_bench() {
  local folder=$1
  shift
  echo "building the bench in $folder"
  mkdir -p "$folder"
  verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --x-initial unique --x-assign unique \
    --top-module rx_dfe_tb -j 4 --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O1 \
    --Mdir "$folder/obj" -o bench \
    "${design[@]}" "${models[@]}" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
    "$@" > "$folder/build.log" 2>&1 || {
      grep -m 5 '%Error' "$folder/build.log" || tail -n 20 "$folder/build.log"
      echo "the bench does not build; see $folder/build.log"
      exit 1
    }
}

build_bench "$build" "${bench[@]}"
build_bench "$build/fault" "${bench[@]}" tb/sram_fault.sv

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

# Every run gets the clock period last, as the sign-off command gives it.
runs=(
  "+test=workload"
  "+test=config"
  "+test=gate"
  "+test=skip"
  "+test=flush"
  "+test=saturate"
  "+test=cube"
  "+test=bist"
  "+test=collar"
  "+test=reset +verilator+rand+reset+2"
)

# one stuck bit each, and a fault-free control
fault_runs=(
  "+test=fault"
  "+test=fault +fault=data +fault_macro=0 +fault_port=a +fault_bit=9 +fault_value=1"
  "+test=fault +fault=address +fault_macro=0 +fault_port=a +fault_bit=7 +fault_value=0"
  "+test=fault +fault=address +fault_macro=1 +fault_port=a +fault_bit=8 +fault_value=1"
  "+test=fault +fault=data +fault_macro=1 +fault_port=b +fault_bit=31 +fault_value=0"
  "+test=fault +fault=data +fault_macro=3 +fault_port=a +fault_bit=0 +fault_value=1"
  "+test=fault +fault=address +fault_macro=3 +fault_port=b +fault_bit=2 +fault_value=0"
  "+test=fault +fault=data +fault_macro=3 +fault_port=b +fault_bit=17 +fault_value=1"
  "+test=fault +fault=address +fault_macro=5 +fault_port=a +fault_bit=0 +fault_value=1"
  "+test=fault +fault=data +fault_macro=10 +fault_port=a +fault_bit=63 +fault_value=0"
)

failed=0
run_each() {
  local program=$1
  shift
  local run name log status verdict reason
  for run in "$@"; do
    name=$(echo "$run" | sed 's/^+test=//; s/ +verilator.*//; s/ +fault=/./; s/ +fault_macro=/.macro/; s/ +fault_port=/./; s/ +fault_bit=/.bit/; s/ +fault_value=/.stuck/')
    log=$build/run.$name.log
    status=0
    # shellcheck disable=SC2086
    timeout 300 "$program" $run +period_ns=8.333 > "$log" 2>&1 || status=$?
    verdict=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1 || true)
    if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
      echo "$name: pass"
    else
      failed=1
      reason=$(grep -m 1 -E 'ERROR|%Error|%Warning.*readmem' "$log" || echo "$verdict, exit status $status")
      echo "$name: FAIL: $reason"
    fi
    grep '^FIGURE ' "$log" || true
  done
}

start=$SECONDS
run_each "$build/obj/bench" "${runs[@]}"
run_each "$build/fault/obj/bench" "${fault_runs[@]}"
echo "all runs took $((SECONDS - start)) s"

if [ "$failed" -ne 0 ]; then
  echo "some runs failed; logs in $build"
  exit 1
fi
