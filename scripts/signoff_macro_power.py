#!/usr/bin/env python3
# ----------------------------------------------------------------------
# signoff_macro_power.py: SRAM access power missed by the power run
# ----------------------------------------------------------------------

import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# A memory enable and its read or write enable are high together, so the
# power run, which takes the pins of a Liberty "when" as independent,
# gives an access a fraction of its energy. Each port is taken here as
# idle, reading or writing, which holds when its MEN duty is the sum of
# its REN and WEN duties.
DUTY_TOLERANCE = 0.002
AGREEMENT = 0.02
ABSOLUTE_MW = 0.002


class InputError(Exception):
    pass


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------

def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def read_clock_energies(path):
    text = read_text(path)
    cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not cell:
        raise InputError(f"{path} defines no cell")
    ports = {}
    for port in re.findall(r"pin\s*\(\s*\"?([A-Z])_CLK\"?\s*\)", text):
        start = re.search(rf"pin\s*\(\s*\"?{port}_CLK\"?\s*\)\s*{{", text).end()
        depth = 1
        end = start
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[start:end]
        energies = {}
        for condition, value in re.findall(r"when\s*:\s*\"([^\"]+)\"\s*;\s*rise_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-\d.eE+]+)", body):
            states = tuple(sorted(term.strip() for term in condition.split("&")))
            energies[states] = float(value)
        if len(energies) != 8:
            raise InputError(f"{path}: {port}_CLK has {len(energies)} enable states, not the 8 of MEN, WEN and REN")
        ports[port] = energies
    if not ports:
        raise InputError(f"{path}: {cell.group(1)} has no clock pin")
    return cell.group(1), ports


# one line a pin, then the Tcl that applies them
def read_activity(path):
    activity = {}
    pattern = re.compile(r"^set\s+\"::so::activity\((.+)\)\"\s+\{([-\d.eE+]+)\s+([-\d.eE+]+)\}\s*$")
    applying = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        match = pattern.match(line)
        if match and not applying:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        elif not match and activity and line.startswith("foreach "):
            applying = True
        elif not applying or "::so::activity(" in line and line.startswith("set "):
            raise InputError(f"{path}:{number}: cannot read '{line[:80]}'")
    if not activity or not applying:
        raise InputError(f"{path} holds no activity or does not apply it")
    return activity


def read_instances(path):
    instances = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise InputError(f"{path} lacks its header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}: cannot read '{line[:80]}'")
        instances[fields[0]] = fields[1]
    return instances


def read_macro_mw(path):
    try:
        configuration = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"cannot read {path}: {error}")
    return configuration.get("power", {}).get("macro_mw", {})


# ----------------------------------------------------------------------
# Energy per clock edge
# ----------------------------------------------------------------------

def state_energy(energies, port, memory, write, read):
    key = tuple(sorted([("" if memory else "!") + f"{port}_MEN",
                        ("" if write else "!") + f"{port}_WEN",
                        ("" if read else "!") + f"{port}_REN"]))
    if key not in energies:
        raise InputError(f"no energy for {' & '.join(key)}")
    return energies[key]


def port_power(energies, port, pins):
    rate = pins["CLK"][0] / 2.0
    memory, write, read = pins["MEN"][1], pins["WEN"][1], pins["REN"][1]

    # as the power run takes it
    independent = 0.0
    for memory_bit in (0, 1):
        for write_bit in (0, 1):
            for read_bit in (0, 1):
                probability = ((memory if memory_bit else 1 - memory) * (write if write_bit else 1 - write)
                               * (read if read_bit else 1 - read))
                independent += probability * state_energy(energies, port, memory_bit, write_bit, read_bit)

    # idle, reading or writing
    constant = all(pins[name][0] == 0.0 for name in ("WEN", "REN"))
    if constant:
        joint = independent
    else:
        if abs(memory - write - read) > DUTY_TOLERANCE or write * read > DUTY_TOLERANCE:
            raise InputError(f"MEN duty {memory:.5f} is not the sum of WEN {write:.5f} and REN {read:.5f}")
        joint = (read * state_energy(energies, port, 1, 0, 1) + write * state_energy(energies, port, 1, 1, 0)
                 + (1 - memory) * state_energy(energies, port, 0, 0, 0))
    return rate * joint * 1e-9, rate * independent * 1e-9


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="SRAM access power that a power run with independent enables leaves out.")
    parser.add_argument("--activity", required=True, help="the power run's activity, one 'set' line a pin")
    parser.add_argument("--instances", required=True, help="the power run's instance table")
    parser.add_argument("--liberty", action="append", required=True, help="a macro's Liberty at the power run's corner")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] macro_mw")
    arguments = parser.parse_args()

    try:
        cells = dict(read_clock_energies(path) for path in arguments.liberty)
        activity = read_activity(arguments.activity)
        instances = read_instances(arguments.instances)
        configured = read_macro_mw(arguments.config)

        missing = defaultdict(list)
        for instance, cell in sorted(instances.items()):
            if cell not in cells:
                continue
            for port, energies in cells[cell].items():
                pins = {}
                for name in ("CLK", "MEN", "WEN", "REN"):
                    key = f"{instance}.{port}_{name}"
                    if key not in activity:
                        raise InputError(f"no activity for {key}")
                    pins[name] = activity[key]
                joint, independent = port_power(energies, port, pins)
                print(f"{instance} port {port}: {joint:.4f} mW by access, {independent:.4f} mW with independent enables")
                missing[(cell, instance)].append(joint - independent)
        if not missing:
            raise InputError("no instance of the given macros is in the instance table")
    except InputError as error:
        print(f"signoff_macro_power: FAIL, {error}")
        return 1

    faults = []
    by_cell = defaultdict(list)
    for (cell, instance), values in missing.items():
        by_cell[cell].append(sum(values))
    for cell, values in sorted(by_cell.items()):
        mean = sum(values) / len(values)
        spread = max(values) - min(values)
        have = configured.get(cell, 0.0)
        print(f"{cell}: {len(values)} instances, {mean:.4f} mW each missed (spread {spread:.4f}), macro_mw {have:.4f}")
        if spread > max(AGREEMENT * abs(mean), ABSOLUTE_MW):
            faults.append(f"the {cell} instances miss different powers, so one macro_mw cannot add it")
        if abs(have - mean) > max(AGREEMENT * abs(mean), ABSOLUTE_MW):
            faults.append(f"macro_mw.{cell} is {have:.4f} mW, the run misses {mean:.4f} mW")
    for cell in sorted(set(configured) - set(by_cell)):
        faults.append(f"macro_mw.{cell} names a macro that this check does not judge")
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print("signoff_macro_power: FAIL")
        return 1
    print("signoff_macro_power: PASS, macro_mw adds the access power that the power run leaves out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
