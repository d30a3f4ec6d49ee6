#!/usr/bin/env python3
# ----------------------------------------------------------------------
# signoff_current_density.py: supply grid current density against derated limits
# ----------------------------------------------------------------------

import argparse
import csv
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

LOAD_SCALE = 1.25
DERATING = 0.5
BIN_UM = 20.0
TOLERANCE_UM = 0.01
BALANCE = 0.02
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------

def read_technology(path):
    text = read_text(path)
    layers, limits, vias = [], {}, {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1(?=\s)", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layers.append((name, kind.group(1)))
        if re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+(WIDTH|CUTAREA)", body):
            raise InputError(f"the DC limit of {name} is a table, which this check does not read")
        match = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body)
        if match:
            limits[name] = float(match.group(1))
    if not layers:
        raise InputError(f"{path} defines no routing or cut layer")

    # fixed vias: cut shapes by layer
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1(?=\s)", text, re.M | re.S):
        vias[name] = via_from_shapes(body, dict(layers))
    return layers, limits, vias


def via_from_shapes(body, kinds):
    cuts, layer = [], None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and kinds.get(layer) == "CUT":
            numbers = [float(value) for value in words[1:] if value not in ("(", ")")]
            cuts.append((layer, numbers[:4]))
    if not cuts or len({layer for layer, _ in cuts}) != 1:
        return None
    boxes = [box for _, box in cuts]
    return {"cut": cuts[0][0], "cuts": len(boxes),
            "box": (min(box[0] for box in boxes), min(box[1] for box in boxes),
                    max(box[2] for box in boxes), max(box[3] for box in boxes))}


def read_macro_pins(paths):
    macros = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1(?=\s)", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if not size or not kind:
                raise InputError(f"{path}: macro {name} lacks its SIZE or CLASS")
            shapes = []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
                if not re.search(r"\bUSE\s+(POWER|GROUND)\b", pin_body):
                    continue
                layer = None
                for line in pin_body.splitlines():
                    words = line.replace(";", " ").split()
                    if words and words[0] == "LAYER":
                        layer = words[1]
                    elif words and words[0] == "RECT" and layer:
                        shapes.append((pin, layer, tuple(float(value) for value in words[1:5])))
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "shapes": shapes,
                            "block": kind.group(1) == "BLOCK"}
    return macros


def orient(box, size, orientation):
    x1, y1, x2, y2 = box
    width, height = size
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }[orientation]
    (a, b), (c, d) = (turn(*corner) for corner in corners)
    return (min(a, c), min(b, d), max(a, c), max(b, d))


# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

def read_supply(liberty):
    match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", read_text(liberty))
    if not match:
        raise InputError(f"{liberty} states no nom_voltage")
    return float(match.group(1))


def read_macro_mw(path):
    try:
        configuration = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"cannot read {path}: {error}")
    macro_mw = configuration.get("power", {}).get("macro_mw", {})
    if not isinstance(macro_mw, dict) or not all(isinstance(value, (int, float)) for value in macro_mw.values()):
        raise InputError(f"power.macro_mw in {path} is not a table of numbers")
    return macro_mw


# The table leaves out the power that [power] macro_mw adds to each
# instance of a macro, which the IR run includes, so it is added here.
def read_power(path, macro_mw=None):
    watts = {}
    added = defaultdict(int)
    macro_mw = macro_mw or {}
    try:
        with open(path, newline="") as stream:
            rows = csv.DictReader(stream, delimiter="\t")
            if not rows.fieldnames or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
                raise InputError(f"{path} lacks the instance, cell and total_w columns")
            for number, row in enumerate(rows, start=2):
                try:
                    watts[row["instance"].replace("\\", "")] = float(row["total_w"]) + 1e-3 * macro_mw.get(row["cell"], 0.0)
                except (TypeError, ValueError):
                    raise InputError(f"{path} line {number} cannot be read")
                if row["cell"] in macro_mw:
                    added[row["cell"]] += 1
    except OSError as error:
        raise InputError(f"cannot read the instance power: {error}")
    for cell in macro_mw:
        if not added[cell]:
            raise InputError(f"macro_mw names {cell}, which no instance of {path} is")
    if sum(value for value in watts.values() if value > 0) <= 0:
        raise InputError(f"{path} gives no power")
    return watts


# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

def def_section(text, name, required=True):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        if required:
            raise InputError(f"the DEF has no whole {name} section")
        return ""
    return match.group(1)


def read_def_vias(section, units, kinds):
    vias = {}
    for statement in re.split(r";\s*\n", section):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", statement)
        if rowcol:
            cut_size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", statement)
            spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", statement)
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            origin = re.search(r"\+\s*ORIGIN\s+(-?\d+)\s+(-?\d+)", statement)
            if not (cut_size and spacing and layers):
                raise InputError(f"the DEF via {name} lacks its cut size, spacing or layers")
            rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
            width = (columns * int(cut_size.group(1)) + (columns - 1) * int(spacing.group(1))) / units
            height = (rows * int(cut_size.group(2)) + (rows - 1) * int(spacing.group(2))) / units
            shift = (int(origin.group(1)) / units, int(origin.group(2)) / units) if origin else (0.0, 0.0)
            vias[name] = {"cut": layers.group(2), "cuts": rows * columns,
                          "box": (shift[0] - width / 2, shift[1] - height / 2, shift[0] + width / 2, shift[1] + height / 2)}
            continue
        cuts = []
        for layer, *numbers in re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            if kinds.get(layer) == "CUT":
                cuts.append([int(value) / units for value in numbers])
        if not cuts:
            raise InputError(f"the DEF via {name} has no cut that this check can read")
        vias[name] = {"cut": [layer for layer, *_ in re.findall(r"\+\s*RECT\s+(\S+)", statement) if kinds.get(layer) == "CUT"][0],
                      "cuts": len(cuts),
                      "box": (min(box[0] for box in cuts), min(box[1] for box in cuts),
                              max(box[2] for box in cuts), max(box[3] for box in cuts))}
    return vias


def read_special_wires(section, units, nets):
    wires, placed_vias, pin_names = defaultdict(list), defaultdict(list), defaultdict(set)
    for statement in re.split(r";\s*\n", section):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        net = statement.split()[1]
        if net not in nets:
            continue
        pin_names[net] = set(re.findall(r"\(\s*\*\s+(\S+)\s*\)", statement.split("+")[0]))

        # paths with their width, and vias at their last point
        for piece in re.split(r"\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b", statement)[1:]:
            tokens = re.findall(r"[()]|[^\s()]+", piece)
            if len(tokens) < 2 or not tokens[1].isdigit():
                continue
            layer, width = tokens[0], int(tokens[1]) / units
            points, position = [], 2
            while position < len(tokens):
                token = tokens[position]
                if token == "+":
                    position += 3
                elif token == "(":
                    closing = tokens.index(")", position)
                    values = tokens[position + 1:closing]
                    x = points[-1][0] if values[0] == "*" else int(values[0]) / units
                    y = points[-1][1] if values[1] == "*" else int(values[1]) / units
                    points.append((x, y))
                    position = closing + 1
                else:
                    if points:
                        placed_vias[net].append((token, points[-1]))
                    position += 1
            half = width / 2
            for first, second in zip(points, points[1:]):
                box = (min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                       max(first[0], second[0]) + half, max(first[1], second[1]) + half)
                wires[net].append((layer, box, "grid"))

        for layer, *numbers in re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            values = [int(value) / units for value in numbers]
            wires[net].append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                       max(values[0], values[2]), max(values[1], values[3])), "grid"))
    return wires, placed_vias, pin_names


def read_supply_pins(section, units, nets, wires):
    pins = []
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
            "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    for statement in re.split(r";\s*\n", section):
        statement = statement.strip()
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        if not statement.startswith("-") or not net or net.group(1) not in nets:
            continue
        for port in re.split(r"\+\s*PORT\b", statement):
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            shapes = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+|\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)*"
                                r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not shapes:
                continue
            if not place or place.group(3) not in turn:
                raise InputError(f"a pin of {net.group(1)} is not placed")
            origin = (int(place.group(1)), int(place.group(2)))
            for layer, *numbers in shapes:
                corners = [turn[place.group(3)](int(numbers[0]), int(numbers[1])), turn[place.group(3)](int(numbers[2]), int(numbers[3]))]
                xs = [(corner[0] + origin[0]) / units for corner in corners]
                ys = [(corner[1] + origin[1]) / units for corner in corners]
                wires[net.group(1)].append((layer, (min(xs), min(ys), max(xs), max(ys)), "grid"))
                pins.append((net.group(1), layer, (min(xs), min(ys), max(xs), max(ys))))
    return pins


def read_macro_instances(section, units, macros):
    placed = []
    for statement in re.split(r";\s*\n", section):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        words = statement.split()
        if words[2] not in macros:
            continue
        match = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not match or match.group(3) not in ORIENTATIONS:
            raise InputError(f"the macro {words[1]} is not placed")
        placed.append((words[1], words[2], int(match.group(1)) / units, int(match.group(2)) / units, match.group(3)))
    return placed


class Index:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, layer, box, item, margin=1.0):
        for column in range(math.floor((box[0] - margin) / BIN_UM), math.floor((box[2] + margin) / BIN_UM) + 1):
            for row in range(math.floor((box[1] - margin) / BIN_UM), math.floor((box[3] + margin) / BIN_UM) + 1):
                self.bins[(layer, column, row)].append((box, item))

    def at(self, layer, point):
        return self.bins.get((layer, math.floor(point[0] / BIN_UM), math.floor(point[1] / BIN_UM)), [])


def inside(point, box, margin=TOLERANCE_UM):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


# ----------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------

def read_segments(path):
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if not header or len(header) != 7 or "Current" not in header[6]:
                raise InputError(f"{path} does not start with the seven columns of a segment table")
            segments = []
            for number, row in enumerate(rows, start=2):
                try:
                    segments.append(((row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5])), float(row[6])))
                except (IndexError, ValueError):
                    raise InputError(f"{path} line {number} cannot be read: {','.join(row)[:80]}")
                if not math.isfinite(segments[-1][2]):
                    raise InputError(f"{path} line {number} gives the current {row[6]}")
    except OSError as error:
        raise InputError(f"cannot read the segments: {error}")
    if not segments:
        raise InputError(f"{path} holds no segment")
    return segments


def spans(box, horizontal):
    if horizontal:
        return (box[0], box[2]), (box[1], box[3])
    return (box[1], box[3]), (box[0], box[2])


def cross_section(shapes, box, first, second, horizontal):
    # width across the wire and the shapes running along it
    low, high = sorted((first[0], second[0]) if horizontal else (first[1], second[1]))
    pieces = []
    for other, item in shapes:
        if not isinstance(item, tuple):
            continue
        along, across = spans(other, horizontal)
        if along[1] - along[0] >= across[1] - across[0] and along[0] - TOLERANCE_UM <= low and high <= along[1] + TOLERANCE_UM:
            pieces.append(across)
    start, end = spans(box, horizontal)[1]
    grown = True
    while grown:
        grown = False
        for piece_start, piece_end in pieces:
            if piece_start <= end + TOLERANCE_UM and piece_end >= start - TOLERANCE_UM and (piece_start < start or piece_end > end):
                start, end, grown = min(start, piece_start), max(end, piece_end), True
    return end - start


def on_rail(index, layer, point, rail):
    # in a cell pin that touches the rail
    for box, item in index.at(layer, point):
        if isinstance(item, tuple) and item[0] == "cell pin" and inside(point, box) \
                and box[0] <= rail[2] + TOLERANCE_UM and box[2] >= rail[0] - TOLERANCE_UM \
                and box[1] <= rail[3] + TOLERANCE_UM and box[3] >= rail[1] - TOLERANCE_UM:
            return True
    return False


def conductor(index, layer, first, second):
    middle = ((first[0] + second[0]) / 2, (first[1] + second[1]) / 2)
    shapes = [(box, item) for box, item in index.at(layer, middle) if isinstance(item, tuple)]
    horizontal = abs(first[1] - second[1]) <= abs(first[0] - second[0])

    # a grid wire holding both ends
    holding = [(box, item) for box, item in shapes if inside(first, box) and inside(second, box)]
    grid = [box for box, item in holding if item[0] == "grid"]
    if grid:
        box = max(grid, key=lambda box: box[2] - box[0] if horizontal else box[3] - box[1])
        return cross_section(shapes, box, first, second, horizontal), "grid", None

    # A cell's supply pin is a bar drawn on the rail in the same Metal1, so
    # the two are one conductor, with the pin's fingers as dead ends. The
    # solver puts nodes inside the pins into the rail's chain, so a segment
    # through them carries rail current and is judged against the rail and
    # the pin bars together.
    for box, item in shapes:
        if item[0] != "grid":
            continue
        along_rail = box[2] - box[0] >= box[3] - box[1]
        start, end = spans(box, along_rail)[0]
        along = sorted(point[0] if along_rail else point[1] for point in (first, second))
        if along[0] < start - TOLERANCE_UM or along[1] > end + TOLERANCE_UM:
            continue
        if all(inside(point, box) or on_rail(index, layer, point, box) for point in (first, second)):
            return cross_section(shapes, box, first, second, along_rail), "rail+pin", None

    # a cell or macro pin holding both ends
    if holding:
        box, item = max(holding, key=lambda entry: entry[0][2] - entry[0][0] if horizontal else entry[0][3] - entry[0][1])
        return cross_section(shapes, box, first, second, horizontal), item[0], item[1]

    # A join between two shapes takes the grid wire's width where it
    # touches the grid, else the narrower pin's.
    ends = []
    for point in (first, second):
        found = [(min(box[2] - box[0], box[3] - box[1]), item[0], item[1]) for box, item in index.at(layer, point)
                 if isinstance(item, tuple) and inside(point, box)]
        if not found:
            return None
        grid = [entry for entry in found if entry[1] == "grid"]
        ends.append(max(grid or found))
    grid = [end for end in ends if end[1] == "grid"]
    return min(grid or ends)


def via_cuts(index, cut, first, second):
    for point in (second, first):
        for box, via in index.at(cut, point):
            if isinstance(via, dict) and inside(point, box, 0.5):
                return via
    return None


def judge(worst, counts, key, ratio, density, unit, milliamperes, where):
    counts[key] += 1
    if key not in worst or ratio > worst[key][0]:
        worst[key] = (ratio, density, unit, milliamperes, where)


def bar_at(index, node):
    for box, item in index.at(node[0], node[1:]):
        if isinstance(item, tuple) and item[0] == "macro pin" and inside(node[1:], box):
            return item[1]
    return None


# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Supply grid current density at 1.25 times the workload against half the DC limit.")
    parser.add_argument("--ir", required=True, help="folder of NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF")
    parser.add_argument("--power", required=True, help="instance power table of the same run")
    parser.add_argument("--liberty", required=True, help="Liberty file of the power run's corner")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] macro_mw")
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        layers, limits, lef_vias = read_technology(arguments.tech_lef)
        kinds = dict(layers)
        order = [name for name, _ in layers]
        macros = read_macro_pins(arguments.lef)
        watts = read_power(arguments.power, read_macro_mw(arguments.config))
        supply = read_supply(arguments.liberty)
        text = read_text(arguments.def_file)
        units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units_match:
            raise InputError("the DEF states no units")
        units = float(units_match.group(1))
        def_vias = {**lef_vias, **read_def_vias(def_section(text, "VIAS", required=False), units, kinds)}
        wires, placed_vias, pin_names = read_special_wires(def_section(text, "SPECIALNETS"), units, set(arguments.net))
        read_supply_pins(def_section(text, "PINS"), units, set(arguments.net), wires)
        instances = read_macro_instances(def_section(text, "COMPONENTS"), units, macros)
        segments = {net: read_segments(Path(arguments.ir) / f"{net}.current.csv") for net in arguments.net}
    except InputError as error:
        print(f"signoff_current_density: FAIL, {error}")
        return 1

    faults = []
    for net in arguments.net:
        if not wires[net]:
            faults.append(f"the DEF has no special wires of {net}")
    for layer in order:
        if layer not in limits and any(layer == wire[0] for net in arguments.net for wire in wires[net]):
            faults.append(f"the technology LEF sets no DC limit for {layer}")

    # worst ratio per net, layer and kind
    worst, counts = {}, defaultdict(int)
    unmatched = defaultdict(int)
    macro_nets, via_current, unpowered = set(), defaultdict(float), defaultdict(int)
    landings, bar_segments, bar_ratio = defaultdict(int), defaultdict(int), defaultdict(float)
    for net in arguments.net:
        index = Index()
        for layer, box, kind in wires[net]:
            index.add(layer, box, (kind, None))
        for name, master, x, y, orientation in instances:
            kind = "macro pin" if macros[master]["block"] else "cell pin"
            narrowest = {}
            for pin, layer, box in macros[master]["shapes"]:
                if pin not in pin_names[net]:
                    continue
                narrowest[layer] = min(narrowest.get(layer, math.inf), box[2] - box[0], box[3] - box[1])
                placed_box = orient(box, macros[master]["size"], orientation)
                moved = (placed_box[0] + x, placed_box[1] + y, placed_box[2] + x, placed_box[3] + y)
                index.add(layer, moved, (kind, (name.replace("\\", ""), layer, moved)))
                if kind == "macro pin":
                    macro_nets.add((name.replace("\\", ""), net))

            # All of a cell's own current is put through its narrowest
            # supply shape, which bounds every finger.
            if kind == "cell pin" and narrowest:
                if name.replace("\\", "") not in watts:
                    unpowered[net] += 1
                    continue
                for layer, width in narrowest.items():
                    milliamperes = LOAD_SCALE * 1e3 * max(watts[name.replace("\\", "")], 0.0) / supply
                    if layer in limits and width > 0:
                        judge(worst, counts, (net, layer, "cell own"), milliamperes / width / (DERATING * limits[layer]),
                              milliamperes / width, "mA/um", milliamperes, f"{width:.2f} um wide, {name} ({master})")
        for via, point in placed_vias[net]:
            if via not in def_vias or def_vias[via] is None:
                faults.append(f"{net} places the via {via}, which neither the DEF nor the LEF defines")
                continue
            definition = def_vias[via]
            box = definition["box"]
            index.add(definition["cut"], (box[0] + point[0], box[1] + point[1], box[2] + point[0], box[3] + point[1]), definition)

        for first, second, amperes in segments[net]:
            milliamperes = LOAD_SCALE * amperes * 1e3
            owner = None
            if first[0] == second[0]:
                layer = first[0]
                found = conductor(index, layer, first[1:], second[1:])
                if not found:
                    unmatched[(net, layer)] += 1
                    continue
                width, kind, owner = found
                if width <= 0:
                    faults.append(f"{net} has a wire of no width on {layer} at ({first[1]:g}, {first[2]:g})")
                    continue
                density, unit = milliamperes / width, "mA/um"
                where = f"{width:.2f} um wide at ({first[1]:.2f}, {first[2]:.2f})-({second[1]:.2f}, {second[2]:.2f})"
            else:
                low, high = sorted((order.index(first[0]), order.index(second[0]))) if first[0] in order and second[0] in order else (None, None)
                cuts = [name for name in order[low + 1:high] if kinds[name] == "CUT"] if low is not None else []
                if len(cuts) != 1:
                    faults.append(f"{net} has a via between {first[0]} and {second[0]}, which are not adjacent metals")
                    continue
                layer = cuts[0]
                via = via_cuts(index, layer, first[1:], second[1:])
                if not via:
                    unmatched[(net, layer)] += 1
                    continue
                kind = "via"
                density, unit = milliamperes / via["cuts"], "mA/cut"
                where = f"{via['cuts']} cuts at ({second[1]:.2f}, {second[2]:.2f})"
                for bar in {bar_at(index, first), bar_at(index, second)} - {None}:
                    via_current[(bar[0], net)] += amperes
                    landings[(net, bar)] += 1
            if layer not in limits:
                faults.append(f"the technology LEF sets no DC limit for {layer}")
                continue
            ratio = density / (DERATING * limits[layer])
            judge(worst, counts, (net, layer, kind), ratio, density, unit, milliamperes, where)
            if kind == "macro pin":
                bar_segments[(net, owner)] += 1
                bar_ratio[(owner[0], net)] = max(bar_ratio[(owner[0], net)], ratio)

    for net, count in sorted(unpowered.items()):
        faults.append(f"{count} cells on {net} have no row in the power table")
    for (net, layer), count in sorted(unmatched.items()):
        faults.append(f"{count} segments of {net} on {layer} lie on no wire, via or pin of the layout")

    lines = [f"current at {LOAD_SCALE:g} times the workload, limit {DERATING:g} times the technology LEF's DC limit", ""]
    header = f"{'net':<5} {'layer':<10} {'kind':<10} {'items':>7} {'mA':>8} {'density':>9} {'unit':<7} {'limit':>6} {'ratio':>6}  worst at"
    lines += [header, "-" * len(header)]
    rows = []
    for (net, layer, kind), (ratio, density, unit, milliamperes, where) in sorted(worst.items(), key=lambda entry: (entry[0][0], order.index(entry[0][1]), entry[0][2])):
        limit = DERATING * limits[layer]
        count = counts[(net, layer, kind)]
        lines.append(f"{net:<5} {layer:<10} {kind:<10} {count:>7} {milliamperes:>8.3f} {density:>9.3f} {unit:<7} {limit:>6.2f} {ratio:>6.3f}  {where}")
        rows.append({"net": net, "layer": layer, "kind": kind, "items": count, "worst_ma": f"{milliamperes:.6g}",
                     "density": f"{density:.6g}", "unit": unit, "limit": f"{limit:g}", "ratio": f"{ratio:.4f}", "at": where})
        if ratio > 1.0:
            faults.append(f"{net} {layer} {kind}: {density:.3f} {unit} is {ratio:.2f} times the limit of {limit:g}, {where}")
    if not any(kind == "grid" for _, _, kind in worst):
        faults.append("no segment of the grid was judged")
    lines += ["", "Rail+pin rows are Metal1 segments that pass through the cells' supply pins, judged against the",
              "rail and pin bars together. Cell own rows put each cell's own current through its narrowest",
              "supply pin shape. Macro pin rows are the macros' own supply bars."]

    # Current that a macro's bars carry from one strap to another crosses
    # its vias twice, and its own draw once. A bar can pass current only
    # between two vias.
    lines += ["", "Macro bars at the workload. The pass-through is half of the current through the vias into a",
              "macro's bars less its own draw. Where it exceeds the draw, every bar with two or more vias must",
              "have segments judged above, none over the limit.", ""]
    header = f"{'net':<5} {'draw mA':>8} {'vias mA':>8} {'pass mA':>8} {'bars':>5} {'unjudged':>8} {'ratio':>6}  {'rule':<11} macro"
    lines += [header, "-" * len(header)]
    macro_rows = []
    for macro, net in sorted(macro_nets, key=lambda entry: (entry[1], entry[0])):
        if macro not in watts:
            faults.append(f"the power table has no row for {macro}")
            continue
        draw = 1e3 * max(watts[macro], 0.0) / supply
        through = 1e3 * via_current[(macro, net)]
        passing = (through - draw) / 2
        fed = [bar for (on, bar), count in landings.items() if on == net and bar[0] == macro and count >= 2]
        unjudged = sum(1 for bar in fed if not bar_segments[(net, bar)])
        ratio = bar_ratio[(macro, net)]
        if through < draw * (1 - BALANCE) - 1e-6:
            rule = "short"
            faults.append(f"the vias into the {net} bars of {macro} carry {through:.4f} mA, less than its own draw of {draw:.4f} mA")
        elif passing <= draw:
            rule = "own draw"
        elif unjudged:
            rule = "unjudged"
            faults.append(f"{macro} passes {passing:.3f} mA of {net} through {unjudged} bars that no segment covers")
        elif ratio > 1.0:
            rule = "over limit"
            faults.append(f"{macro} passes {passing:.3f} mA of {net} through bars at {ratio:.2f} times the limit")
        else:
            rule = "bars judged"
        lines.append(f"{net:<5} {draw:>8.4f} {through:>8.3f} {passing:>8.3f} {len(fed):>5} {unjudged:>8} {ratio:>6.3f}  {rule:<11} {macro}")
        macro_rows.append({"net": net, "macro": macro, "draw_ma": f"{draw:.6g}", "vias_ma": f"{through:.6g}",
                           "pass_ma": f"{passing:.6g}", "fed_bars": len(fed), "unjudged_bars": unjudged,
                           "bar_ratio": f"{ratio:.4f}", "rule": rule})

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "current_density.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=["net", "layer", "kind", "items", "worst_ma", "density", "unit", "limit", "ratio", "at"])
        writer.writeheader()
        writer.writerows(rows)
    with open(out / "macro_bars.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=["net", "macro", "draw_ma", "vias_ma", "pass_ma", "fed_bars", "unjudged_bars",
                                                    "bar_ratio", "rule"])
        writer.writeheader()
        writer.writerows(macro_rows)
    (out / "current_density.txt").write_text("\n".join(lines) + "\n")

    print("\n".join(lines))
    faults = list(dict.fromkeys(faults))
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"signoff_current_density: FAIL, {len(faults)} faults")
        return 1
    print(f"signoff_current_density: PASS, worst ratio {max(entry[0] for entry in worst.values()):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
