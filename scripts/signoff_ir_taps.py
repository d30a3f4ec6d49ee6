#!/usr/bin/env python3
# ----------------------------------------------------------------------
# signoff_ir_taps.py: static IR drop per rail and per tap
# ----------------------------------------------------------------------

import argparse
import csv
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import signoff_current_density as density
from signoff_current_density import InputError

NODE_TOLERANCE_UM = 0.5
TAP_BALANCE = 0.02
SIDES = ("north", "south", "east", "west")

# A pin under a tap that is longer than this many widths is a strap, not
# a tap pin, and the cut array is then taken on a square of its width.
PAD_ASPECT = 4


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def read_configuration(path):
    root = Path(path).resolve().parent.parent
    try:
        configuration = tomllib.loads(Path(path).read_text())
        includes = configuration.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            included = tomllib.loads((root / include).read_text())
            for key, value in included.items():
                if isinstance(value, dict):
                    configuration.setdefault(key, {}).update(value)
                else:
                    configuration.setdefault(key, value)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read the sign-off configuration: {error}")

    limit = configuration.get("limits", {}).get("ir_drop_pct")
    if not isinstance(limit, (int, float)):
        raise InputError(f"{path} and its includes set no [limits] ir_drop_pct")
    sources = configuration.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise InputError(f"{path} gives no [power] sources")
    taps = {}
    for net, points in sources.items():
        if not isinstance(points, list) or not points:
            raise InputError(f"power.sources.{net} is empty")
        for point in points:
            if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                    and all(isinstance(value, (int, float)) for value in point[1:])):
                raise InputError(f"power.sources.{net} holds {point!r}, not [layer, x, y]")
        taps[net] = [(layer, float(x), float(y)) for layer, x, y in points]
    macro_mw = configuration.get("power", {}).get("macro_mw", {})
    if not isinstance(macro_mw, dict) or not all(isinstance(value, (int, float)) for value in macro_mw.values()):
        raise InputError(f"power.macro_mw in {path} is not a table of numbers")
    return float(limit), taps, macro_mw


def read_voltages(path):
    voltages = []
    try:
        with open(path, newline="") as stream:
            rows = csv.DictReader(stream)
            needed = {"Instance", "X location", "Y location", "Voltage"}
            if not rows.fieldnames or not needed <= set(rows.fieldnames):
                raise InputError(f"{path} lacks the columns {sorted(needed)}")
            for number, row in enumerate(rows, start=2):
                try:
                    voltages.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                                     float(row["Y location"]), float(row["Voltage"])))
                except (TypeError, ValueError):
                    raise InputError(f"{path} line {number} cannot be read")
    except OSError as error:
        raise InputError(f"cannot read the voltages: {error}")
    if not voltages:
        raise InputError(f"{path} holds no instance")
    return voltages


def read_cut_rules(path, layer):
    text = density.read_text(path)
    body = re.search(rf"^LAYER\s+{re.escape(layer)}\s*\n(.*?)^END\s+{re.escape(layer)}(?=\s)", text, re.M | re.S)
    if not body:
        raise InputError(f"{path} does not define {layer}")
    width = re.search(r"^\s*WIDTH\s+([\d.]+)", body.group(1), re.M)
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body.group(1), re.M)
    enclosure = re.search(r"^\s*ENCLOSURE\s+BELOW\s+([\d.]+)\s+([\d.]+)", body.group(1), re.M)
    if not (width and spacing and enclosure):
        raise InputError(f"{layer} lacks its WIDTH, SPACING or ENCLOSURE BELOW in {path}")
    return float(width.group(1)), float(spacing.group(1)), max(float(enclosure.group(1)), float(enclosure.group(2)))


def read_layout(path, nets):
    text = density.read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise InputError("the DEF states no units")
    wires = density.read_special_wires(density.def_section(text, "SPECIALNETS"), float(units.group(1)), nets)[0]
    pins = density.read_supply_pins(density.def_section(text, "PINS"), float(units.group(1)), nets, wires)
    return wires, pins


# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

def source_square(shapes, point):
    # the sign-off run's source, a square as wide as the wire under the tap
    under = [box for box in shapes if density.inside(point, box)]
    if not under:
        return None
    box = max(under, key=lambda box: min(box[2] - box[0], box[3] - box[1]))
    width = min(box[2] - box[0], box[3] - box[1])
    left = min(max(point[0] - width / 2, box[0]), box[2] - width)
    low = min(max(point[1] - width / 2, box[1]), box[3] - width)
    return (left, low, left + width, low + width)


def side_of(start, end):
    dx, dy = end[1] - start[1], end[2] - start[2]
    if end[0] != start[0]:
        return "via"
    if abs(dx) >= abs(dy):
        return "east" if dx > 0 else "west"
    return "north" if dy > 0 else "south"


def tap_current(segments, tap, shapes, index):
    layer, x, y = tap
    nodes = {(node[1], node[2]) for segment in segments for node in segment[:2] if node[0] == layer}
    if not nodes:
        raise InputError(f"no node of the grid lies on {layer}")
    nearest = min(math.dist(node, (x, y)) for node in nodes)
    square = source_square(shapes, (x, y))
    held = {node for node in nodes if square and density.inside(node, square)}
    if not held:
        reach = max(nearest, NODE_TOLERANCE_UM) + 1e-6
        held = {node for node in nodes if math.dist(node, (x, y)) <= reach}
    held = {(layer, *node) for node in held}

    # current leaving the held nodes, and the narrowest wire on each side
    current, sides = 0.0, defaultdict(lambda: [0.0, math.inf])
    for first, second, amperes in segments:
        if (first in held) == (second in held):
            continue
        start, end = (first, second) if first in held else (second, first)
        current += amperes
        side = sides[side_of(start, end)]
        side[0] += amperes
        if start[0] == end[0]:
            found = density.conductor(index, layer, start[1:], end[1:])
            side[1] = min(side[1], found[0]) if found else -1.0
    return current, nearest, len(held), square, dict(sides)


def via_array(box, rules):
    # the largest array of cuts that the pin encloses
    width, spacing, enclosure = rules
    counts = [math.floor((size - 2 * enclosure + spacing) / (width + spacing) + 1e-9) for size in (box[2] - box[0], box[3] - box[1])]
    return max(counts[0], 0), max(counts[1], 0)


def analyse_rail(net, segments, voltages, taps, supply, loads, wires, pins, cut, limits):
    # drop against the rail's own level, supply or ground, at every
    # instance that draws current
    mean = sum(volts for *_, volts in voltages) / len(voltages)
    level = supply if mean > supply / 2 else 0.0
    drops = [(abs(volts - level), name, x, y) for name, x, y, volts in voltages if name in loads]
    if not drops:
        raise InputError(f"no instance of the power table has a voltage on {net}")

    # every instance belongs to its nearest tap
    regions = [[] for _ in taps]
    for drop in drops:
        index = min(range(len(taps)), key=lambda tap: math.dist(taps[tap][1:], drop[2:]))
        regions[index].append(drop)

    # the net's wires on each tap layer
    grids = {}
    for layer in {tap[0] for tap in taps}:
        grids[layer] = ([box for on, box, _ in wires if on == layer], density.Index())
        for box in grids[layer][0]:
            grids[layer][1].add(layer, box, ("grid", None))

    rows = []
    for number, tap in enumerate(taps):
        layer = tap[0]
        current, distance, held, square, sides = tap_current(segments, tap, *grids[layer])
        worst = max(regions[number], default=None)
        row = {"tap": number + 1, "layer": layer, "x_um": tap[1], "y_um": tap[2],
               "node_distance_um": distance, "nodes": held, "current_ma": current * 1e3,
               "current_load_ma": density.LOAD_SCALE * current * 1e3, "instances": len(regions[number]),
               "worst_drop_mv": worst[0] * 1e3 if worst else None,
               "worst_drop_pct": 100 * worst[0] / supply if worst else None,
               "worst_instance": worst[1] if worst else "",
               "worst_x_um": worst[2] if worst else None, "worst_y_um": worst[3] if worst else None,
               "on_wire": square is not None, "sides": sides}

        # landing on each side, at 1.25 times the workload
        limit = density.DERATING * limits.get(layer, math.nan)
        for side in SIDES:
            if side in sides:
                amperes, width = sides[side]
                load = density.LOAD_SCALE * amperes * 1e3
                row[f"{side}_ma"] = load
                row[f"{side}_width_um"] = width if width > 0 else None
                row[f"{side}_ratio"] = load / width / limit if width > 0 else None
        row["via_ma"] = density.LOAD_SCALE * sides.get("via", [0.0])[0] * 1e3

        # the chip's cut array on the tap pin
        own = [box for pin_net, pin_layer, box in pins if pin_net == net and pin_layer == layer and density.inside(tap[1:], box)]
        pad, basis = (max(own, key=lambda box: (box[2] - box[0]) * (box[3] - box[1])), "pin") if own else (None, "")
        if pad and max(pad[2] - pad[0], pad[3] - pad[1]) > PAD_ASPECT * min(pad[2] - pad[0], pad[3] - pad[1]):
            pad, basis = source_square([pad], tap[1:]), "square"
        if pad:
            columns, lines = via_array(pad, cut[1])
            row.update({"pad": basis, "pad_width_um": pad[2] - pad[0], "pad_height_um": pad[3] - pad[1],
                        "cut_columns": columns, "cut_rows": lines})
            if columns * lines:
                row["cut_ma"] = row["current_load_ma"] / (columns * lines)
                row["cut_ratio"] = row["cut_ma"] / (density.DERATING * cut[2])
        rows.append(row)
    return max(drops), rows


# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

def format_number(value, digits):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Static IR drop per rail and the figures at each tap.")
    parser.add_argument("--ir", required=True, help="folder of NET.voltage.csv and NET.current.csv")
    parser.add_argument("--power", required=True, help="instance power table of the same run")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] sources")
    parser.add_argument("--liberty", required=True, help="Liberty file of the power run's corner")
    parser.add_argument("--def", dest="def_file", required=True, help="final layout with the supply wires and pins")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the DC limits and cut rules")
    parser.add_argument("--out", required=True, help="folder for the hand-off tables")
    arguments = parser.parse_args()

    try:
        limit, taps, macro_mw = read_configuration(arguments.config)
        supply = density.read_supply(arguments.liberty)
        watts = density.read_power(arguments.power, macro_mw)
        total_power = sum(value for value in watts.values() if value > 0)
        loads = {name for name, value in watts.items() if value > 0}
        layers, limits, _ = density.read_technology(arguments.tech_lef)
        wires, pins = read_layout(arguments.def_file, set(taps))
        order = [name for name, _ in layers]
        results, cuts = {}, {}
        for net, net_taps in taps.items():
            for layer in {tap[0] for tap in net_taps}:
                above = [name for name, kind in layers[order.index(layer) + 1:] if kind == "CUT"] if layer in order else []
                if not above or above[0] not in limits or layer not in limits:
                    raise InputError(f"the technology LEF gives no cut layer above {layer}, or no DC limit for either")
                cuts[layer] = (above[0], read_cut_rules(arguments.tech_lef, above[0]), limits[above[0]])
            folder = Path(arguments.ir)
            segments = density.read_segments(folder / f"{net}.current.csv")
            voltages = read_voltages(folder / f"{net}.voltage.csv")
            results[net] = analyse_rail(net, segments, voltages, net_taps, supply, loads, wires[net], pins,
                                        cuts[net_taps[0][0]], limits)
    except InputError as error:
        print(f"signoff_ir_taps: FAIL, {error}")
        return 1

    # drop and current per tap
    faults = []
    expected_ma = 1e3 * total_power / supply
    table = []
    lines = [f"supply {supply:g} V, workload power {total_power * 1e3:.2f} mW, "
             f"load current {expected_ma:.2f} mA, limit {limit:g}% per rail", ""]
    header = f"{'rail':<5} {'tap':>3} {'layer':<10} {'x um':>9} {'y um':>8} {'mA':>8} {'1.25 x':>8} {'share':>6} " \
             f"{'cells':>6} {'worst mV':>9} {'worst %':>8}  worst instance"
    lines.append(header)
    lines.append("-" * len(header))
    for net, (worst, rows) in results.items():
        delivered = sum(row["current_ma"] for row in rows)
        drop_pct = 100 * worst[0] / supply
        for row in rows:
            share = 100 * row["current_ma"] / delivered if delivered else 0.0
            lines.append(f"{net:<5} {row['tap']:>3} {row['layer']:<10} {row['x_um']:>9.2f} {row['y_um']:>8.2f} "
                         f"{row['current_ma']:>8.3f} {row['current_load_ma']:>8.3f} {share:>5.1f}% {row['instances']:>6} "
                         f"{format_number(row['worst_drop_mv'], 2):>9} {format_number(row['worst_drop_pct'], 3):>8}  "
                         f"{row['worst_instance']}")
            table.append({"rail": net, **row, "share_pct": share, "rail_worst_drop_mv": worst[0] * 1e3,
                          "rail_worst_drop_pct": drop_pct})
            if row["node_distance_um"] > 10:
                faults.append(f"{net} tap {row['tap']} lies {row['node_distance_um']:.1f} um from the nearest node on {row['layer']}")
            if not row["on_wire"]:
                faults.append(f"{net} tap {row['tap']} lies on no wire or pin of {net} on {row['layer']}")
        lines.append(f"{net:<5} {'all':>3} {'':<10} {'':>9} {'':>8} {delivered:>8.3f} "
                     f"{density.LOAD_SCALE * delivered:>8.3f} {100.0:>5.1f}% "
                     f"{sum(row['instances'] for row in rows):>6} {worst[0] * 1e3:>9.2f} {drop_pct:>8.3f}  {worst[1]}")
        lines.append("")
        table.append({"rail": net, "tap": "all", "current_ma": delivered, "current_load_ma": density.LOAD_SCALE * delivered,
                      "share_pct": 100.0, "instances": sum(row["instances"] for row in rows),
                      "worst_drop_mv": worst[0] * 1e3, "worst_drop_pct": drop_pct, "worst_instance": worst[1],
                      "worst_x_um": worst[2], "worst_y_um": worst[3], "rail_worst_drop_mv": worst[0] * 1e3,
                      "rail_worst_drop_pct": drop_pct})

        # the taps must carry the whole load, or a tap was misread
        if abs(delivered - expected_ma) > TAP_BALANCE * expected_ma:
            faults.append(f"{net} taps deliver {delivered:.3f} mA, not the load's {expected_ma:.3f} mA")
        if drop_pct > limit:
            faults.append(f"{net} drops {worst[0] * 1e3:.2f} mV ({drop_pct:.3f}%) at {worst[1]}, over {limit:g}%")

    # landing and the chip's cut array per tap
    layer = next(iter(cuts))
    cut_layer, (cut_width, cut_spacing, cut_enclosure), cut_limit = cuts[layer]
    lines += [f"Tap landing and {cut_layer} array at {density.LOAD_SCALE:g} times the workload, against "
              f"{density.DERATING:g} times the DC limit",
              f"({density.DERATING * limits[layer]:g} mA/um on {layer}, {density.DERATING * cut_limit:g} mA per {cut_layer} cut). "
              f"The array is the largest that the tap pin holds",
              f"({cut_width:g} um cuts {cut_spacing:g} um apart, enclosed by {cut_enclosure:g} um). "
              f"Where the pin under a tap is a whole strap,",
              "the array is taken on a square of its width and is not judged.", ""]
    header = f"{'rail':<5} {'tap':>3} {'side':<6} {'um':>6} {'mA':>8} {'mA/um':>7} {'ratio':>6}   " \
             f"{'pad um':>18} {'cuts':>6} {'mA/cut':>7} {'ratio':>6}"
    lines += [header, "-" * len(header)]
    for net, (worst, rows) in results.items():
        for row in rows:
            sides = [side for side in SIDES if f"{side}_ma" in row]
            if "cut_columns" in row:
                array = f"{row['cut_columns']}x{row['cut_rows']}"
                pad = f"{row['pad']} {row['pad_width_um']:.2f}x{row['pad_height_um']:.2f}"
            else:
                array, pad = "-", "-"
            for number, side in enumerate(sides or ["-"]):
                width = row.get(f"{side}_width_um")
                ratio = row.get(f"{side}_ratio")
                start = f"{net:<5} {row['tap']:>3} {side:<6} {format_number(width, 2):>6} " \
                        f"{format_number(row.get(f'{side}_ma'), 3):>8} " \
                        f"{format_number(row[f'{side}_ma'] / width if width else None, 3):>7} {format_number(ratio, 3):>6}"
                end = f"   {pad:>18} {array:>6} {format_number(row.get('cut_ma'), 3):>7} " \
                      f"{format_number(row.get('cut_ratio'), 3):>6}" if number == 0 else ""
                lines.append(start + end)
                if side != "-" and ratio is None:
                    faults.append(f"{net} tap {row['tap']}: the current to the {side} lies on no wire of {row['layer']}")
                elif side != "-" and ratio > 1.0:
                    faults.append(f"{net} tap {row['tap']}: the landing to the {side} carries {row[f'{side}_ma']:.3f} mA, "
                                  f"{ratio:.2f} times the limit")
            if not sides:
                faults.append(f"{net} tap {row['tap']}: no current leaves the tap along {row['layer']}")
            if "cut_columns" not in row:
                faults.append(f"{net} tap {row['tap']} lies on no pin of {net}")
            elif row["pad"] != "pin":
                continue
            elif not row["cut_columns"] * row["cut_rows"]:
                faults.append(f"{net} tap {row['tap']}: the tap pin of {pad} um holds no {cut_layer} cut")
            elif row.get("cut_ratio", 0.0) > 1.0:
                faults.append(f"{net} tap {row['tap']}: a {array} {cut_layer} array carries {row['cut_ma']:.3f} mA per cut, "
                              f"{row['cut_ratio']:.2f} times the limit")
    lines.append("")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    columns = ["rail", "tap", "layer", "x_um", "y_um", "current_ma", "current_load_ma", "share_pct", "instances",
               "worst_drop_mv", "worst_drop_pct", "worst_instance", "worst_x_um", "worst_y_um", "rail_worst_drop_mv",
               "rail_worst_drop_pct"]
    columns += [f"{side}_{figure}" for side in SIDES for figure in ("width_um", "ma", "ratio")]
    columns += ["via_ma", "pad", "pad_width_um", "pad_height_um", "cut_columns", "cut_rows", "cut_ma", "cut_ratio"]
    with open(out / "ir_taps.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=columns, extrasaction="ignore")
        writer.writeheader()
        for row in table:
            writer.writerow({key: (f"{value:.6g}" if isinstance(value, float) else value) for key, value in row.items()})
    (out / "ir_taps.txt").write_text("\n".join(lines) + "\n")

    print("\n".join(lines))
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"signoff_ir_taps: FAIL, {len(faults)} faults")
        return 1
    print(f"signoff_ir_taps: PASS, tables in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
