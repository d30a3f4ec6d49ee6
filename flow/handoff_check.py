#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_check.py: read-back of the hand-off views
# ----------------------------------------------------------------------

import argparse
import filecmp
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_lef  # noqa: E402

# ports whose paths a mode holds or false-paths, so its model has no
# arcs on them
SCAN_INPUTS = re.compile(r"scan_in\[\d+\]$|scan_tck_in$|scan_en$|test_mode$")
SCAN_OUTPUTS = re.compile(r"scan_out\[\d+\]$|scan_tck_out$")
TOP_METAL2 = 134  # the kit's GDS layer of TopMetal2
SLACK_TOLERANCE = 0.002

# An output's model has one delay table for setup and hold, which cannot
# hold both the late and the early path under the derates. The pair of
# models, one read for setup and one for hold, has no such spread.
OUTPUT_SPREAD = 0.050
PAIR = ("max", "min")


# each model file of a mode and corner: the one model, then the pair
def model_names(mode, corner):
    return [f"rx_dfe_{mode}_{corner}.lib"] + [f"rx_dfe_{mode}_{corner}_{analysis}.lib" for analysis in PAIR]


# ----------------------------------------------------------------------
# Common reading
# ----------------------------------------------------------------------

def netlist_ports(path, top="rx_dfe"):
    text = open(path).read()
    header = re.search(rf"^module {top}\s*\((.*?)\);(.*?)^\s*(?:wire|sg13g2|RM_|endmodule)", text, re.S | re.M)
    if not header:
        sys.exit(f"handoff_check: {path} has no module {top}")
    ports = {}
    widths = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", header.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            widths[name] = (direction, width)
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    order = [name.strip() for name in header.group(1).split(",")]
    return ports, widths, order


def group_of(port):
    name = port.split("[")[0]
    for prefix in ("cube_req", "cube_rd", "cube_wr", "cfg", "rsp", "tdr", "scan_tck"):
        if name.startswith(prefix + "_"):
            return prefix
    if name in ("scan_in", "scan_out"):
        return "scan"
    return name


def read_table(path, kind):
    rows = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == kind:
            rows.append(fields[1:])
    return rows


def slack_value(text):
    return None if text == "none" else float(text)


def low(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value):
    return "\\-" if value is None else f"{value:+.3f}"


# ----------------------------------------------------------------------
# Wrapper and model constraints
# ----------------------------------------------------------------------

def write_wrapper(args):
    _ports, widths, order = netlist_ports(args.netlist)
    lines = [f"module rx_dfe_wrapper ({', '.join(order)});"]
    for name in order:
        direction, width = widths[name]
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in order)
    lines += ["", "  rx_dfe u_block (", connections, "  );", "endmodule", ""]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))


# The block's budgets count from a reference pin inside it. At the
# wrapper the clock is ideal, so each budget takes that pin's arrival.
def write_model_sdc(args):
    arrivals = {clock: (float(late), float(early)) for clock, _pin, late, early in read_table(args.ports, "reference")}
    if not arrivals:
        sys.exit(f"handoff_check: {args.ports} holds no reference arrival")
    pattern = re.compile(r"^(set_(input|output)_delay) ([-\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*?)-reference_pin \[get_pins \{[^}]+\}\] (.*)$")
    lines = []
    for line in open(args.sdc).read().split("\n"):
        if line.startswith("set_timing_derate") or line.startswith("#"):
            continue
        if line.startswith("current_design"):
            line = "current_design rx_dfe_wrapper"
        match = pattern.match(line)
        if match:
            command, kind, value, clock, side, middle, ports = match.groups()
            late, early = arrivals[clock]
            if kind == "input":
                value = float(value) + (late if side == "max" else early)
            else:
                value = float(value) - (early if side == "max" else late)
            line = f"{command} {value:.4f} -clock [get_clocks {{{clock}}}] -{side} {middle}{ports}"
        elif "-reference_pin" in line:
            sys.exit(f"handoff_check: unread budget line in {args.sdc}: {line}")
        lines.append(line)
    with open(args.out, "w") as out:
        out.write("\n".join(lines))


# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.problems = []
        self.warnings = []

    def title(self, text):
        self.lines += ["", text, "-" * len(text)]

    def add(self, text=""):
        self.lines.append(text)

    def problem(self, text):
        self.problems.append(text)
        self.lines.append("PROBLEM " + text)

    def warn(self, text):
        self.warnings.append(text)
        self.lines.append("warning " + text)


def pin_sides(pins_file):
    sides = {}
    for line in open(pins_file):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] not in ("north", "south", "east", "west"):
            continue
        for pattern in fields[3:]:
            sides[pattern] = fields[0]
    return sides


def expected_side(port, sides):
    for pattern, side in sides.items():
        if pattern == port or (pattern.endswith("[*]") and port.startswith(pattern[:-3] + "[")):
            return side
    return None


def check_gds(report, args):
    report.title("GDS")
    copy = os.path.join(args.views, "rx_dfe.gds")
    if not filecmp.cmp(copy, args.gds, shallow=False):
        report.problem(f"{copy} differs from {args.gds}")
    import klayout.db as db
    layout = db.Layout()
    layout.read(copy)
    tops = [cell.name for cell in layout.top_cells()]
    report.add(f"top cells: {', '.join(tops)}")
    if tops != ["rx_dfe"]:
        report.problem(f"the GDS has top cells {tops}, not rx_dfe alone")
        return
    top = layout.top_cell()
    box = top.dbbox()
    report.add(f"extent: {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    shapes = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == TOP_METAL2:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
    report.add(f"TopMetal2 shapes: {shapes}")
    if shapes:
        report.problem(f"the GDS draws {shapes} shapes on TopMetal2")
    return box


# each pin of the macro's LEF body: its use and its shapes (layer, box in nm)
def lef_pins(body):
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        shapes = []
        layer = None
        for line in pin_body.split("\n"):
            fields = line.split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value) * 1000) for value in fields[1:5])))
        pins[name] = {"use": re.search(r"USE (\w+)", pin_body).group(1), "shapes": shapes}
    return pins


# The kit's layer map: GDS layer and datatype of each LEF layer's pin
# shapes (PIN) and labels (NAME layer/PIN).
def pin_layers(map_file):
    shapes, labels = {}, {}
    for line in open(map_file):
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith("#"):
            continue
        if fields[0] == "NAME" and fields[1].endswith("/PIN"):
            labels[fields[1][:-4]] = (int(fields[2]), int(fields[3]))
        elif fields[1] == "PIN,LEFPIN":
            shapes[fields[0]] = (int(fields[2]), int(fields[3]))
    if not shapes or not labels:
        raise ValueError(f"{map_file} gives no pin or label layers")
    return shapes, labels


# Each pin shape of the LEF is a pin shape of the GDS's top cell, on the
# same layer and in the same place, with a label of the pin's name in it,
# and the GDS has no pin shape that the LEF lacks.
def check_lef_gds(report, args):
    report.title("Abstract LEF against the GDS")
    import klayout.db as db
    body = re.search(r"^MACRO rx_dfe\n(.*?)^END rx_dfe", open(os.path.join(args.views, "rx_dfe.lef")).read(), re.S | re.M).group(1)
    pins = lef_pins(body)
    shape_layers, label_layers = pin_layers(args.layer_map)
    layout = db.Layout()
    layout.read(os.path.join(args.views, "rx_dfe.gds"))
    top = layout.top_cell()
    scale = layout.dbu * 1000

    def nm(value):
        return round(value * scale)

    drawn, labels = {}, {}
    for layer in sorted({layer for pin in pins.values() for layer, _box in pin["shapes"]}):
        if layer not in shape_layers or layer not in label_layers:
            report.problem(f"the layer map gives no pin or label layer for {layer}")
            continue
        boxes = set()
        for shape in top.shapes(layout.layer(*shape_layers[layer])).each():
            if shape.is_box() or shape.is_polygon():
                box = shape.bbox()
                if shape.is_polygon() and shape.polygon.num_points() != 4:
                    report.problem(f"a {layer} pin shape of the GDS is not a rectangle")
                boxes.add((nm(box.left), nm(box.bottom), nm(box.right), nm(box.top)))
        drawn[layer] = boxes
        labels[layer] = [(shape.text_string, nm(shape.text_pos.x), nm(shape.text_pos.y))
                         for shape in top.shapes(layout.layer(*label_layers[layer])).each() if shape.is_text()]

    matched = 0
    unlabelled = 0
    listed = {layer: set() for layer in drawn}
    for name, pin in sorted(pins.items()):
        for layer, box in pin["shapes"]:
            if layer not in drawn:
                continue
            listed[layer].add(box)
            if box not in drawn[layer]:
                report.problem(f"LEF pin {name} {layer} {box} has no equal pin shape in the GDS")
                continue
            matched += 1
            inside = [text for text, x, y in labels[layer] if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if name not in inside:
                unlabelled += 1
                report.problem(f"LEF pin {name} {layer} {box}: the GDS labels it {inside or 'not at all'}")
    for layer, boxes in drawn.items():
        for box in sorted(boxes - listed[layer]):
            report.problem(f"GDS pin shape {layer} {box} is no LEF pin's")
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    report.add(f"LEF pin shapes: {shapes}; equal GDS pin shapes: {matched}; GDS pin shapes: "
               + ", ".join(f"{layer} {len(boxes)}" for layer, boxes in sorted(drawn.items()))
               + f"; shapes without their label: {unlabelled}")


def check_lef(report, args, ports, die):
    report.title("Abstract LEF")
    text = open(os.path.join(args.views, "rx_dfe.lef")).read()
    macro = re.search(r"^MACRO rx_dfe\n(.*?)^END rx_dfe", text, re.S | re.M)
    if not macro:
        report.problem("the LEF holds no MACRO rx_dfe")
        return
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    kind = re.search(r"CLASS (\w+)", body).group(1)
    report.add(f"size: {size.group(1)} x {size.group(2)} um, class {kind}")
    if (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)) != (die[2], die[3]):
        report.problem("the LEF size differs from the DEF's die area")

    pins = lef_pins(body)
    obstructions = {}
    layer = None
    obs_text = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    for line in (obs_text.group(1).split("\n") if obs_text else []):
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
            obstructions[layer] = []
        elif fields[:1] == ["RECT"]:
            obstructions[layer].append(tuple(round(float(value) * 1000) for value in fields[1:5]))

    signal = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = set(pins) - signal
    if signal != set(ports):
        missing = sorted(set(ports) - signal)
        extra = sorted(signal - set(ports))
        report.problem(f"LEF signal pins differ from the netlist's ports: missing {missing[:5]}, extra {extra[:5]}")

    # signal pins on their edges
    sides = pin_sides(args.pins)
    counts = {}
    layers = {}
    for name in sorted(signal):
        touched = set()
        for layer, box in pins[name]["shapes"]:
            layers.setdefault(layer, 0)
            layers[layer] += 1
            if box[0] == die[0]:
                touched.add("west")
            if box[2] == die[2]:
                touched.add("east")
            if box[1] == die[1]:
                touched.add("south")
            if box[3] == die[3]:
                touched.add("north")
        expected = expected_side(name, sides)
        if len(touched) != 1:
            report.problem(f"pin {name} touches the edges {sorted(touched)}")
        elif expected and touched != {expected}:
            report.problem(f"pin {name} lies on the {touched.pop()} edge, the pin order gives {expected}")
        elif not expected:
            report.problem(f"pin {name} has no edge in {args.pins}")
        for side in touched:
            counts[side] = counts.get(side, 0) + 1
    report.add("signal pins by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))
    report.add("")
    report.add("group          edge   layer      pins  position (um, from the west or south end)")
    table = {}
    for name in signal:
        layer, box = pins[name]["shapes"][0]
        if box[1] == die[1] or box[3] == die[3]:
            edge, position = ("south" if box[1] == die[1] else "north"), (box[0] + box[2]) / 2000
        else:
            edge, position = ("west" if box[0] == die[0] else "east"), (box[1] + box[3]) / 2000
        table.setdefault((group_of(name), edge, layer), []).append(position)
    for (group, edge, layer), positions in sorted(table.items(), key=lambda item: (item[0][1], min(item[1]))):
        span = f"{min(positions):.2f}" if len(positions) == 1 else f"{min(positions):.2f} to {max(positions):.2f}"
        report.add(f"{group:<14} {edge:<6} {layer:<10} {len(positions):<5} {span}")
    report.add("")
    report.add("signal pin shapes by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    # supply pins as the DEF's
    def_pins = {pin["name"]: pin for pin in handoff_lef.read_pins(open(args.def_file).read())}
    for name in sorted(supply):
        shapes = pins[name]["shapes"]
        on = sorted({layer for layer, _box in shapes})
        expected_shapes = sorted(shape for port in def_pins[name]["ports"] for shape in port)
        report.add(f"supply pin {name}: {len(shapes)} shapes on {', '.join(on)}")
        if sorted(shapes) != expected_shapes:
            report.problem(f"supply pin {name} differs from the DEF's pin shapes")
        if on != ["TopMetal1"]:
            report.problem(f"supply pin {name} lies on {on}, not on TopMetal1 alone")
    if supply != {"VDD", "VSS"}:
        report.problem(f"supply pins {sorted(supply)}, not VDD and VSS")

    # obstructions
    import klayout.db as db
    wanted = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
    report.add(f"obstructions: {', '.join(f'{layer} {len(boxes)}' for layer, boxes in obstructions.items())} rectangles")
    if list(obstructions) != wanted:
        report.problem(f"obstruction layers {list(obstructions)}, not {wanted}")
    if "TopMetal2" in text:
        report.problem("the LEF names TopMetal2")
    for layer, boxes in obstructions.items():
        blocked = db.Region()
        for box in boxes:
            blocked.insert(db.Box(*box))
        pin_region = db.Region()
        for pin in pins.values():
            for shape_layer, box in pin["shapes"]:
                if shape_layer == layer:
                    pin_region.insert(db.Box(*box))
        overlap = (blocked & pin_region).area()
        covered = (blocked + pin_region).merged().area()
        if overlap:
            report.problem(f"{layer} obstructions overlap pin shapes by {overlap / 1e6:.3f} um2")
        if covered != (die[2] - die[0]) * (die[3] - die[1]):
            report.problem(f"{layer} obstructions and pins leave part of the die open")


def lib_pins(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\) \{\n\s*direction : (\w+);(.*?)(?=^\s*pin\(|^\s*bus\(|\Z)', text, re.S | re.M):
        arcs = re.findall(r'related_pin : "([^"]+)";\s*timing_type : (\w+);', match.group(3))
        values = re.findall(r'timing_type : (max_clock_tree_path);.*?values\("([-\d.]+)"\)', match.group(3), re.S)
        pins[match.group(1)] = {"direction": match.group(2), "arcs": arcs, "tree": [float(value) for _kind, value in values]}
    return pins


def check_models(report, args, ports):
    report.title("Liberty models")
    report.add("model                                 pins  with arcs  clk tree max  tck tree max")
    for mode in args.model_modes:
        for name in (name for corner in args.corners for name in model_names(mode, corner)):
            pins = lib_pins(os.path.join(args.views, name))
            signal = {pin: value for pin, value in pins.items() if pin not in ("VDD", "VSS")}
            if set(signal) != set(ports):
                report.problem(f"{name}: pins differ from the netlist's ports "
                               f"(missing {sorted(set(ports) - set(signal))[:5]}, extra {sorted(set(signal) - set(ports))[:5]})")
                continue
            for pin, value in signal.items():
                if value["direction"] != ports[pin]:
                    report.problem(f"{name}: {pin} is {value['direction']}, the netlist's port is {ports[pin]}")
            with_arcs = sorted(pin for pin, value in signal.items() if value["arcs"])
            clock_ports = ("clk", "tck")
            for pin, direction in ports.items():
                if pin in clock_ports:
                    continue
                if mode == "shift":
                    needed = SCAN_INPUTS.match(pin) or SCAN_OUTPUTS.match(pin) or pin.startswith("tdr_") or pin in ("rst_n", "trst_n")
                else:
                    needed = not SCAN_INPUTS.match(pin)
                if needed and pin not in with_arcs:
                    report.problem(f"{name}: {pin} has no arc")
            tree = [max(signal[clock]["tree"]) if signal[clock]["tree"] else None for clock in clock_ports]
            if None in tree:
                report.problem(f"{name}: a clock pin has no clock tree path")
                continue
            report.add(f"{name:<37} {len(signal):<5} {len(with_arcs):<10} {tree[0]:<13.3f} {tree[1]:.3f}")
            if mode == "shift":
                shift_ports = [pin for pin in ports if SCAN_INPUTS.match(pin) or SCAN_OUTPUTS.match(pin)]
                report.add(f"  scan ports with arcs: {sum(pin in with_arcs for pin in shift_ports)} of {len(shift_ports)}")

        # read into OpenROAD beside the kit, the one model and the pair
        for table in (os.path.join(args.check, f"{kind}_{mode}_{corner}.tsv") for corner in args.corners
                      for kind in ("model", "pair")):
            masters = read_table(table, "master")
            lef_pin_names = {row[0] for row in read_table(table, "lef_pin")}
            lib_pin_names = {row[0] for row in read_table(table, "lib_pin")}
            if not masters or masters[0][0] != "BLOCK":
                report.problem(f"{table}: rx_dfe is not read as a block")
            if lef_pin_names - {"VDD", "VSS"} != set(ports):
                report.problem(f"{table}: the LEF pins as OpenROAD reads them differ from the netlist's ports")
            if not set(ports) <= lib_pin_names:
                report.problem(f"{table}: the Liberty pins as OpenROAD reads them lack ports")


def check_sdc(report, args):
    report.title("Constraints")
    for mode in args.modes:
        path = os.path.join(args.views, f"rx_dfe_{mode}.sdc")
        text = open(path).read()
        bare = re.sub(r"\{[^{}]*\}", "{}", text)
        faults = []
        if re.search(r"^\s*source\b", text, re.M):
            faults.append("sources a file")
        if "at_mean_arrival" in text or "/opt/" in text:
            faults.append("names the sign-off helper")
        if "$" in bare or re.search(r"\[(?!get_ports|get_pins|get_clocks|list)", bare):
            faults.append("holds a variable or a command other than an object query")
        held = dict((port, value) for value, port in re.findall(r"set_case_analysis (\d) \[get_ports \{(\w+)\}\]", text))
        periods = dict((name, float(period)) for name, period in re.findall(r"create_clock -name (\w+) -period ([\d.]+)", text))
        expected = "1" if mode == "shift" else "0"
        if held != {"scan_en": expected, "test_mode": expected}:
            faults.append(f"holds {held}")
        budgets = len(re.findall(r"^set_(?:input|output)_delay [-\d.]+ ", text, re.M))
        report.add(f"rx_dfe_{mode}.sdc: clocks {periods}, held {held}, {budgets} budget lines")
        for fault in faults:
            report.problem(f"rx_dfe_{mode}.sdc {fault}")


def signoff_ports(path):
    # worst slack by port from sign-off's endpoint list
    figures = {}
    worst = {"max": None, "min": None}
    for line in open(path):
        if not line.startswith("slack\t"):
            continue
        _kind, side, check, _flag, value, endpoint, startpoint = line.rstrip("\n").split("\t")[:7]
        value = float(value)
        worst[side] = value if worst[side] is None else min(worst[side], value)
        port = endpoint if check.startswith("output") else startpoint
        key = (port, side)
        if key not in figures or value < figures[key]:
            figures[key] = value
    return figures, worst


def port_clocks(sdc_path):
    clocks = {}
    for clock, port in re.findall(r"^set_(?:input|output)_delay .*?-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^}]+)\}\]$",
                                  open(sdc_path).read(), re.M):
        clocks.setdefault(port, set()).add(clock)
    return clocks


# Sign-off's slack of a port, moved to the hand-off reference pin: a
# later reference arrival delays the inputs' launch and the outputs'
# capture alike.
def moved(slack, direction, side, shifts):
    if slack is None:
        return None
    late, early = shifts
    if direction == "input":
        return slack - late if side == "max" else slack + early
    return slack + early if side == "max" else slack - late


def check_timing(report, args, ports):
    report.title("Port slacks, netlist with SPEF and SDC against sign-off")
    report.add("Figures in ns: worst setup and hold slack of each port group, read-back / sign-off. Sign-off's")
    report.add("figures are moved to the hand-off reference pins by the difference in clock arrival (Table R).")
    groups = sorted({group_of(port) for port in ports if port not in ("clk", "tck")})
    references = []
    for mode in args.modes:
        clocks_of = port_clocks(os.path.join(args.views, f"rx_dfe_{mode}.sdc"))
        for corner in args.corners:
            table = os.path.join(args.check, f"ports_{mode}_{corner}.tsv")
            facts = os.path.join(args.signoff, mode, corner, "sta.tsv")
            if not os.path.exists(facts):
                report.problem(f"no sign-off timing facts at {facts}")
                continue
            theirs, their_worst = signoff_ports(facts)
            worst = dict(read_table(table, "worst"))
            ours = {row[0]: row for row in read_table(table, "port")}
            mine_reference = {row[0]: row for row in read_table(table, "reference")}
            their_reference = {row[0]: row for row in read_table(table, "signoff_reference")}
            shifts = {}
            for clock in sorted(mine_reference):
                if clock not in their_reference:
                    report.problem(f"{mode} {corner}: sign-off gives no reference pin for {clock}")
                    continue
                mine_row, their_row = mine_reference[clock], their_reference[clock]
                shifts[clock] = (float(mine_row[2]) - float(their_row[2]), float(mine_row[3]) - float(their_row[3]))
                references.append((mode, corner, clock, mine_row[1], their_row[1], *shifts[clock]))
            spread = max((max(abs(late), abs(early)) for late, early in shifts.values()), default=0.0)

            setup, hold = float(worst["setup"]), float(worst["hold"])
            if setup < 0 or hold < 0:
                report.problem(f"{mode} {corner}: negative slack, setup {setup:+.4f}, hold {hold:+.4f}")
            for name, (mine, sign) in (("setup", (setup, their_worst["max"])), ("hold", (hold, their_worst["min"]))):
                if sign is None or abs(mine - sign) > SLACK_TOLERANCE + spread:
                    report.problem(f"{mode} {corner}: worst {name} {mine:+.4f}, sign-off {show(sign)}")
            report.add("")
            report.add(f"{mode} {corner}: worst setup {setup:+.4f} (sign-off {their_worst['max']:+.4f}), "
                       f"hold {hold:+.4f} (sign-off {their_worst['min']:+.4f})")
            report.add("group            in setup           in hold            out setup          out hold")
            for group in groups:
                members = [port for port in ports if group_of(port) == group and port in ours]
                cells = []
                for direction in ("input", "output"):
                    for index, side in ((2, "max"), (3, "min")):
                        chosen = [port for port in members if ports[port] == direction]
                        if not chosen:
                            cells.append("")
                            continue
                        mine = low(slack_value(ours[port][index]) for port in chosen)
                        candidates = {}
                        for port in chosen:
                            if port not in clocks_of:
                                candidates.setdefault("", []).append(theirs.get((port, side)))
                            for clock in clocks_of.get(port, ()):
                                if clock in shifts:
                                    candidates.setdefault(clock, []).append(moved(theirs.get((port, side)), direction, side, shifts[clock]))
                        signs = [low(values) for values in candidates.values()]
                        signs = [value for value in signs if value is not None]
                        sign = min(signs, key=lambda value: abs(value - mine)) if signs and mine is not None else low(signs)
                        cells.append(f"{show(mine)} / {show(sign)}")
                        if mine is not None and mine < 0:
                            report.problem(f"{mode} {corner} {group} {direction}: slack {mine:+.4f}")
                        if mine is not None and sign is None:
                            report.warn(f"{mode} {corner} {group} {direction} {side}: read-back {show(mine)}, "
                                        "sign-off lists no endpoint whose worst path starts here")
                        elif sign is not None and mine is None:
                            report.problem(f"{mode} {corner} {group} {direction} {side}: no path read back, sign-off {show(sign)}")
                        elif mine is not None and mine > sign + SLACK_TOLERANCE:
                            report.problem(f"{mode} {corner} {group} {direction} {side}: {mine:+.4f} against sign-off's {sign:+.4f}")

                        # Sign-off lists only each endpoint's worst path, so a
                        # port's path to an endpoint that another start
                        # dominates is missing from its figure.
                        elif mine is not None and mine < sign - SLACK_TOLERANCE:
                            report.warn(f"{mode} {corner} {group} {direction} {side}: read-back {mine:+.4f} below "
                                        f"sign-off's {sign:+.4f}, whose list holds each endpoint's worst path only")
                report.add(f"{group:<16} " + " ".join(f"{cell:<18}" for cell in cells))

    report.title("Table R. Reference pins, hand-off against sign-off")
    report.add("mode   corner            clock  late diff  early diff  hand-off pin / sign-off pin")
    for mode, corner, clock, mine_pin, their_pin, late, early in references:
        report.add(f"{mode:<6} {corner:<17} {clock:<6} {late * 1000:+7.1f} ps {early * 1000:+7.1f} ps  {mine_pin} / {their_pin}")


def check_model_timing(report, args, ports):
    for kind in ("model", "pair"):
        check_kind_timing(report, args, ports, kind)


# kind model: the one model read for setup and hold; kind pair: the pair
# read with -max and -min, whose outputs may read no more slack than the
# netlist either
def check_kind_timing(report, args, ports, kind):
    spread = OUTPUT_SPREAD if kind == "model" else 0.0
    if kind == "model":
        report.title("Port slacks through the timing models against the netlist")
    else:
        report.title("Port slacks through the pairs of timing models (-max, -min) against the netlist")
    report.add("Figures in ns: worst setup and hold slack of each port group, model / netlist. Ports")
    report.add("without a budget (the resets) are timed by path exceptions alone and are not compared.")
    for mode in args.model_modes:
        for corner in args.corners:
            for suffix in ([""] if kind == "model" else [f"_{analysis}" for analysis in PAIR]):
                raised = os.path.join(args.work, "model", f"raised_{mode}_{corner}{suffix}.txt")
                report.add(f"raised rx_dfe_{mode}_{corner}{suffix}.lib: {open(raised).readline().strip()}")
    groups = sorted({group_of(port) for port in ports if port not in ("clk", "tck")})
    for mode in args.model_modes:
        budgeted = port_clocks(os.path.join(args.views, f"rx_dfe_{mode}.sdc"))
        for corner in args.corners:
            model = {row[0]: row for row in read_table(os.path.join(args.check, f"{kind}_{mode}_{corner}.tsv"), "port")}
            flat = {row[0]: row for row in read_table(os.path.join(args.check, f"ports_{mode}_{corner}.tsv"), "port")}
            report.add("")
            report.add(f"{mode} {corner}")
            report.add("group            in setup           in hold            out setup          out hold")
            # model less netlist at the outputs, per side
            spans = {"setup": [], "hold": []}
            for group in groups:
                members = [port for port in ports if group_of(port) == group and port in flat and port in budgeted]
                if not members:
                    continue
                cells = []
                for direction in ("input", "output"):
                    for index, side in ((2, "setup"), (3, "hold")):
                        chosen = [port for port in members if ports[port] == direction]
                        if not chosen:
                            cells.append("")
                            continue
                        if any(port not in model for port in chosen):
                            report.problem(f"{kind} {mode} {corner}: the model session lacks ports of {group}")
                            continue
                        for port in chosen:
                            mine, theirs = slack_value(model[port][index]), slack_value(flat[port][index])
                            optimism = mine - theirs if mine is not None and theirs is not None else 0.0
                            if direction == "output" and mine is not None and theirs is not None:
                                spans[side].append(optimism)
                            text = f"{kind} {mode} {corner} {port} {side}: {show(mine)} through the model, {show(theirs)} in the netlist"
                            if optimism > SLACK_TOLERANCE and direction == "output" and optimism <= spread:
                                report.warn(text + ", within the one delay table's spread")
                            elif optimism > SLACK_TOLERANCE:
                                report.problem(text)
                            elif (mine is None) != (theirs is None):
                                report.warn(f"{kind} {mode} {corner} {port} {side}: model {show(mine)}, netlist {show(theirs)}")
                        mine = low(slack_value(model[port][index]) for port in chosen)
                        theirs = low(slack_value(flat[port][index]) for port in chosen)
                        cells.append(f"{show(mine)} / {show(theirs)}")
                report.add(f"{group:<16} " + " ".join(f"{cell:<18}" for cell in cells))
            report.add("outputs, model less netlist (ps), most optimistic / most pessimistic: " + ", ".join(
                f"{side} {max(values) * 1000:+.1f} / {min(values) * 1000:+.1f}" if values else f"{side} none"
                for side, values in spans.items()))


def check_scan(report, args, ports):
    report.title("Scan description")
    text = open(os.path.join(args.views, "rx_dfe_scan.txt")).read()
    chains = re.findall(r"^(\d+)\s+(\S+)\s+(\S+)\s+(clk|tck)\s+(rising|falling)\s+(\d+)\s+(\d+)\s", text, re.M)
    netlist = open(os.path.join(args.views, "rx_dfe.v")).read()
    flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s", netlist, re.M))
    lengths = [int(chain[5]) for chain in chains]
    report.add(f"chains: {len(chains)}, flops on them {sum(lengths)}, scan flops in the netlist {flops}")
    for index, scan_in, scan_out, clock, edge, length, inversions in chains:
        report.add(f"  {index}: {scan_in} to {scan_out}, {clock} {edge}, {length} flops, {inversions} inversions")
        if scan_in not in ports or scan_out not in ports:
            report.problem(f"chain {index} names a port that the netlist lacks")
        listed = len(re.findall(rf"^{index} \d+ \S+$", text, re.M))
        if listed != int(length):
            report.problem(f"chain {index} lists {listed} flops in its order, its length is {length}")
    if sum(lengths) != flops:
        report.problem("the chains do not hold every scan flop")
    clk_lengths = [int(chain[5]) for chain in chains if chain[3] == "clk"]
    if len(clk_lengths) != 8 or max(clk_lengths) - min(clk_lengths) > 1:
        report.problem(f"clk chains of {clk_lengths} flops are not eight balanced to within one flop")


def check_netlist(report, args):
    report.title("Netlist")
    copy = os.path.join(args.views, "rx_dfe.v")
    text = open(args.def_file).read()
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    masters = re.findall(r"^\s*- \S+ (\S+) ", components, re.M)
    placed = [master for master in masters if not re.match(r"sg13g2_(fill|decap)_\d+$", master)]
    netlist = open(copy).read()
    instances = re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s", netlist, re.M)
    diodes = sum(1 for master in placed if "antenna" in master)
    listed_diodes = sum(1 for master in instances if "antenna" in master)
    report.add(f"instances: {len(instances)} in the netlist, {len(placed)} in the DEF without fill, "
               f"of which {listed_diodes} and {diodes} antenna diodes")
    if sorted(instances) != sorted(placed):
        report.problem(f"the netlist's {len(instances)} cells are not the DEF's {len(placed)} cells without fill")
    if not filecmp.cmp(args.netlist, copy, shallow=False):
        report.add(f"the flow's netlist {args.netlist} differs, as it leaves out the antenna diodes")


def collect_warnings(report, args):
    report.title("Tool warnings")
    counts = {}
    logs = [os.path.join(args.work, "*.log"), os.path.join(args.work, "model", "*.log"), os.path.join(args.check, "*.log")]
    for log in sorted(path for pattern in logs for path in glob.glob(pattern)):
        for line in open(log, errors="replace"):
            if re.search(r"\bwarning\b|\berror\b", line, re.I):
                text = re.sub(r"line \d+", "line N", line.strip())
                text = re.sub(r"ANTENNA_\d+", "ANTENNA_N", text)
                text = re.sub(r"\S+\.spef", "SPEF", text)
                counts.setdefault(text, set()).add(os.path.basename(log))
    for text, logs in sorted(counts.items()):
        report.add(f"{len(logs):>3} logs: {text}")
        if re.search(r"\berror\b", text, re.I):
            report.problem(f"a session reported an error: {text}")
    if not counts:
        report.add("none")


def summarize(args):
    report = Report()
    ports, _widths, _order = netlist_ports(os.path.join(args.views, "rx_dfe.v"))
    die_text = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", open(args.def_file).read(), re.M)
    die = tuple(int(value) for value in die_text.groups())
    report.add(f"read-back of {args.views}")
    report.add(f"die area {die[2] / 1000:.2f} x {die[3] / 1000:.2f} um, {len(ports)} signal ports")

    steps = [
        ("GDS", lambda: check_gds(report, args)),
        ("LEF", lambda: check_lef(report, args, ports, die)),
        ("LEF against GDS", lambda: check_lef_gds(report, args)),
        ("Liberty", lambda: check_models(report, args, ports)),
        ("SDC", lambda: check_sdc(report, args)),
        ("netlist", lambda: check_netlist(report, args)),
        ("timing", lambda: check_timing(report, args, ports)),
        ("model timing", lambda: check_model_timing(report, args, ports)),
        ("scan", lambda: check_scan(report, args, ports)),
        ("warnings", lambda: collect_warnings(report, args)),
    ]
    for name, step in steps:
        try:
            step()
        except (OSError, KeyError, ValueError, IndexError, AttributeError, TypeError) as error:
            report.problem(f"the {name} read-back could not run: {type(error).__name__}: {error}")

    report.title("Result")
    report.add(f"{len(report.problems)} problems, {len(report.warnings)} warnings")
    with open(args.out, "w") as out:
        out.write("\n".join(report.lines) + "\n")
    for problem in report.problems:
        print("handoff-check: " + problem)
    print(f"handoff-check: {len(report.problems)} problems, {len(report.warnings)} warnings, report in {args.out}")
    return 1 if report.problems else 0


# A bad abstract for the read-back's own test: the signal pin nearest the
# start of an edge moved along it, or with --swap its shapes exchanged with
# those of the next pin along the edge.
def move_pin(args):
    text = open(args.lef).read()
    size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    width, height = (round(float(value) * 1000) for value in size.groups())
    body = re.search(r"^MACRO rx_dfe\n(.*?)^END rx_dfe", text, re.S | re.M).group(1)
    touches = {"north": lambda box: box[3] == height, "south": lambda box: box[1] == 0,
               "west": lambda box: box[0] == 0, "east": lambda box: box[2] == width}[args.edge]
    chosen = sorted((box[0] if args.edge in ("north", "south") else box[1], name)
                    for name, pin in lef_pins(body).items() if pin["use"] == "SIGNAL"
                    for _layer, box in pin["shapes"] if touches(box))
    if not chosen:
        sys.exit(f"handoff_check: no signal pin on the {args.edge} edge of {args.lef}")
    name = chosen[0][1]
    if args.swap:
        if len(chosen) < 2:
            sys.exit(f"handoff_check: one signal pin on the {args.edge} edge of {args.lef}")
        other = chosen[1][1]
        ports = {}
        for pin in (name, other):
            block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
            ports[pin] = (block, re.search(r"^    PORT\n.*?^    END\n", block.group(0), re.S | re.M))
        pieces = []
        position = 0
        for pin, partner in sorted(((name, other), (other, name)), key=lambda pair: ports[pair[0]][0].start()):
            block, port = ports[pin]
            pieces += [text[position:block.start()], block.group(0)[:port.start()], ports[partner][1].group(0),
                       block.group(0)[port.end():]]
            position = block.end()
        with open(args.out, "w") as out:
            out.write("".join(pieces) + text[position:])
        print(name)
        return
    block = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.S | re.M)
    step = (args.dx, 0.0) if args.edge in ("north", "south") else (0.0, args.dx)

    def moved(match):
        values = [float(value) for value in match.group(1).split()]
        values = [values[0] + step[0], values[1] + step[1], values[2] + step[0], values[3] + step[1]]
        return "RECT " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in values) + " ;"

    changed = re.sub(r"RECT ([-\d. ]+) ;", moved, block.group(0))
    with open(args.out, "w") as out:
        out.write(text[:block.start()] + changed + text[block.end():])
    print(name)


def main():
    parser = argparse.ArgumentParser(description="read-back of the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="top that instantiates the block")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--out", required=True)

    model_sdc = commands.add_parser("model-sdc", help="block constraints for the wrapper")
    model_sdc.add_argument("--sdc", required=True)
    model_sdc.add_argument("--ports", required=True, help="port table of the netlist's session")
    model_sdc.add_argument("--out", required=True)

    summary = commands.add_parser("summary", help="compare and report")
    summary.add_argument("--views", required=True)
    summary.add_argument("--check", required=True, help="read-back tables and logs")
    summary.add_argument("--work", required=True, help="logs of the view sessions")
    summary.add_argument("--def", dest="def_file", required=True)
    summary.add_argument("--gds", required=True)
    summary.add_argument("--netlist", required=True)
    summary.add_argument("--pins", required=True)
    summary.add_argument("--layer-map", required=True, help="the kit's GDS layer map")
    summary.add_argument("--signoff", required=True, help="sign-off timing folder")
    summary.add_argument("--corners", nargs="+", required=True)
    summary.add_argument("--modes", nargs="+", required=True)
    summary.add_argument("--model-modes", nargs="+", required=True)
    summary.add_argument("--out", required=True)

    move = commands.add_parser("move-pin", help="a bad abstract: one signal pin moved along its edge")
    move.add_argument("--lef", required=True)
    move.add_argument("--edge", choices=("north", "south", "west", "east"), required=True)
    move.add_argument("--dx", type=float, default=0.0, help="um along the edge")
    move.add_argument("--swap", action="store_true", help="exchange the pin's shapes with the next pin's")
    move.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "move-pin":
        move_pin(args)
    elif args.command == "wrapper":
        write_wrapper(args)
    elif args.command == "model-sdc":
        write_model_sdc(args)
    else:
        sys.exit(summarize(args))


if __name__ == "__main__":
    main()
