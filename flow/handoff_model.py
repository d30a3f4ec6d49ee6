#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_model.py: timing model raised to the netlist's port slacks
# ----------------------------------------------------------------------

import argparse
import re
import sys


def read_ports(path):
    ports = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "port":
            ports[fields[1]] = {
                "direction": fields[2],
                "max": None if fields[3] == "none" else float(fields[3]),
                "min": None if fields[4] == "none" else float(fields[4]),
            }
    if not ports:
        sys.exit(f"handoff_model: {path} holds no port slack")
    return ports


# end of the group whose opening brace is at start
def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("handoff_model: unbalanced braces in the model")


def shifted(values_text, amount):
    numbers = [float(value) + amount for value in values_text.split(",")]
    return ",".join(f"{value:.5f}" for value in numbers)


# Each table of the given kinds in a timing group moves by amount
def move_tables(group, kinds, amount):
    pattern = re.compile(rf"(\b(?:{'|'.join(kinds)})\([^)]*\)\s*\{{[^{{}}]*?values\(\")([^\"]+)(\"\))", re.S)
    return pattern.sub(lambda match: match.group(1) + shifted(match.group(2), amount) + match.group(3), group)


# An output has one delay table for setup and hold. A longer delay costs
# setup slack and gives hold slack, so the shift is the one nearest zero
# that leaves neither optimistic, or the middle where no shift can.
def output_shift(setup, hold, analysis="both"):
    if analysis == "max" and setup is not None:
        return setup
    if analysis == "min" and hold is not None:
        return -hold
    lowest = setup if setup is not None else float("-inf")
    highest = -hold if hold is not None else float("inf")
    if lowest > highest:
        return (lowest + highest) / 2
    return min(max(0.0, lowest), highest)


def main():
    parser = argparse.ArgumentParser(description="raise a timing model's port arcs to the netlist's port slacks")
    parser.add_argument("--model", required=True, help="timing model as written")
    parser.add_argument("--netlist-ports", required=True, help="port slacks of the netlist")
    parser.add_argument("--model-ports", required=True, help="port slacks through the model")
    parser.add_argument("--sdc", required=True, help="the mode's constraints")
    parser.add_argument("--analysis", choices=("both", "max", "min"), default="both",
                        help="the analysis that reads the model's output arcs: both, or setup (max) or hold (min) "
                             "alone, for a pair read with read_liberty -max and -min")
    parser.add_argument("--out", required=True, help="model to write")
    args = parser.parse_args()

    # Ports without a budget are timed by path exceptions alone, which
    # a model cannot hold, so their arcs stay as written.
    budgeted = set(re.findall(r"^set_(?:input|output)_delay .*\[get_ports \{([^}]+)\}\]$", open(args.sdc).read(), re.M))
    netlist = {port: figures for port, figures in read_ports(args.netlist_ports).items() if port in budgeted}
    model = read_ports(args.model_ports)
    text = open(args.model).read()

    # amount by which the model reads more slack than the netlist
    optimism = {}
    for port, figures in netlist.items():
        through_model = model.get(port)
        if through_model is None:
            sys.exit(f"handoff_model: {args.model_ports} lacks {port}")
        for side in ("max", "min"):
            if figures[side] is not None and through_model[side] is not None:
                optimism[(port, side)] = through_model[side] - figures[side]

    pieces = []
    position = 0
    moved = []
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        port = match.group(1)
        start = match.end() - 1
        end = group_end(text, start)
        if start < position:
            continue
        block = text[start:end]
        direction = netlist.get(port, {}).get("direction")
        setup = optimism.get((port, "max"))
        hold = optimism.get((port, "min"))
        delay = output_shift(setup, hold, args.analysis)
        changed = []
        for timing in reversed(list(re.finditer(r"\btiming\(\)\s*\{", block))):
            group_start = timing.end() - 1
            group_stop = group_end(block, group_start)
            group = block[group_start:group_stop]
            kind = re.search(r"timing_type\s*:\s*(\w+)", group).group(1)
            if direction == "input" and kind.startswith("setup") and setup and setup > 0:
                group = move_tables(group, ["rise_constraint", "fall_constraint"], setup)
                changed.append(f"setup +{setup:.4f}")
            elif direction == "input" and kind.startswith("hold") and hold and hold > 0:
                group = move_tables(group, ["rise_constraint", "fall_constraint"], hold)
                changed.append(f"hold +{hold:.4f}")
            elif direction == "output" and kind.endswith("edge") and delay:
                group = move_tables(group, ["cell_rise", "cell_fall"], delay)
                changed.append(f"delay {delay:+.4f}")
            block = block[:group_start] + group + block[group_stop:]
        if changed:
            moved.append((port, sorted(set(changed))))
        pieces.append(text[position:start])
        pieces.append(block)
        position = end
    pieces.append(text[position:])

    # The two models of a pair are read side by side, each with a library
    # name of its own.
    if args.analysis != "both":
        text_out = "".join(pieces)
        named = re.subn(r'^library\s*\(\s*"?([\w.]+)"?\s*\)', lambda match: f"library ({match.group(1)}_{args.analysis})",
                        text_out, count=1, flags=re.M)
        if named[1] != 1:
            sys.exit(f"handoff_model: {args.model} names no library")
        pieces = [named[0]]

    with open(args.out, "w") as out:
        out.write("".join(pieces))

    largest = max((value for value in optimism.values()), default=0.0)
    print(f"handoff_model: {len(moved)} ports raised, by up to {max(largest, 0.0):.4f} ns")
    for port, changes in moved:
        print(f"  {port}: {', '.join(changes)}")


if __name__ == "__main__":
    main()
