#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_sources.py: five feed points a rail on its TopMetal1 straps
# ----------------------------------------------------------------------

"""Prints the [power] sources of the sign-off configuration for a DEF.

The chip feeds each rail at five taps spread evenly across the width.
Each tap is put on the rail's TopMetal1 strap nearest to its fifth of
the die width, at the point of the strap nearest to the die's middle
height.
"""

import collections
import re
import sys

TAPS = 5
LAYER = "TopMetal1"


def read_def(path):
    units = 1000
    die = None
    segments = collections.defaultdict(list)
    net = None
    in_special = False
    shape = re.compile(LAYER + r" (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                found = shape.search(line)
                if found and net:
                    x1, y1 = int(found.group(2)), int(found.group(3))
                    x2 = x1 if found.group(4) == "*" else int(found.group(4))
                    y2 = y1 if found.group(5) == "*" else int(found.group(5))
                    if x1 == x2:
                        segments[net].append((x1, min(y1, y2), max(y1, y2)))
    if die is None:
        sys.exit(f"power_sources: {path} has no DIEAREA")
    return units, die, segments


def main():
    units, die, segments = read_def(sys.argv[1])
    left, bottom, right, top = die
    middle = (bottom + top) / 2
    for net in ("VDD", "VSS"):
        straps = collections.defaultdict(list)
        for x, low, high in segments.get(net, []):
            straps[x].append((low, high))
        if len(straps) < TAPS:
            sys.exit(f"power_sources: {net} has {len(straps)} {LAYER} straps, fewer than {TAPS}")
        points = []
        for index in range(TAPS):
            aim = left + (index + 0.5) * (right - left) / TAPS
            x = min(straps, key=lambda strap: abs(strap - aim))
            y = min((min(max(middle, low), high) for low, high in straps[x]), key=lambda value: abs(value - middle))
            points.append(f'["{LAYER}", {x / units:.2f}, {y / units:.2f}]')
        print(f"sources.{net} = [" + ", ".join(points) + "]")


if __name__ == "__main__":
    main()
