#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_bad_netlist.py: netlist whose cfg_ready register holds without reset
# ----------------------------------------------------------------------

import re
import sys

good, bad = sys.argv[1:3]
text = open(good).read()

# The register that drives the port loses its reset and holds its own
# value, as a load-enable register without reset would.
for match in re.finditer(r"\n\s*sg13g2_\w+\s+(\\\S+\s|\S+)\s*\(([^;]*?)\)\s*;", text):
    pins = match.group(2)
    if re.search(r"\.Q\(\s*cfg_ready\s*\)", pins) and ".RESET_B(" in pins and ".D(" in pins:
        changed = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", pins)
        changed = re.sub(r"\.D\([^)]*\)", ".D(cfg_ready)", changed)
        text = text[:match.start(2)] + changed + text[match.end(2):]
        break
else:
    sys.exit(f"make_bad_netlist: no register with a reset drives cfg_ready in {good}")
open(bad, "w").write(text)
