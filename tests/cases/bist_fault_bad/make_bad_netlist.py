#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_bad_netlist.py: netlist whose window collar never fails
# ----------------------------------------------------------------------

import re
import sys

good, bad = sys.argv[1:3]
text = open(good).read()

# The window collar's sticky fail register holds its reset value, so a
# fault in the window SRAM sets no fail bit.
register = re.search(r"\n\s*sg13g2_\w+\s+\\u_window\.u_window_sram\.u_collar\.fail\S*\s+\(([^;]*?)\)\s*;", text)
if not register:
    sys.exit(f"make_bad_netlist: no fail register of the window collar in {good}")
output = re.search(r"\.Q\(\s*(\\\S+\s|[^()\s]+)\s*\)", register.group(1))
if not output:
    sys.exit("make_bad_netlist: the window collar's fail register has no output")
changed = re.sub(r"\.D\((\\\S+\s|[^()\s]+)\s*\)", lambda match: f".D({output.group(1)})", register.group(1))
text = text[:register.start(1)] + changed + text[register.end(1):]
open(bad, "w").write(text)
