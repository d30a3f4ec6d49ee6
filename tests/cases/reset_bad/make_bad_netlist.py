#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_bad_netlist.py: netlist whose cfg_ready register holds without reset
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
        if pin in ("Q", "X"):
            drivers[net.strip()] = cell

# port buffers back to the register
net = "cfg_ready"
while net in drivers and re.match(r"sg13g2_(buf|dlygate)", drivers[net].group(1)):
    net = pins(drivers[net])["A"].strip()
register = drivers.get(net)
if not register or not {"RESET_B", "D", "Q"} <= set(pins(register)):
    sys.exit(f"make_bad_netlist: no register with a reset drives cfg_ready in {good}")

# The register loses its reset and holds its own value, as a
# load-enable register without reset would.
output = pins(register)["Q"]
changed = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", register.group(3))
changed = re.sub(r"\.D\((\\\S+\s|[^()\s]+)\s*\)", lambda match: f".D({output})", changed)
text = text[:register.start(3)] + changed + text[register.end(3):]
open(bad, "w").write(text)
