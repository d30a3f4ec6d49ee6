#!/usr/bin/env python3
# ----------------------------------------------------------------------
# signoff_utilization.py: core utilization of the final layout
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# The target is 53%. Placement adds port, fanout and slew buffers to the
# synthesized cells that the outline was sized from, so the band is the
# floorplan check's, 51 to 56%.
TARGET = 53.0
BAND = (51.0, 56.0)


class InputError(Exception):
    pass


def read_masters(paths):
    masters = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1(?=\s)", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise InputError(f"{path}: the macro {name} lacks its SIZE or CLASS")
            masters[name] = (float(size.group(1)), float(size.group(2)), " ".join(kind.group(1).split()))
    if not masters:
        raise InputError("the LEF files define no macro")
    return masters


def read_layout(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise InputError(f"{path} lacks its units or a whole COMPONENTS section")
    units = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x) / units, int(y) / units, int(count_x) * max(int(step_x), 1) / units))
    if not rows:
        raise InputError(f"{path} has no rows")

    components = []
    for statement in re.split(r";\s*\n", section.group(2)):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        words = statement.split()
        if not re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\b", statement):
            raise InputError(f"the instance {words[1]} is not placed")
        components.append((words[1], words[2]))
    if len(components) != int(section.group(1)):
        raise InputError(f"the DEF lists {len(components)} components, not the {section.group(1)} it announces")
    return rows, components


def main():
    parser = argparse.ArgumentParser(description="Cells and macros over the core area of the final layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    try:
        masters = read_masters(arguments.lef)
        rows, components = read_layout(arguments.def_file)
        missing = sorted({master for _, master in components if master not in masters})
        if missing:
            raise InputError(f"no LEF size for {', '.join(missing[:5])}")
    except InputError as error:
        print(f"signoff_utilization: FAIL, {error}")
        return 1

    # core: the rows' extent, the top row with its height
    row_height = min(height for width, height, kind in masters.values() if kind == "CORE")
    left = min(row[1] for row in rows)
    bottom = min(row[2] for row in rows)
    right = max(row[1] + row[3] for row in rows)
    top = max(row[2] for row in rows) + row_height
    core = (right - left) * (top - bottom)

    # fill and decap cells are spacers
    cells = macros = spacers = 0.0
    counts = {"cells": 0, "macros": 0, "spacers": 0}
    for _, master in components:
        width, height, kind = masters[master]
        if kind == "CORE SPACER":
            spacers += width * height
            counts["spacers"] += 1
        elif kind.startswith("BLOCK"):
            macros += width * height
            counts["macros"] += 1
        else:
            cells += width * height
            counts["cells"] += 1
    utilization = 100 * (cells + macros) / core

    print(f"core {right - left:.2f} x {top - bottom:.2f} um = {core / 1e6:.4f} mm2 from {len(rows)} rows")
    print(f"cells  {counts['cells']:>7}  {cells / 1e6:.4f} mm2")
    print(f"macros {counts['macros']:>7}  {macros / 1e6:.4f} mm2")
    print(f"fill and decap {counts['spacers']} ({spacers / 1e6:.4f} mm2), not counted")
    print(f"utilization {utilization:.2f}% (target {TARGET:g}%, band {BAND[0]:g} to {BAND[1]:g}%)")
    if not BAND[0] <= utilization <= BAND[1]:
        print(f"signoff_utilization: FAIL, {utilization:.2f}% lies outside {BAND[0]:g} to {BAND[1]:g}%")
        return 1
    print("signoff_utilization: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
