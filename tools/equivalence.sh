#!/usr/bin/env bash
# ----------------------------------------------------------------------
# equivalence.sh: eqcheck of a netlist against the RTL
# ----------------------------------------------------------------------

set -euo pipefail

netlist=$1
stages=$2
folder=$3
channels=$4
liberty=$5
models=($6)
shift 6

# The checker refuses paths through links and inputs in its own folder.
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in" "$folder/report.json" "$folder/equivalence.log"
mkdir -p "$folder/in"
cp -r "$(realpath "$stages")" "$folder/in/stages"
cp "$(realpath "$liberty")" "$folder/in/cells.lib"

# reference without the scan outputs, which only the netlist drives; the
# macros are boxes declared by the kit's models, compared at their pins
boxes=()
for model in "${models[@]}"; do
  boxes+=(--blackbox "$(basename "$model" .v)")
done
"${TOOL_SYNTH:-gatesyn}" ref --top rx_dfe -G CHANNELS="$channels" --lib "$folder/in/cells.lib" "${boxes[@]}" \
  --remove-port scan_out --remove-port scan_tck_out \
  --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "$@" "${models[@]}" > "$folder/reference.log" 2>&1 \
  || { tail -n 20 "$folder/reference.log"; exit 1; }

# The synthesis stages guide the search. They name the macros, so the
# boxes are added to each of them.
for stage in "$folder"/in/stages/*.v; do
  cat "$folder/in/ref.v.boxes" >> "$stage"
done

# netlist copy with the scan outputs turned into wires
python3 - "$(realpath "$netlist")" "$folder/in/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+rx_dfe\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port not in ("scan_out", "scan_tck_out")]
if len(kept) != len(ports) - 2:
    sys.exit("equivalence: the netlist lacks scan_out or scan_tck_out")
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+(?:\[7:0\]\s+)?scan(?:_tck)?_out\s*;)", r"\1wire\2", text, flags=re.M)
if count != 2:
    sys.exit("equivalence: the scan output declarations were not found")
open(sys.argv[2], "w").write(text)
PYTHON

cat > "$folder/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rx_dfe'
verilog_design2_top: 'rx_dfe'
liberty_files: ['in/cells.lib']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'tck']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
budget_wall_s: 900
threads: 8
YAML

cd "$folder"
set +e
"${TOOL_EQUIV:-eqcheck}" --config job.yaml > equivalence.log 2>&1
status=$?
set -e
tail -n 5 equivalence.log
if [ $status -ne 0 ]; then
  echo "equivalence: the checker ended with $status (0 is a proof)"
  exit 1
fi
