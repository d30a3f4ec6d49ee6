#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_scan.py: scan chains traced through the final netlist
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# cells that pass a signal on, with their input and output pins
PASSING = [
    (re.compile(r"sg13g2_(buf|dlygate4sd\d)_\w+$"), "A", "X", 0),
    (re.compile(r"sg13g2_inv_\w+$"), "A", "Y", 1),
]
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\w+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


# ----------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------

def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(rf"^module {re.escape(top)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"handoff_scan: {path} has no module {top}")
    body = match.group(1)

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        aliases[identifier(left)] = identifier(right)
    if aliases:
        sys.exit(f"handoff_scan: {len(aliases)} assign statements, which this script does not trace")

    cells = {}
    loads = defaultdict(list)
    drivers = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$\[\].]+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for cell, name, pins_text in statement.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        name = identifier(name)
        pins = {}
        for pin, net in connection.findall(pins_text):
            net = identifier(net)
            pins[pin] = net
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
        cells[name] = (cell, pins)
    if not cells:
        sys.exit(f"handoff_scan: no cell instances in {top}")
    return ports, cells, loads, drivers


# ----------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------

def passing(cell):
    for pattern, input_pin, output_pin, inversion in PASSING:
        if pattern.match(cell):
            return input_pin, output_pin, inversion
    return None


# Scan inputs and output ports reached from a net through buffers and
# inverters, with the inversions on the way
def forward(net, cells, loads, ports, scan_outputs):
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in scan_outputs:
            reached.append(("port", current, inversions))
        for instance, pin in loads.get(current, []):
            cell, pins = cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                reached.append(("flop", instance, inversions))
                continue
            route = passing(cell)
            if route and pin == route[0]:
                pending.append((pins[route[1]], inversions + route[2]))
    return reached


# The port that a pin's net comes from, through buffers, inverters and
# clock gates, with the inversions on the way
def backward(net, cells, drivers, ports):
    inversions = 0
    for _ in range(256):
        if ports.get(net) == "input":
            return net, inversions
        if net not in drivers:
            return None, inversions
        instance, _pin = drivers[net]
        cell, pins = cells[instance]
        route = passing(cell)
        if route:
            net = pins[route[0]]
            inversions += route[2]
        elif CLOCK_GATE.match(cell):
            net = pins["CLK"]
        else:
            return f"{instance} ({cell})", inversions
    return None, inversions


def trace(start, ports, cells, loads, drivers, scan_outputs):
    chain = []
    net = start
    inversions = 0
    while True:
        reached = forward(net, cells, loads, ports, scan_outputs)
        if len(reached) != 1:
            names = ", ".join(name for _kind, name, _ in reached) or "nothing"
            where = chain[-1] if chain else start
            sys.exit(f"handoff_scan: the chain from {start} branches or stops after {where}: {names}")
        kind, name, step_inversions = reached[0]
        inversions += step_inversions
        if kind == "port":
            return chain, name, inversions
        if name in chain:
            sys.exit(f"handoff_scan: the chain from {start} loops at {name}")
        chain.append(name)
        net = cells[name][1]["Q"]


# ----------------------------------------------------------------------
# Shift constraints
# ----------------------------------------------------------------------

def shift_settings(path):
    text = open(path).read()
    clocks = {}
    for name, period, port in re.findall(r"create_clock -name (\S+) -period ([\d.]+) \[get_ports \{?([^}\]]+)\}?\]", text):
        clocks[port.strip()] = float(period)
    held = {}
    for value, port in re.findall(r"set_case_analysis (\d) \[get_ports \{?([^}\]]+)\}?\]", text):
        held[port.strip()] = value
    if not clocks or not held:
        sys.exit(f"handoff_scan: {path} sets no clock or no case analysis")
    return clocks, held


# ----------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="scan description of a stitched netlist")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--shift-sdc", required=True, help="shift mode constraints")
    parser.add_argument("--top", default="rx_dfe", help="top module")
    parser.add_argument("--out", required=True, help="description to write")
    args = parser.parse_args()

    ports, cells, loads, drivers = read_netlist(args.netlist, args.top)
    clocks, held = shift_settings(args.shift_sdc)

    scan_inputs = sorted((port for port in ports if port.startswith("scan_in[")), key=lambda port: int(port[8:-1]))
    scan_inputs += [port for port in ("scan_tck_in",) if port in ports]
    scan_outputs = {port for port in ports if port.startswith("scan_out") or port == "scan_tck_out"}
    if not scan_inputs or not scan_outputs:
        sys.exit("handoff_scan: the netlist has no scan ports")

    chains = []
    on_chain = set()
    for start in scan_inputs:
        flops, end, inversions = trace(start, ports, cells, loads, drivers, scan_outputs)
        if not flops:
            sys.exit(f"handoff_scan: {start} reaches {end} through no flop")
        clock_roots = set()
        enables = set()
        for flop in flops:
            _cell, pins = cells[flop]
            clock_roots.add(backward(pins["CLK"], cells, drivers, ports))
            enables.add(backward(pins["SCE"], cells, drivers, ports))
        if len(clock_roots) != 1 or next(iter(clock_roots))[0] not in clocks:
            sys.exit(f"handoff_scan: the chain from {start} is clocked from {sorted(map(str, clock_roots))}")
        if {root for root, _ in enables} != {"scan_en"} or any(inversions % 2 for _, inversions in enables):
            sys.exit(f"handoff_scan: the chain from {start} is enabled from {sorted(map(str, enables))}, not scan_en alone in true polarity")
        clock, clock_inversions = next(iter(clock_roots))
        chains.append({
            "in": start,
            "out": end,
            "clock": clock,
            "edge": "rising" if clock_inversions % 2 == 0 else "falling",
            "flops": flops,
            "inversions": inversions,
        })
        on_chain.update(flops)

    scan_flops = {name for name, (cell, _pins) in cells.items() if SCAN_FLOP.match(cell)}
    left_out = sorted(scan_flops - on_chain)
    if left_out:
        sys.exit(f"handoff_scan: {len(left_out)} scan flops on no chain, {left_out[0]} first")
    ends = {chain["out"] for chain in chains}
    if len(ends) != len(chains):
        sys.exit("handoff_scan: two chains end on one port")

    rule = "# " + "-" * 70
    lines = [
        rule,
        "# rx_dfe_scan.txt: scan chains and test-mode settings of rx_dfe",
        rule,
        "",
        f"# traced from {args.top}'s final netlist: {len(chains)} chains, {len(on_chain)} scan flops",
        "",
        "# held during scan",
        "# port       value",
    ]
    for port in sorted(held):
        lines.append(f"{port:<12} {held[port]}")
    lines += [
        "rst_n        1",
        "trst_n       1",
        "",
        "# shift clocks",
        "# port       period_ns",
    ]
    for port in sorted(clocks):
        lines.append(f"{port:<12} {clocks[port]:.3f}")
    lines += [
        "",
        "# chains",
        "# chain  scan_in      scan_out      clock  edge    length  inversions  first_flop  last_flop",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"{index:<8} {chain['in']:<12} {chain['out']:<13} {chain['clock']:<6} {chain['edge']:<7} "
                     f"{len(chain['flops']):<7} {chain['inversions']:<11} {chain['flops'][0]}  {chain['flops'][-1]}")
    for index, chain in enumerate(chains):
        lines += ["", f"# chain {index} order, from {chain['in']} to {chain['out']}"]
        lines += [f"{index} {position} {flop}" for position, flop in enumerate(chain["flops"])]

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    print(f"handoff_scan: {len(chains)} chains of {lengths} flops")


if __name__ == "__main__":
    main()
