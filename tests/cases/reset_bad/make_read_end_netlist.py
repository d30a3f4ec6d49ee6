#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_read_end_netlist.py: netlist whose scan_out[0] leaves an SRAM read register
# ----------------------------------------------------------------------

import re
import sys

good, bad = sys.argv[1:3]
text = open(good).read()

cells = list(re.finditer(r"\n\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\(([^;]*?)\)\s*;", text))


def pins(cell):
    return dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", cell.group(3)))


drivers = {}
for cell in cells:
    for pin, net in pins(cell).items():
        if pin in ("Q", "X", "Y"):
            drivers[net.strip()] = cell

# port buffers, and the repair's inverter pairs, back to the chain's end register
net, buffer = "scan_out[0]", None
while net in drivers and re.match(r"sg13g2_(buf|dlygate|inv)", drivers[net].group(1)):
    buffer = drivers[net]
    net = pins(buffer)["A"].strip()
if buffer is None or net not in drivers or not drivers[net].group(1).startswith("sg13g2_sdf"):
    sys.exit(f"make_read_end_netlist: scan_out[0] is not buffered from a scan flop in {good}")

# The chain ends on the first cube bank read register instead.
read = next((cell for cell in cells if cell.group(1).startswith("sg13g2_sdf") and ".u_bank_sram.read_data[" in cell.group(2)), None)
if read is None:
    sys.exit(f"make_read_end_netlist: no cube bank read register in {good}")
output = pins(read)["Q"]
changed = re.sub(r"\.A\((\\\S+\s|[^()\s]+)\s*\)", lambda match: f".A({output})", buffer.group(3))
text = text[:buffer.start(3)] + changed + text[buffer.end(3):]
open(bad, "w").write(text)
