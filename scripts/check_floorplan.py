#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py: placed layout against floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# Utilization of cells and macros over the core. The outline is sized
# for 53% from the synthesized netlist with its scan flops, and placement
# adds port, fanout and slew buffers, so up to 3 points above that are
# expected. Below 51% the outline was sized from another netlist.
UTILIZATION_BAND = (51.0, 56.0)

HALO_UM = 10.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TURNED = {"W": "east", "FW": "east", "E": "west", "FE": "west"}
CLK_CHAINS = 8


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        if not match and name in ("COMPONENTS", "PINS", "NETS"):
            raise ValueError(f"the DEF has no whole {name} section")
        found[name] = match.group(1) if match else ""
    return found


def statements(section):
    return [part.strip() for part in re.split(r";\s*\n", section) if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * max(step_x, 1)) / units, y / units + 1e-3))
    parts = sections(text)

    components = {}
    for statement in statements(parts["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", statement, re.S)
        if not match:
            raise SystemExit(f"check_floorplan: cannot read the component '{statement[:80]}'")
        name, master, x, y, orientation = match.groups()
        components[name] = (master, float(x) / units, float(y) / units, orientation)

    pins = {}
    for statement in statements(parts["PINS"]):
        name = statement.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[name] = (layer.group(1) if layer else None,
                      (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
                      use.group(1) if use else "SIGNAL")

    nets = {}
    for statement in statements(parts["NETS"]):
        name = statement.split()[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        nets[name] = connections

    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "text": text, "specialnets": parts["SPECIALNETS"], "blockages": parts["BLOCKAGES"]}


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def placed_box(component, sizes):
    master, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_utilization(design, sizes, faults):
    rows = design["rows"]
    if not rows:
        faults.append("the DEF has no rows")
        return None
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[1] for row in rows))
    row_height = min(sizes[master][1] for master, *_ in design["components"].values() if master.startswith("sg13g2_"))
    core = (core[0], core[1], core[2], core[3] + row_height)
    area = 0.0
    for master, *_ in design["components"].values():
        if master not in sizes:
            faults.append(f"no LEF size for {master}")
            return None
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    if not UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1]:
        faults.append(f"utilization {utilization:.1f}% lies outside {UTILIZATION_BAND[0]:g} to {UTILIZATION_BAND[1]:g}%")
    return utilization, core


def check_macros(design, sizes, faults):
    macros = {name: component for name, component in design["components"].items() if component[0].startswith("RM_IHPSG13_")}
    if len(macros) != 13:
        faults.append(f"{len(macros)} SRAM macros, not 13")
    for name, component in sorted(macros.items()):
        orientation = component[3]
        if orientation not in TURNED:
            faults.append(f"macro {name} is placed {orientation}, not turned 90 degrees")
            continue

        # keep-out on the pin side: no row in the halo beside the pins
        left, bottom, right, top = placed_box(component, sizes)
        if TURNED[orientation] == "east":
            band = (right, bottom, right + HALO_UM - 0.01, top)
        else:
            band = (left - HALO_UM + 0.01, bottom, left, top)
        for row in design["rows"]:
            if row[0] < band[2] and band[0] < row[2] and band[1] <= row[1] < band[3]:
                faults.append(f"macro {name} has rows within {HALO_UM:g} um of its {TURNED[orientation]} pin edge")
                break
    return len(macros)


def check_pins(design, pin_file, faults):
    left, bottom, right, top = design["die"]
    listed = {}
    for line in Path(pin_file).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) < 4 or words[0] not in ("north", "south", "east", "west"):
            faults.append(f"cannot read the pin file line '{line}'")
            continue
        edge = words[0]
        order = []
        for pattern in words[3:]:
            expression = re.compile(re.escape(pattern).replace(r"\*", r"\d+") + "$")
            names = [name for name in design["pins"] if expression.match(name)]
            if not names:
                faults.append(f"{pattern} of the pin file matches no pin")
            names.sort(key=lambda name: int(re.search(r"\[(\d+)\]$", name).group(1)) if name.endswith("]") else 0)
            order += names
        positions = []
        for name in order:
            listed[name] = edge
            layer, place, _ = design["pins"][name]
            if place is None:
                faults.append(f"pin {name} is not placed")
                continue
            x, y = place
            sides = {"north": abs(y - top), "south": abs(y - bottom), "west": abs(x - left), "east": abs(x - right)}
            if min(sides, key=sides.get) != edge or sides[edge] > 1.0:
                faults.append(f"pin {name} lies at ({x:.2f}, {y:.2f}), not on the {edge} edge")
            positions.append(x if edge in ("north", "south") else y)
        if positions != sorted(positions):
            faults.append(f"the pins {words[3]} .. {words[-1]} are out of order along the {edge} edge")

    for name, (layer, _, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        if name not in listed:
            faults.append(f"pin {name} is not in the pin file")
        if layer not in SIGNAL_LAYERS:
            faults.append(f"pin {name} is on {layer}, not on Metal1 to Metal5")
    return len(listed)


def check_scan(design, faults):
    components, nets = design["components"], design["nets"]
    sinks = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            sinks.setdefault(net, []).append((instance, pin))
    output_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if pin in ("Q", "X"):
                output_net[instance] = net

    def next_flops(net, depth=0):
        found, ports = [], []
        for instance, pin in sinks.get(net, []):
            if instance == "PIN":
                ports.append(pin)
            elif pin == "SCD":
                found.append(instance)
            elif pin == "A" and components[instance][0].startswith("sg13g2_buf_") and depth < 8 and instance in output_net:
                more, more_ports = next_flops(output_net[instance], depth + 1)
                found += more
                ports += more_ports
        return found, ports

    scan_flops = {name for name, component in components.items() if component[0].startswith("sg13g2_sdf")}
    if not scan_flops:
        faults.append("the layout holds no scan flops")
        return {}
    chains = {}
    seen = set()
    starts = [f"scan_in[{index}]" for index in range(CLK_CHAINS)] + ["scan_tck_in"]
    for start in starts:
        end = start.replace("_in", "_out")
        length, net, last = 0, start, None
        while True:
            flops, ports = next_flops(net)
            if end in ports and not flops:
                break
            if len(flops) != 1:
                faults.append(f"chain {start} breaks after {length} flops ({len(flops)} scan inputs follow)")
                length = None
                break
            last = flops[0]
            if last in seen:
                faults.append(f"chain {start} meets {last} a second time")
                length = None
                break
            seen.add(last)
            length += 1
            if last not in output_net:
                faults.append(f"chain {start} ends at {last}, which drives nothing")
                length = None
                break
            net = output_net[last]
        if length is not None and last is not None and re.search(r"\.stage1(\$|$)", last.replace("\\", "")):
            faults.append(f"chain {start} ends on the synchronizer first stage {last}")
        chains[start] = length

    lengths = [chains[f"scan_in[{index}]"] for index in range(CLK_CHAINS)]
    if None not in lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"clk chains are not balanced to within one flop: {lengths}")
    if scan_flops - seen and None not in chains.values():
        faults.append(f"{len(scan_flops - seen)} scan flops lie on no chain, such as {sorted(scan_flops - seen)[0]}")
    return chains


def check_layers(design, routing_file, faults):
    if re.search(r"\bTopMetal2\b", design["text"]):
        faults.append("the layout draws on TopMetal2")
    settings = Path(routing_file).read_text()
    match = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", settings)
    if not match:
        faults.append(f"{routing_file} sets no signal routing layers")
        return None
    for layer in match.groups():
        if layer not in SIGNAL_LAYERS:
            faults.append(f"signal routing reaches {layer}, beyond Metal1 to Metal5")
    return match.group(0)


# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--routing", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    try:
        sizes = read_lef_sizes(arguments.lef)
        design = read_def(arguments.def_file)
    except (OSError, AttributeError, ValueError) as error:
        print(f"check_floorplan: FAIL, cannot read the inputs: {error}")
        return 1

    faults = []
    try:
        utilization = check_utilization(design, sizes, faults)
        macros = check_macros(design, sizes, faults)
        pins = check_pins(design, arguments.pins, faults)
        chains = check_scan(design, faults)
        routing = check_layers(design, arguments.routing, faults)
    except (OSError, KeyError, ValueError) as error:
        print(f"check_floorplan: FAIL, the check stopped: {error!r}")
        return 1

    if utilization:
        print(f"utilization {utilization[0]:.1f}% (band {UTILIZATION_BAND[0]:g} to {UTILIZATION_BAND[1]:g}%)")
    print(f"macros {macros}, pins {pins}, routing '{routing}'")
    print("chains " + ", ".join(f"{start} {length}" for start, length in chains.items()))
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"check_floorplan: FAIL, {len(faults)} faults")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
