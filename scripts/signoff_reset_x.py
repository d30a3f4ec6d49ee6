#!/usr/bin/env python3
# ----------------------------------------------------------------------
# signoff_reset_x.py: control outputs known after reset, from X
# ----------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CLK_PERIOD_NS = 8.333
TCK_PERIOD_NS = 50.0
TIMEOUT_S = 1800

# data buses of the rx_dfe Interface Specification, Section 1, the only
# outputs that may stay unknown
DATA_PORTS = {"cube_rd_data", "cube_wr_chirp", "rsp_data"}

# minimum reset lengths of the interface specification, in cycles of
# each domain's clock
RESET_CYCLES = {"rst_n": ("clk", 4), "trst_n": ("tck", 2)}
CYCLES_AFTER = 64


def read_netlist(path, top):
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path} has no module {top}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M):
        for name in names.replace(",", " ").split():
            ports[name] = (direction, width or "")
    if not ports:
        raise ValueError(f"the module {top} declares no port")
    cells = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", module.group(2), re.M)) - {"input", "output", "inout", "wire", "assign"}
    return ports, cells


# modules and primitives that the models define
def read_models(paths):
    defined = set()
    for path in paths:
        defined |= set(re.findall(r"^\s*(?:module|primitive)\s+(\w+)", Path(path).read_text(), re.M))
    return defined


# bit names of a value printed with %b, most significant first
def bit_names(name, width):
    if not width:
        return [name]
    high, low = map(int, re.findall(r"\d+", width))
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def testbench(top, ports, controls):
    lines = ["`timescale 1ns/10ps", "module reset_x_bench;"]
    for name, (direction, width) in ports.items():
        if name in ("clk", "tck"):
            lines.append(f"  reg {name} = 1'b0;")
        else:
            lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width} {name};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for name in ports)});")

    # Both resets are low from time 0 for their minimum length, asserted
    # while every register is still unknown.
    lines.append("  initial begin")
    for name, (direction, _) in ports.items():
        if direction == "input" and name not in ("clk", "tck"):
            lines.append(f"    {name} = 0;")
    lines.append("  end")
    lines += [f"  always #{CLK_PERIOD_NS / 2} clk = ~clk;", f"  always #{TCK_PERIOD_NS / 2} tck = ~tck;"]
    for reset, (clock, cycles) in RESET_CYCLES.items():
        lines += ["  initial begin", f"    repeat ({cycles}) @(posedge {clock});", f"    @(negedge {clock});",
                  f"    {reset} = 1;", f"    $write(\"RELEASE {reset} %0.3f\\n\", $realtime);", "  end"]

    # every control output at each falling edge of either clock
    fields = " ".join(f"{name}=%b" for name in controls)
    values = ", ".join(controls)
    for clock in ("clk", "tck"):
        lines += [f"  always @(negedge {clock})", f"    $write(\"SAMPLE {clock} %0.3f {fields}\\n\", $realtime, {values});"]
    lines += ["  initial begin", f"    #({CYCLES_AFTER + 8} * {CLK_PERIOD_NS} + {4 * TCK_PERIOD_NS});", "    $write(\"DONE\\n\");",
              "    $finish;", "  end", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Runs reset from X on a netlist and checks that no control output stays unknown.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rx_dfe")
    parser.add_argument("--model", action="append", required=True, help="cell or macro simulation model")
    parser.add_argument("--simulator", required=True, help="command that takes a file list and a top")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        ports, cells = read_netlist(arguments.netlist, arguments.top)
        for needed in ("clk", "tck", *RESET_CYCLES):
            if needed not in ports:
                raise ValueError(f"the netlist has no port {needed}")
        for name in sorted(DATA_PORTS):
            if ports.get(name, ("",))[0] != "output":
                raise ValueError(f"the data bus {name} is not an output of the netlist")
        for model in arguments.model:
            if not Path(model).is_file():
                raise ValueError(f"the model {model} does not exist")
        missing = sorted(cells - read_models(arguments.model))
        if missing:
            raise ValueError(f"no model defines {', '.join(missing[:8])}, used in the netlist")
    except (OSError, ValueError) as error:
        print(f"signoff_reset_x: FAIL, {error}")
        return 1
    controls = [name for name, (direction, _) in ports.items() if direction == "output" and name not in DATA_PORTS]

    (work / "bench.sv").write_text(testbench(arguments.top, ports, controls))
    (work / "files.f").write_text("\n".join([*map(str, map(Path.resolve, map(Path, arguments.model))),
                                             str(Path(arguments.netlist).resolve()), str(work / "bench.sv")]) + "\n")
    # leading NAME=value words of the command go to its environment
    words = shlex.split(arguments.simulator)
    environment = dict(os.environ)
    while words and re.match(r"^\w+=", words[0]):
        name, value = words.pop(0).split("=", 1)
        environment[name] = value
    command = words + [str(work / "files.f"), "reset_x_bench"]
    try:
        run = subprocess.run(command, cwd=work, env=environment, capture_output=True, text=True, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"signoff_reset_x: FAIL, the simulation did not run: {error}")
        return 1
    (work / "simulation.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or "DONE" not in run.stdout:
        print(f"signoff_reset_x: FAIL, the simulation ended with {run.returncode}; see {work / 'simulation.log'}")
        print("\n".join((run.stdout + run.stderr).splitlines()[-10:]))
        return 1

    # Every sample counts: the resets clear their registers as they are
    # asserted, so a control output is known from the first falling edge.
    releases, samples, unknown = {}, 0, {}
    for line in run.stdout.splitlines():
        words = line.split()
        if words[:1] == ["RELEASE"] and len(words) == 3:
            releases[words[1]] = float(words[2])
        elif words[:1] == ["SAMPLE"]:
            values = dict(word.split("=", 1) for word in words[3:])
            if set(values) != set(controls):
                print(f"signoff_reset_x: FAIL, cannot read the sample '{line[:80]}'")
                return 1
            samples += 1
            for name, value in values.items():
                bits = bit_names(name, ports[name][1])
                if len(value) != len(bits):
                    print(f"signoff_reset_x: FAIL, {name} has {len(value)} bits in the sample '{line[:80]}'")
                    return 1
                for bit, state in zip(bits, value):
                    if state in "xXzZ":
                        unknown.setdefault(bit, (words[2], state.lower()))

    faults = []
    if set(releases) != set(RESET_CYCLES):
        faults.append(f"the log shows the release of {sorted(releases)} only")
    if samples < CYCLES_AFTER:
        faults.append(f"only {samples} samples in the log")
    for name, (time, value) in unknown.items():
        faults.append(f"{name} is {value} at {time} ns")

    print(f"netlist {arguments.netlist}, {len(cells)} cell types, {len(controls)} control outputs: "
          + ", ".join(name + ports[name][1] for name in controls))
    print("released " + ", ".join(f"{reset} at {time:g} ns" for reset, time in releases.items()) + f", {samples} samples")
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"signoff_reset_x: FAIL, {len(faults)} faults")
        return 1
    print("signoff_reset_x: PASS, no control output unknown")
    return 0


if __name__ == "__main__":
    sys.exit(main())
