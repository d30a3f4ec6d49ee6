#!/usr/bin/env python3
# ----------------------------------------------------------------------
# antenna_count.py: markers of an antenna report database
# ----------------------------------------------------------------------
#
# Fails on any marker, and on a report that holds no antenna rule, which
# would mean that the deck did not run its rules.

import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_count.py REPORT.lyrdb")
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"antenna_count: FAIL, {sys.argv[1]} cannot be read: {error}")
    rules = [category.findtext("name") for category in root.iter("category")]
    rules = [rule for rule in rules if rule and rule.startswith("Ant.")]
    if not rules:
        sys.exit(f"antenna_count: FAIL, {sys.argv[1]} lists no antenna rule")
    items = root.find("items")
    markers = Counter(item.findtext("category").strip("'") for item in (items if items is not None else []))
    for rule, count in sorted(markers.items()):
        print(f"  {rule}: {count}")
    if markers:
        print(f"antenna_count: FAIL, {sum(markers.values())} markers over {len(rules)} rules")
        return 1
    print(f"antenna_count: PASS, no marker over {len(rules)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
