#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_bad_report.py: antenna report with one Metal2 ratio marker
# ----------------------------------------------------------------------

import re
import sys

good, bad = sys.argv[1:3]
text = open(good).read()

marker = """  <item>
   <tags/>
   <category>'Ant.b_Metal2'</category>
   <cell>rx_dfe</cell>
   <visited>false</visited>
   <multiplicity>1</multiplicity>
   <comment/>
   <image/>
   <values>
    <value>polygon: (100,100;100,100.2;100.2,100.2;100.2,100)</value>
    <value>text: 'gate with a long Metal2 net and no diode'</value>
   </values>
  </item>
"""
if not re.search(r"<items>\s*\n", text):
    sys.exit(f"make_bad_report: {good} has no items section")
text = re.sub(r"(<items>\s*\n)", lambda match: match.group(1) + marker, text, count=1)
open(bad, "w").write(text)
