#!/usr/bin/env python3
# ----------------------------------------------------------------------
# fill_margin.py: worst slacks with the fill's capacitance
# ----------------------------------------------------------------------
#
# The fill lies in the GDS only, so the sign-off and hand-off
# extraction does not see it. This compares the worst setup and hold
# slack of the hand-off netlist timed with its own parasitics against
# the same timed with every capacitance raised by the given factors,
# and against the same timed with parasitics extracted with the fill
# taken as grounded metal (fill_parasitics.tcl, from the rectangles
# that 'rects' lists). It fails if a table lacks a figure, a GDS holds
# no fill or a slack with fill is negative.

import argparse
import os
import re
import sys

# Fill rectangles of the routing layers: GDS layer, name in the
# technology LEF. The fill is drawn on datatype 22 of each.
ROUTING_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}
FILLER = 22


def worst(path):
    figures = {}
    if not os.path.exists(path):
        sys.exit(f"fill_margin: {path} is missing")
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            figures[fields[1]] = float(fields[2])
    for side in ("setup", "hold"):
        if side not in figures:
            sys.exit(f"fill_margin: {path} gives no worst {side} slack")
    return figures


# Every capacitance of a SPEF is raised through its capacitance unit.
def raise_spef(args):
    found = False
    with open(args.spef) as spef, open(args.out + ".part", "w") as out:
        for line in spef:
            match = re.match(r"^\*C_UNIT\s+(\S+)\s+(\S+)\s*$", line)
            if match and not found:
                line = f"*C_UNIT {float(match.group(1)) * float(args.factor):.6g} {match.group(2)}\n"
                found = True
            out.write(line)
    if not found:
        os.remove(args.out + ".part")
        sys.exit(f"fill_margin: {args.spef} has no *C_UNIT line")
    os.replace(args.out + ".part", args.out)
    return 0


# Total capacitance of each net of a SPEF in pF.
def net_caps(path):
    if not os.path.exists(path):
        sys.exit(f"fill_margin: {path} is missing")
    unit = None
    caps = {}
    factors = {"PF": 1.0, "FF": 1e-3}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in factors:
                    sys.exit(f"fill_margin: unparsed capacitance unit in {path}: {line.strip()}")
                unit = float(fields[1]) * factors[fields[2].upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                if unit is None or len(fields) != 3:
                    sys.exit(f"fill_margin: unparsed net in {path}: {line.strip()}")
                caps[fields[1]] = float(fields[2]) * unit
    if not caps:
        sys.exit(f"fill_margin: {path} holds no net")
    return caps


# How the fill raises the nets' capacitance, at the nominal rules: the
# sum over all nets, and the spread of the ratio over the nets of 5 fF
# or more. Both SPEFs must name the same nets.
def cap_lines(own_path, fill_path):
    own = net_caps(own_path)
    fill = net_caps(fill_path)
    if set(own) != set(fill):
        sys.exit(f"fill_margin: {own_path} and {fill_path} do not name the same nets")
    ratios = sorted(fill[net] / own[net] for net in own if own[net] >= 0.005)
    if not ratios:
        sys.exit(f"fill_margin: {own_path} has no net of 5 fF or more")

    def at(share):
        return ratios[min(len(ratios) - 1, int(share * len(ratios)))]

    return ["Net capacitance with the fill extracted, against without, nominal rules:",
            f"  all {len(own)} nets: {sum(own.values()):.2f} pF against {sum(fill.values()):.2f} pF,"
            f" x{sum(fill.values()) / sum(own.values()):.3f}",
            f"  {len(ratios)} nets of 5 fF or more: median x{at(0.5):.3f}, 90% x{at(0.9):.3f},"
            f" 99% x{at(0.99):.3f}, largest x{ratios[-1]:.3f}",
            ""]


# Every fill shape of the routing layers in the top cell, cut into
# rectangles in database units, one a line: LAYER X1 Y1 X2 Y2.
def write_rects(args):
    import klayout.db as db
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"fill_margin: {args.gds} has no cell {args.top}")
    if abs(layout.dbu - 0.001) > 1e-9:
        sys.exit(f"fill_margin: {args.gds} has a database unit of {layout.dbu} um, not 0.001")
    counts = {}
    with open(args.out + ".part", "w") as out:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype != FILLER or info.layer not in ROUTING_LAYERS:
                continue
            name = ROUTING_LAYERS[info.layer]
            region = db.Region(top.begin_shapes_rec(index))
            for polygon in region.each():
                if polygon.is_box():
                    boxes = [polygon.bbox()]
                else:
                    boxes = [part.bbox() for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)]
                    if sum(box.area() for box in boxes) != polygon.area():
                        os.remove(args.out + ".part")
                        sys.exit(f"fill_margin: a fill shape on {name} is not rectilinear: {polygon}")
                for box in boxes:
                    out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                    counts[name] = counts.get(name, 0) + 1
    missing = [name for name in ROUTING_LAYERS.values() if name not in counts]
    if missing:
        os.remove(args.out + ".part")
        sys.exit(f"fill_margin: {args.gds} has no fill on {', '.join(missing)}")
    os.replace(args.out + ".part", args.out)
    for name in ROUTING_LAYERS.values():
        print(f"fill_margin: {counts[name]} fill rectangles on {name}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="worst slacks with the wire capacitance raised")
    commands = parser.add_subparsers(dest="command", required=True)
    scale_command = commands.add_parser("scale", help="write a SPEF with every capacitance raised")
    scale_command.add_argument("--spef", required=True)
    scale_command.add_argument("--factor", required=True)
    scale_command.add_argument("--out", required=True)
    rects = commands.add_parser("rects", help="list the fill rectangles of a GDS")
    rects.add_argument("--gds", required=True)
    rects.add_argument("--top", required=True)
    rects.add_argument("--out", required=True)
    compare = commands.add_parser("compare", help="compare the worst slacks")
    compare.add_argument("--check", required=True, help="folder of the read-back tables, ports_MODE_CORNER.tsv")
    compare.add_argument("--fill", required=True, help="folder of the raised tables, ports_SCALE_MODE_CORNER.tsv")
    compare.add_argument("--scales", nargs="+", required=True)
    compare.add_argument("--extracted", required=True,
                         help="name of the tables timed with the fill extracted, ports_NAME_MODE_CORNER.tsv")
    compare.add_argument("--own-spef", required=True, help="the hand-off's nominal parasitics")
    compare.add_argument("--fill-spef", required=True, help="the nominal parasitics with the fill extracted")
    compare.add_argument("--modes", nargs="+", required=True)
    compare.add_argument("--corners", nargs="+", required=True)
    compare.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "scale":
        return raise_spef(args)
    if args.command == "rects":
        return write_rects(args)

    columns = args.scales + [args.extracted]
    lines = ["Worst slack (ns) of the hand-off netlist, its own parasitics against every",
             "capacitance raised by each factor, and against the fill extracted as",
             "grounded metal",
             ""] + cap_lines(args.own_spef, args.fill_spef) + [
             "mode   corner            side   own      " + " ".join(f"x{scale:<8}" for scale in args.scales)
             + f" {'fill':<9} change with fill"]
    negative = []
    for mode in args.modes:
        for corner in args.corners:
            own = worst(os.path.join(args.check, f"ports_{mode}_{corner}.tsv"))
            raised = [worst(os.path.join(args.fill, f"ports_{column}_{mode}_{corner}.tsv")) for column in columns]
            for side in ("setup", "hold"):
                cells = " ".join(f"{figures[side]:+.4f} " for figures in raised)
                change = raised[-1][side] - own[side]
                lines.append(f"{mode:<6} {corner:<17} {side:<6} {own[side]:+.4f}  {cells}  {change * 1000:+.1f} ps")
                for column, figures in zip(columns, raised):
                    if figures[side] < 0:
                        where = "with the fill extracted" if column == args.extracted else f"at x{column}"
                        negative.append(f"{mode} {corner} {side} {where}: {figures[side]:+.4f}")
    verdict = ("fill_margin: FAIL, " + "; ".join(negative) if negative
               else "fill_margin: PASS, every slack with fill is positive")
    lines += ["", verdict]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if negative else 0


if __name__ == "__main__":
    sys.exit(main())
