#!/usr/bin/env python3
# ----------------------------------------------------------------------
# fill_margin.py: worst slacks with the wire capacitance raised for fill
# ----------------------------------------------------------------------
#
# The fill lies in the GDS only, so extraction does not see it. This
# compares the worst setup and hold slack of the hand-off netlist timed
# with its own parasitics against the same timed with every capacitance
# raised by the given factors. It fails if a table lacks a figure or a
# raised slack is negative.

import argparse
import os
import re
import sys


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


def main():
    parser = argparse.ArgumentParser(description="worst slacks with the wire capacitance raised")
    commands = parser.add_subparsers(dest="command", required=True)
    scale_command = commands.add_parser("scale", help="write a SPEF with every capacitance raised")
    scale_command.add_argument("--spef", required=True)
    scale_command.add_argument("--factor", required=True)
    scale_command.add_argument("--out", required=True)
    compare = commands.add_parser("compare", help="compare the worst slacks")
    compare.add_argument("--check", required=True, help="folder of the read-back tables, ports_MODE_CORNER.tsv")
    compare.add_argument("--fill", required=True, help="folder of the raised tables, ports_SCALE_MODE_CORNER.tsv")
    compare.add_argument("--scales", nargs="+", required=True)
    compare.add_argument("--modes", nargs="+", required=True)
    compare.add_argument("--corners", nargs="+", required=True)
    compare.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "scale":
        return raise_spef(args)

    lines = ["Worst slack (ns) of the hand-off netlist, its own parasitics against every",
             "capacitance raised by each factor",
             "",
             "mode   corner            side   own      " + " ".join(f"x{scale:<8}" for scale in args.scales)
             + " change at the largest"]
    negative = []
    for mode in args.modes:
        for corner in args.corners:
            own = worst(os.path.join(args.check, f"ports_{mode}_{corner}.tsv"))
            raised = [worst(os.path.join(args.fill, f"ports_{scale}_{mode}_{corner}.tsv")) for scale in args.scales]
            for side in ("setup", "hold"):
                cells = " ".join(f"{figures[side]:+.4f} " for figures in raised)
                change = raised[-1][side] - own[side]
                lines.append(f"{mode:<6} {corner:<17} {side:<6} {own[side]:+.4f}  {cells}  {change * 1000:+.1f} ps")
                for scale, figures in zip(args.scales, raised):
                    if figures[side] < 0:
                        negative.append(f"{mode} {corner} {side} at x{scale}: {figures[side]:+.4f}")
    verdict = "fill_margin: FAIL, " + "; ".join(negative) if negative else "fill_margin: PASS, every raised slack is positive"
    lines += ["", verdict]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if negative else 0


if __name__ == "__main__":
    sys.exit(main())
