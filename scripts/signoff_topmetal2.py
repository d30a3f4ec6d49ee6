#!/usr/bin/env python3
# ----------------------------------------------------------------------
# signoff_topmetal2.py: TopMetal2 wide-line spacing on the GDS
# ----------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import klayout.db as db

# the kit's rule TM2.bR
TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser(description="Space between TopMetal2 lines where one is wide and they run side by side.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--markers", help="marker GDS of the faults")
    arguments = parser.parse_args()

    if not Path(arguments.gds).is_file():
        print(f"signoff_topmetal2: FAIL, {arguments.gds} does not exist")
        return 1
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"signoff_topmetal2: FAIL, cannot read {arguments.gds}: {error}")
        return 1
    top = layout.cell(arguments.top)
    if top is None:
        print(f"signoff_topmetal2: FAIL, {arguments.gds} has no cell {arguments.top}")
        return 1
    if top.bbox().empty():
        print(f"signoff_topmetal2: FAIL, the cell {arguments.top} draws nothing")
        return 1

    # TopMetal2 of the whole hierarchy
    index = layout.find_layer(*TOPMETAL2)
    metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    shapes = metal.count()
    metal.merge()
    microns = 1 / layout.dbu

    # Lines wider than the rule's width survive shrinking by half of it.
    half = round(WIDE_UM / 2 * microns)
    wide = metal.sized(-half).sized(half)

    # Space below the rule along a run longer than the rule's, between
    # two wide lines and from a wide line to a narrow one. A check of the
    # wide lines against all of TopMetal2 would miss the first kind,
    # because shapes that overlap are not separated.
    space, run = round(SPACE_UM * microns), round(RUN_UM * microns) + 1
    faults = wide.space_check(space, False, db.Region.Projection, None, run, None)
    faults += wide.separation_check(metal - wide, space, False, db.Region.Projection, None, run, None)

    print(f"{arguments.gds}: {shapes} TopMetal2 shapes ({TOPMETAL2[0]}/{TOPMETAL2[1]}) in {arguments.top}, "
          f"{wide.count()} wider than {WIDE_UM:g} um, {faults.count()} spaced under {SPACE_UM:g} um "
          f"over more than {RUN_UM:g} um")
    for pair in list(faults.each())[:20]:
        first, second = pair.first, pair.second
        print(f"FAULT: TM2.bR at ({first.p1.x * layout.dbu:.2f}, {first.p1.y * layout.dbu:.2f}) to "
              f"({second.p1.x * layout.dbu:.2f}, {second.p1.y * layout.dbu:.2f}), "
              f"{pair.distance() * layout.dbu:.2f} um apart")
    if arguments.markers and faults.count():
        markers = db.Layout()
        markers.dbu = layout.dbu
        cell = markers.create_cell(arguments.top)
        cell.shapes(markers.layer(*TOPMETAL2)).insert(faults.polygons())
        markers.write(arguments.markers)
    if faults.count():
        print(f"signoff_topmetal2: FAIL, {faults.count()} TM2.bR faults")
        return 1
    print("signoff_topmetal2: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
