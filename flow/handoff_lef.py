#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_lef.py: abstract LEF of rx_dfe from the final DEF
# ----------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


# ----------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------

ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        sys.exit(f"handoff_lef: the DEF has no {name} section")
    return match.group(1)


def placed_box(box, origin, orientation):
    a, b, c, d = ORIENTATIONS[orientation]
    corners = [(a * x + b * y + origin[0], c * x + d * y + origin[1]) for x, y in ((box[0], box[1]), (box[2], box[3]))]
    xs = sorted(point[0] for point in corners)
    ys = sorted(point[1] for point in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def read_pins(text):
    pins = []
    for entry in re.split(r"\n\s*- ", "\n" + section(text, "PINS"))[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        ports = []
        for port_text in entry.split("+ PORT")[1:] if "+ PORT" in entry else [entry]:
            if re.search(r"\+ (POLYGON|VIA|MASK)\b", port_text):
                sys.exit(f"handoff_lef: pin {name} has a shape kind that this script does not read")
            location = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port_text)
            if not location:
                sys.exit(f"handoff_lef: pin {name} is not placed")
            origin = (int(location.group(1)), int(location.group(2)))
            shapes = []
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port_text):
                box = placed_box((int(x1), int(y1), int(x2), int(y2)), origin, location.group(3))
                shapes.append((layer, box))
            if not shapes:
                sys.exit(f"handoff_lef: pin {name} has a port without shapes")
            ports.append(shapes)
        pins.append({
            "name": name,
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "ports": ports,
        })
    return pins


# gate and diffusion area on each port's net inside the block
def port_antenna(text, cell_lefs):
    areas = {}
    for path in cell_lefs:
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", open(path).read(), re.S | re.M):
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
                gate = sum(float(value) for value in re.findall(r"ANTENNAGATEAREA ([\d.]+)", pin_body))
                diffusion = sum(float(value) for value in re.findall(r"ANTENNADIFFAREA ([\d.]+)", pin_body))
                areas[(macro, pin)] = (gate, diffusion)
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M))
    antenna = {}
    for entry in re.split(r"\n\s*- ", "\n" + section(text, "NETS"))[1:]:
        head = entry.split("+", 1)[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        ports = [pin for instance, pin in connections if instance == "PIN"]
        if not ports:
            continue
        gate = diffusion = 0.0
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if (masters.get(instance), pin) not in areas:
                sys.exit(f"handoff_lef: no antenna figures for {masters.get(instance)} pin {pin}")
            cell_gate, cell_diffusion = areas[(masters[instance], pin)]
            gate += cell_gate
            diffusion += cell_diffusion
        for port in ports:
            antenna[port] = (gate, diffusion)
    return antenna


def routing_layers(tech_lef):
    text = open(tech_lef).read()
    layers = []
    for name, body in re.findall(r"^\s*LAYER (\S+)\s*\n(.*?)^\s*END \1", text, re.S | re.M):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            layers.append(name)
    if not layers:
        sys.exit(f"handoff_lef: {tech_lef} has no routing layer")
    return layers


# ----------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------

# The die area less the pin shapes, as the smaller set of rectangles of
# the two slab directions
def obstruction(die, holes):
    region = db.Region(db.Box(*die))
    cut = db.Region()
    for box in holes:
        cut.insert(db.Box(*box))
    remaining = (region - cut).merged()
    best = None
    for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
        pieces = list(remaining.decompose_trapezoids_to_region(mode).each())
        if any(not piece.is_box() for piece in pieces):
            continue
        if best is None or len(pieces) < len(best):
            best = pieces
    if best is None:
        sys.exit("handoff_lef: an obstruction does not split into rectangles")
    boxes = [piece.bbox() for piece in best]
    if sum(box.area() for box in boxes) != remaining.area():
        sys.exit("handoff_lef: the obstruction rectangles do not cover the area")
    return [(box.left, box.bottom, box.right, box.top) for box in boxes]


# ----------------------------------------------------------------------
# LEF writing
# ----------------------------------------------------------------------

def microns(value, scale):
    text = f"{value / scale:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def rect(box, scale):
    return "RECT " + " ".join(microns(value, scale) for value in box) + " ;"


def main():
    parser = argparse.ArgumentParser(description="abstract LEF of a block from its DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEF of every cell and macro in the DEF")
    parser.add_argument("--top-layer", default="TopMetal1", help="highest obstructed layer")
    parser.add_argument("--out", required=True, help="LEF to write")
    args = parser.parse_args()

    text = open(args.def_file).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die_match:
        sys.exit("handoff_lef: the DEF's die area is not a rectangle")
    die = tuple(int(value) for value in die_match.groups())
    if die[:2] != (0, 0):
        sys.exit("handoff_lef: the die does not start at the origin")
    pins = read_pins(text)
    antenna = port_antenna(text, args.cell_lef)

    layers = routing_layers(args.tech_lef)
    if args.top_layer not in layers:
        sys.exit(f"handoff_lef: {args.top_layer} is not a routing layer of {args.tech_lef}")
    obstructed = layers[:layers.index(args.top_layer) + 1]

    # pin checks
    holes = {layer: [] for layer in obstructed}
    for pin in pins:
        for shapes in pin["ports"]:
            for layer, box in shapes:
                if layer not in holes:
                    sys.exit(f"handoff_lef: pin {pin['name']} lies on {layer}, above {args.top_layer}")
                if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
                    sys.exit(f"handoff_lef: pin {pin['name']} leaves the die")
                holes[layer].append(box)

    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "UNITS",
        f"  DATABASE MICRONS {scale} ;",
        "END UNITS",
        "",
        f"MACRO {design}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {design} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {microns(die[2], scale)} BY {microns(die[3], scale)} ;",
        "  SYMMETRY X Y ;",
    ]

    for pin in pins:
        lines.append(f"  PIN {pin['name']}")
        lines.append(f"    DIRECTION {pin['direction']} ;")
        lines.append(f"    USE {pin['use']} ;")
        gate, diffusion = antenna.get(pin["name"], (0.0, 0.0))
        if gate:
            lines.append("    ANTENNAMODEL OXIDE1 ;")
            lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
        if diffusion:
            lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
        for shapes in pin["ports"]:
            lines.append("    PORT")
            for layer in obstructed:
                boxes = [box for shape_layer, box in shapes if shape_layer == layer]
                if boxes:
                    lines.append(f"      LAYER {layer} ;")
                    lines.extend(f"        {rect(box, scale)}" for box in boxes)
            lines.append("    END")
        lines.append(f"  END {pin['name']}")

    lines.append("  OBS")
    for layer in obstructed:
        lines.append(f"    LAYER {layer} ;")
        lines.extend(f"      {rect(box, scale)}" for box in obstruction(die, holes[layer]))
    lines.append("  END")
    lines.append(f"END {design}")
    lines.append("")
    lines.append("END LIBRARY")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    shapes = sum(len(pin["ports"]) for pin in pins)
    print(f"handoff_lef: {design}, {len(pins)} pins in {shapes} ports, obstructions on {', '.join(obstructed)}")


if __name__ == "__main__":
    main()
