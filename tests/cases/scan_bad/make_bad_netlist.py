#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_bad_netlist.py: netlist with one scan flop's enable tied low
# ----------------------------------------------------------------------

import re
import sys

good, bad = sys.argv[1:3]
text = open(good).read()

# the first scan flop in the file
match = re.search(r"\n\s*sg13g2_sdf\w+\s+(?:\\\S+\s|\S+)\s*\([^;]*?\.SCE\(([^)]*)\)", text)
if not match:
    sys.exit(f"make_bad_netlist: no scan flop in {good}")
text = text[:match.start(1)] + "1'b0" + text[match.end(1):]
open(bad, "w").write(text)
