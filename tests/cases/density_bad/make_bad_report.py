#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_bad_report.py: density report with a Metal1 slit marker
# ----------------------------------------------------------------------

import re
import sys

good, bad = sys.argv[1:3]
text = open(good).read()

# one more marker, on a rule that the block must meet itself
marker = """  <item>
   <tags/>
   <category>'Slt.i_M1'</category>
   <cell>rx_dfe</cell>
   <visited>false</visited>
   <multiplicity>1</multiplicity>
   <comment/>
   <image/>
   <values>
    <value>polygon: (100,100;100,140;140,140;140,100)</value>
    <value>text: 'Metal1 plate without slits'</value>
   </values>
  </item>
"""
if not re.search(r"<items>\s*\n", text):
    sys.exit(f"make_bad_report: {good} has no items section")
text = re.sub(r"(<items>\s*\n)", lambda match: match.group(1) + marker, text, count=1)
open(bad, "w").write(text)
