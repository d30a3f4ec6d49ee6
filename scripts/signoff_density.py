#!/usr/bin/env python3
# ----------------------------------------------------------------------
# signoff_density.py: density markers left to the chip
# ----------------------------------------------------------------------

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# TopMetal2 belongs to the chip, so the block draws none and the kit's
# global minimum for it can only be met over the whole chip.
CHIP_RULES = {"TM2.c"}


def main():
    parser = argparse.ArgumentParser(description="Density markers of the kit's deck, with the chip's TopMetal2 rule set apart.")
    parser.add_argument("--report", required=True, help="the density deck's report database (.lyrdb)")
    parser.add_argument("--log", required=True, help="the density deck's log")
    arguments = parser.parse_args()

    try:
        root = ElementTree.parse(arguments.report).getroot()
        log = Path(arguments.log).read_text(errors="replace")
    except (OSError, ElementTree.ParseError) as error:
        print(f"signoff_density: FAIL, {error}")
        return 1
    categories = [element.findtext("name") for element in root.iter("category") if element.findtext("name")]
    if not categories:
        print(f"signoff_density: FAIL, {arguments.report} names no rule")
        return 1

    # the deck's table of global densities, which a finished run logs
    densities = {layer: (value, bounds) for layer, value, bounds in
                 re.findall(r": (\w+)\s+Density % =\s*([\d.]+)%\s*\[([^\]]*)\]", log)}
    if "TopMetal2" not in densities or "Activ" not in densities:
        print(f"signoff_density: FAIL, {arguments.log} holds no density table")
        return 1

    counts, faults, chip = {}, [], []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        values = [value.text or "" for value in item.iter("value")]
        if rule in CHIP_RULES:
            area = next((re.search(r"layer_area_um2\s*:\s*([\d.]+)", value) for value in values
                         if "layer_area_um2" in value), None)
            if not area or float(area.group(1)) != 0.0:
                faults.append(f"{rule} is marked although the block draws TopMetal2 ({values[:1]})")
            else:
                chip.append(rule)
        else:
            faults.append(f"{rule}: {'; '.join(value for value in values if value.startswith('text:'))[:160]}")

    print(f"{len(categories)} rules in {arguments.report}; markers: "
          + (", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"))
    for layer, (value, bounds) in densities.items():
        print(f"  {layer:<10} {value:>6}%  [{bounds}]")
    for rule in sorted(set(chip)):
        print(f"left to the chip: {rule}, no TopMetal2 drawn in the block")
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"signoff_density: FAIL, {len(faults)} markers")
        return 1
    print("signoff_density: PASS, no density marker but the chip's TopMetal2 minimum")
    return 0


if __name__ == "__main__":
    sys.exit(main())
