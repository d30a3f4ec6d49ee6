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
from pathlib import Path

NODE_TOLERANCE_UM = 0.5
TAP_BALANCE = 0.02


class InputError(Exception):
    pass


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
    return float(limit), taps


def read_supply(liberty):
    try:
        match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", Path(liberty).read_text())
    except OSError as error:
        raise InputError(f"cannot read the Liberty file: {error}")
    if not match:
        raise InputError(f"{liberty} states no nom_voltage")
    return float(match.group(1))


def read_segments(path):
    segments = []
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if not header or len(header) != 7 or "Current" not in header[6]:
                raise InputError(f"{path} does not start with the seven columns of a segment table")
            for number, row in enumerate(rows, start=2):
                try:
                    first = (row[0], float(row[1]), float(row[2]))
                    second = (row[3], float(row[4]), float(row[5]))
                    current = float(row[6])
                except (IndexError, ValueError):
                    raise InputError(f"{path} line {number} cannot be read: {','.join(row)[:80]}")
                if not math.isfinite(current):
                    raise InputError(f"{path} line {number} gives the current {row[6]}")
                segments.append((first, second, current))
    except OSError as error:
        raise InputError(f"cannot read the segments: {error}")
    if not segments:
        raise InputError(f"{path} holds no segment")
    return segments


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


def read_power(path):
    total, loads = 0.0, set()
    try:
        with open(path, newline="") as stream:
            rows = csv.DictReader(stream, delimiter="\t")
            if not rows.fieldnames or not {"instance", "total_w"} <= set(rows.fieldnames):
                raise InputError(f"{path} lacks the instance and total_w columns")
            for number, row in enumerate(rows, start=2):
                try:
                    watts = float(row["total_w"])
                except (TypeError, ValueError):
                    raise InputError(f"{path} line {number} cannot be read")
                if watts > 0:
                    total += watts
                    loads.add(row["instance"].replace("\\", ""))
    except OSError as error:
        raise InputError(f"cannot read the instance power: {error}")
    if total <= 0:
        raise InputError(f"{path} gives no power")
    return total, loads


# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

def tap_current(segments, tap):
    layer, x, y = tap
    nodes = {(node[1], node[2]) for segment in segments for node in segment[:2] if node[0] == layer}
    if not nodes:
        raise InputError(f"no node of the grid lies on {layer}")
    nearest = min(math.dist(node, (x, y)) for node in nodes)
    reach = max(nearest, NODE_TOLERANCE_UM) + 1e-6
    held = {(layer, *node) for node in nodes if math.dist(node, (x, y)) <= reach}

    # current leaving the held nodes
    current = 0.0
    for first, second, amperes in segments:
        if (first in held) != (second in held):
            current += amperes
    return current, nearest, len(held)


def analyse_rail(net, segments, voltages, taps, supply, loads):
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

    rows = []
    for index, tap in enumerate(taps):
        current, distance, held = tap_current(segments, tap)
        worst = max(regions[index], default=None)
        rows.append({"tap": index + 1, "layer": tap[0], "x_um": tap[1], "y_um": tap[2],
                     "node_distance_um": distance, "nodes": held, "current_ma": current * 1e3,
                     "instances": len(regions[index]),
                     "worst_drop_mv": worst[0] * 1e3 if worst else None,
                     "worst_drop_pct": 100 * worst[0] / supply if worst else None,
                     "worst_instance": worst[1] if worst else "",
                     "worst_x_um": worst[2] if worst else None, "worst_y_um": worst[3] if worst else None})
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
    parser.add_argument("--out", required=True, help="folder for the hand-off tables")
    arguments = parser.parse_args()

    try:
        limit, taps = read_configuration(arguments.config)
        supply = read_supply(arguments.liberty)
        total_power, loads = read_power(arguments.power)
        results = {}
        for net, net_taps in taps.items():
            folder = Path(arguments.ir)
            segments = read_segments(folder / f"{net}.current.csv")
            voltages = read_voltages(folder / f"{net}.voltage.csv")
            results[net] = analyse_rail(net, segments, voltages, net_taps, supply, loads)
    except InputError as error:
        print(f"signoff_ir_taps: FAIL, {error}")
        return 1

    faults = []
    expected_ma = 1e3 * total_power / supply
    table = []
    lines = [f"supply {supply:g} V, workload power {total_power * 1e3:.2f} mW, "
             f"load current {expected_ma:.2f} mA, limit {limit:g}% per rail", ""]
    header = f"{'rail':<5} {'tap':>3} {'layer':<10} {'x um':>9} {'y um':>8} {'mA':>8} {'share':>6} " \
             f"{'cells':>6} {'worst mV':>9} {'worst %':>8}  worst instance"
    lines.append(header)
    lines.append("-" * len(header))
    for net, (worst, rows) in results.items():
        delivered = sum(row["current_ma"] for row in rows)
        for row in rows:
            share = 100 * row["current_ma"] / delivered if delivered else 0.0
            lines.append(f"{net:<5} {row['tap']:>3} {row['layer']:<10} {row['x_um']:>9.2f} {row['y_um']:>8.2f} "
                         f"{row['current_ma']:>8.3f} {share:>5.1f}% {row['instances']:>6} "
                         f"{format_number(row['worst_drop_mv'], 2):>9} {format_number(row['worst_drop_pct'], 3):>8}  "
                         f"{row['worst_instance']}")
            table.append({"rail": net, **row, "share_pct": share})
            if row["node_distance_um"] > 10:
                faults.append(f"{net} tap {row['tap']} lies {row['node_distance_um']:.1f} um from the nearest node on {row['layer']}")
        drop_pct = 100 * worst[0] / supply
        lines.append(f"{net:<5} {'all':>3} {'':<10} {'':>9} {'':>8} {delivered:>8.3f} {100.0:>5.1f}% "
                     f"{sum(row['instances'] for row in rows):>6} {worst[0] * 1e3:>9.2f} {drop_pct:>8.3f}  {worst[1]}")
        lines.append("")
        table.append({"rail": net, "tap": "all", "current_ma": delivered, "share_pct": 100.0,
                      "instances": sum(row["instances"] for row in rows), "worst_drop_mv": worst[0] * 1e3,
                      "worst_drop_pct": drop_pct, "worst_instance": worst[1], "worst_x_um": worst[2], "worst_y_um": worst[3]})

        # the taps must carry the whole load, or a tap was misread
        if abs(delivered - expected_ma) > TAP_BALANCE * expected_ma:
            faults.append(f"{net} taps deliver {delivered:.3f} mA, not the load's {expected_ma:.3f} mA")
        if drop_pct > limit:
            faults.append(f"{net} drops {worst[0] * 1e3:.2f} mV ({drop_pct:.3f}%) at {worst[1]}, over {limit:g}%")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    columns = ["rail", "tap", "layer", "x_um", "y_um", "current_ma", "share_pct", "instances", "worst_drop_mv",
               "worst_drop_pct", "worst_instance", "worst_x_um", "worst_y_um"]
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
