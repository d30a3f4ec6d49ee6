#!/usr/bin/env python3
# ----------------------------------------------------------------------
# signoff_scan_shift.py: shift simulation through every scan chain
# ----------------------------------------------------------------------

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

CLK_PERIOD_NS = 33.333
TCK_PERIOD_NS = 50.0
CLOCK_TO_Q_NS = 0.1
EXTRA_CYCLES = 64
TIMEOUT_S = 3600


class InputError(Exception):
    pass


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def read_netlist(path, top):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise InputError(f"{path} has no module {top}")
    body = module.group(2)

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            ports[name] = (direction, width or "")
    if not ports:
        raise InputError(f"the module {top} declares no port")

    instances = []
    for cell, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", body, re.M | re.S):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            pins[pin] = net.strip()
        instances.append((cell, name, pins))
    assigns = dict((left.strip(), right.strip()) for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M))
    return ports, instances, assigns


def index_netlist(instances, assigns):
    sinks, by_name = {}, {}
    for cell, name, pins in instances:
        by_name[name] = (cell, pins)
        for pin, net in pins.items():
            sinks.setdefault(net, []).append((cell, name, pin))
    for left, right in assigns.items():
        sinks.setdefault(right, []).append(("assign", left, "A"))
    return sinks, by_name


def trace_chain(start, end, sinks, by_name, through):
    """Scan flops from the port start to the port end, and the number of inversions."""

    def follow(net, depth=0):
        found = [("port", end, 0)] if net == end else []
        for cell, name, pin in sinks.get(net, []):
            if cell == "assign":
                found += [(kind, target, parity) for kind, target, parity in follow(name, depth + 1)] if depth < 16 else []
            elif pin == "SCD":
                found.append(("flop", name, 0))
            elif depth < 16 and cell in through and pin == through[cell][0]:
                input_pin, output_pin, inverts = through[cell]
                if output_pin in by_name[name][1]:
                    for kind, target, parity in follow(by_name[name][1][output_pin], depth + 1):
                        found.append((kind, target, parity ^ inverts))
        return found

    flops, parity, net, seen = [], 0, start, set()
    while True:
        found = follow(net)
        ports = [entry for entry in found if entry[0] == "port"]
        following = [entry for entry in found if entry[0] == "flop"]
        if ports and not following:
            return flops, parity ^ ports[0][2]
        if len(following) != 1:
            raise InputError(f"the chain from {start} splits or breaks after {len(flops)} flops ({len(following)} scan inputs follow)")
        _, flop, inverts = following[0]
        if flop in seen:
            raise InputError(f"the chain from {start} meets {flop} twice")
        if "Q" not in by_name[flop][1]:
            raise InputError(f"the chain from {start} ends at {flop}, which has no Q")
        seen.add(flop)
        flops.append(flop)
        parity ^= inverts
        net = by_name[flop][1]["Q"]


# ----------------------------------------------------------------------
# Cell models from Liberty
# ----------------------------------------------------------------------

def liberty_groups(text, kind):
    """Name and body of each group of one kind, found by brace depth."""
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{{", text):
        depth, position = 1, match.end()
        while depth:
            opening, closing = text.find("{", position), text.find("}", position)
            if closing < 0:
                raise InputError(f"an unclosed {kind} group {match.group(1)}")
            if 0 <= opening < closing:
                depth, position = depth + 1, opening + 1
            else:
                depth, position = depth - 1, closing + 1
        yield match.group(1), text[match.end():position - 1]


def expression(function):
    text = function.strip().strip('"')
    text = re.sub(r"(\w+)'", r"!\1", text)
    return text.replace("*", " & ").replace("+", " | ").replace("!", "~")


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", body)
    return match.group(1).strip() if match else None


def cell_model(name, body):
    pins = {}
    for pin, pin_body in liberty_groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins[pin] = (direction, attribute(pin_body, "function") or attribute(pin_body, "state_function"))
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs] + [f"  output {pin};" for pin in outputs]

    flops = list(liberty_groups(body, "ff"))
    latches = list(liberty_groups(body, "latch"))
    if attribute(body, "clock_gating_integrated_cell"):
        roles = {role: pin for pin, pin_body in liberty_groups(body, "pin")
                 for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin")
                 if re.search(rf"\b{role}\s*:\s*\"?true", pin_body)}
        if attribute(body, "clock_gating_integrated_cell") != "latch_posedge_precontrol" or len(roles) < 3:
            raise InputError(f"{name} is a clock gate of a kind that this model does not cover")
        clock, gate, out = roles["clock_gate_clock_pin"], roles["clock_gate_enable_pin"], roles["clock_gate_out_pin"]
        enable = f"{gate} | {roles['clock_gate_test_pin']}" if "clock_gate_test_pin" in roles else gate
        lines += ["  reg enabled;", f"  always @(*) if (!{clock}) enabled = {enable};", f"  assign {out} = {clock} & enabled;"]
    elif flops or latches:
        group, state = (flops or latches)[0]
        states = [part.strip() for part in group.split(",")]
        lines += [f"  reg {states[0]};"] + ([f"  wire {states[1]} = ~{states[0]};"] if len(states) > 1 else [])
        clear, preset = attribute(state, "clear"), attribute(state, "preset")
        if flops:
            clock = attribute(state, "clocked_on")
            edges = [f"posedge ({expression(clock)})"]
            edges += [f"posedge ({expression(level)})" for level in (clear, preset) if level]
            lines.append(f"  always @({' or '.join(edges)})")
            data = expression(attribute(state, "next_state"))
        else:
            lines.append("  always @(*)")
            data = expression(attribute(state, "data_in"))
        branches = []
        if clear:
            branches.append(f"if ({expression(clear)}) {states[0]} <= #{CLOCK_TO_Q_NS} 1'b0;")
        if preset:
            branches.append(f"if ({expression(preset)}) {states[0]} <= #{CLOCK_TO_Q_NS} 1'b1;")
        if flops:
            branches.append(f"{states[0]} <= #{CLOCK_TO_Q_NS} {data};")
        else:
            branches.append(f"if ({expression(attribute(state, 'enable'))}) {states[0]} <= #{CLOCK_TO_Q_NS} {data};")
        lines.append("    " + " else ".join(branches))
        for pin in outputs:
            lines.append(f"  assign {pin} = {expression(pins[pin][1])};")
    else:
        for pin in outputs:
            function = pins[pin][1]
            if not function:
                raise InputError(f"{name}/{pin} has no function in Liberty")
            value = function.strip().strip('"')
            constants = {"0": "1'b0", "1": "1'b1"}
            lines.append(f"  assign {pin} = {constants.get(value) or expression(value)};")
    lines.append("endmodule")
    return "\n".join(lines)


def pass_through(cells):
    """Cells of one input whose output is that input or its inverse: buffers, delay cells and inverters."""
    through = {}
    for name, body in cells.items():
        pins = {pin: (attribute(pin_body, "direction"), attribute(pin_body, "function"))
                for pin, pin_body in liberty_groups(body, "pin")}
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or not outputs[0][1]:
            continue
        function = outputs[0][1].replace(" ", "").replace("(", "").replace(")", "")
        if function == inputs[0]:
            through[name] = (inputs[0], outputs[0][0], 0)
        elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            through[name] = (inputs[0], outputs[0][0], 1)
    return through


def macro_stub(name, lef_text):
    """A macro as its pins, with every output unknown."""
    body = re.search(rf"^MACRO\s+{re.escape(name)}\s*\n(.*?)^END\s+{re.escape(name)}(?=\s)", lef_text, re.M | re.S)
    if not body:
        raise InputError(f"no LEF view of {name}")
    buses = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body.group(1), re.M | re.S):
        if re.search(r"\bUSE\s+(POWER|GROUND)\b", pin_body):
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
        bus, index = (re.match(r"(.+)\[(\d+)\]$", pin).groups() if pin.endswith("]") else (pin, None))
        entry = buses.setdefault(bus, [direction.group(1).lower() if direction else "input", []])
        if index is not None:
            entry[1].append(int(index))
    lines = [f"module {name} ({', '.join(buses)});"]
    for bus, (direction, indices) in buses.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        lines.append(f"  {'output' if direction == 'output' else 'input'} {width}{bus};")
        if direction == "output":
            lines.append(f"  assign {bus} = 'x;")
    lines.append("endmodule")
    return "\n".join(lines)


# ----------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------

def testbench(top, ports, chains, length):
    lines = ["`timescale 1ns/10ps", "module scan_shift_bench;"]

    # Clocks start low in their declaration, so that time 0 has no edge.
    for name, (direction, width) in ports.items():
        if name in ("clk", "tck"):
            lines.append(f"  reg {name} = 1'b0;")
        else:
            lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width} {name};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for name in ports)});")
    lines += [f"  always #{CLK_PERIOD_NS / 2} clk = ~clk;", f"  always #{TCK_PERIOD_NS / 2} tck = ~tck;"]

    # Bit k is captured at rising edge k, and the chain's end is read at
    # the falling edge after it, when bit k + 1 is applied.
    for index, (name, (scan_in, scan_out, clock, bits)) in enumerate(chains.items()):
        lines.append(f"  reg [{len(bits) - 1}:0] pattern_{index} = {len(bits)}'b{''.join(reversed(bits))};")
        lines.append(f"  integer cycle_{index} = 0;")
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append(f"    $write(\"OUT {name} %0d %b\\n\", cycle_{index}, {scan_out});")
        lines.append(f"    cycle_{index} = cycle_{index} + 1;")
        lines.append(f"    if (cycle_{index} < {len(bits)}) {scan_in} = pattern_{index}[cycle_{index}];")
        lines.append("  end")

    # Shift settings go straight to 1 with no 0 before them, because a
    # reset pulse at time 0 would clear flops that must start unknown.
    shift = ("rst_n", "trst_n", "test_mode", "scan_en")
    lines.append("  initial begin")
    for name, (direction, width) in ports.items():
        if direction == "input" and name not in (*shift, "clk", "tck"):
            lines.append(f"    {name} = 0;")
    lines += [f"    {name} = 1;" for name in shift]
    for index, (name, (scan_in, scan_out, clock, bits)) in enumerate(chains.items()):
        lines.append(f"    {scan_in} = pattern_{index}[0];")
    lines.append(f"    #({length} * {TCK_PERIOD_NS} + {4 * TCK_PERIOD_NS});")
    lines.append("    $write(\"DONE\\n\");")
    lines.append("    $finish;")
    lines += ["  end", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rx_dfe")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    parser.add_argument("--simulator", required=True, help="command that takes a file list and a top")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        ports, instances, assigns = read_netlist(arguments.netlist, arguments.top)
        for needed in ("clk", "tck", "rst_n", "trst_n", "test_mode", "scan_en", "scan_in", "scan_out", "scan_tck_in", "scan_tck_out"):
            if needed not in ports:
                raise InputError(f"the netlist has no port {needed}")
        width = int(re.match(r"\[(\d+):", ports["scan_in"][1]).group(1)) + 1 if ports["scan_in"][1] else 1

        liberty = Path(arguments.liberty).read_text()
        cells = dict(liberty_groups(liberty, "cell"))
        through = pass_through(cells)

        # chains as stitched
        generator = random.Random(1)
        chains, lengths = {}, {}
        sinks, by_name = index_netlist(instances, assigns)
        on_chains = set()
        for index in range(width):
            flops, parity = trace_chain(f"scan_in[{index}]", f"scan_out[{index}]", sinks, by_name, through)
            lengths[f"clk{index}"] = (len(flops), parity)
            on_chains.update(flops)
        flops, parity = trace_chain("scan_tck_in", "scan_tck_out", sinks, by_name, through)
        lengths["tck"] = (len(flops), parity)
        on_chains.update(flops)
        scan_flops = {name for _, name, pins in instances if "SCD" in pins}
        off_chains = sorted(scan_flops - on_chains)
        longest = max(length for length, _ in lengths.values())
        for index in range(width):
            bits = [str(generator.randint(0, 1)) for _ in range(longest + EXTRA_CYCLES)]
            chains[f"clk{index}"] = (f"scan_in[{index}]", f"scan_out[{index}]", "clk", bits)
        chains["tck"] = ("scan_tck_in", "scan_tck_out", "tck",
                         [str(generator.randint(0, 1)) for _ in range(lengths["tck"][0] + EXTRA_CYCLES)])

        # cells as Liberty states them, with a clock to output delay
        used = {cell for cell, _, _ in instances}
        models, lef_text = [], "".join(Path(path).read_text() for path in arguments.lef)
        for cell in sorted(used):
            if cell in cells:
                models.append(cell_model(cell, cells[cell]))
            else:
                models.append(macro_stub(cell, lef_text))
    except (InputError, OSError, AttributeError) as error:
        print(f"signoff_scan_shift: FAIL, {error}")
        return 1

    (work / "cells.v").write_text("`timescale 1ns/10ps\n" + "\n\n".join(models) + "\n")
    (work / "bench.sv").write_text(testbench(arguments.top, ports, chains, longest + EXTRA_CYCLES))
    (work / "files.f").write_text(f"{work / 'cells.v'}\n{Path(arguments.netlist).resolve()}\n{work / 'bench.sv'}\n")

    # simulation
    # leading NAME=value words of the command go to its environment
    words = shlex.split(arguments.simulator)
    environment = dict(os.environ)
    while words and re.match(r"^\w+=", words[0]):
        name, value = words.pop(0).split("=", 1)
        environment[name] = value
    command = words + [str(work / "files.f"), "scan_shift_bench"]
    try:
        run = subprocess.run(command, cwd=work, env=environment, capture_output=True, text=True, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"signoff_scan_shift: FAIL, the simulation did not run: {error}")
        return 1
    (work / "simulation.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or "DONE" not in run.stdout:
        print(f"signoff_scan_shift: FAIL, the simulation ended with {run.returncode}; see {work / 'simulation.log'}")
        print("\n".join((run.stdout + run.stderr).splitlines()[-10:]))
        return 1

    # The first bit shifted in leaves the chain's last flop after as many
    # clocks as the chain has flops.
    seen = {name: {} for name in chains}
    for line in run.stdout.splitlines():
        match = re.match(r"OUT (\S+) (\d+) ([01xXzZ])$", line)
        if match and match.group(1) in seen:
            seen[match.group(1)][int(match.group(2))] = match.group(3).lower()
    faults = []
    if off_chains:
        faults.append(f"{len(off_chains)} scan flops lie on no chain, such as {off_chains[0]}")
    print(f"{'chain':<6} {'flops':>6} {'first known':>12} {'shifted':>8}  verdict")
    for name, (_, _, _, bits) in chains.items():
        length, parity = lengths[name]
        outputs = seen[name]
        if len(outputs) < len(bits) - 1:
            faults.append(f"{name}: the log holds {len(outputs)} of {len(bits) - 1} shift cycles")
            continue
        known = next((cycle for cycle in sorted(outputs) if outputs[cycle] in "01"), None)
        wrong = [cycle for cycle in range(length - 1, len(bits) - 1)
                 if outputs.get(cycle) != str(int(bits[cycle - length + 1]) ^ parity)]
        verdict = "exact" if known == length - 1 and not wrong else "WRONG"
        print(f"{name:<6} {length:>6} {('-' if known is None else known + 1):>12} {len(bits):>8}  {verdict}")
        if known != length - 1:
            faults.append(f"{name}: the first known bit leaves after {'no' if known is None else known + 1} clocks, not {length}")
        if wrong:
            faults.append(f"{name}: {len(wrong)} bits differ from the pattern shifted {length} flops, first after clock {wrong[0] + 1}")
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"signoff_scan_shift: FAIL, {len(faults)} faults")
        return 1
    print(f"signoff_scan_shift: PASS, {len(chains)} chains of {len(scan_flops)} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
