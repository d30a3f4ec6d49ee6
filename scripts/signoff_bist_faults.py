#!/usr/bin/env python3
# ----------------------------------------------------------------------
# signoff_bist_faults.py: BIST fault runs on a netlist
# ----------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

TIMEOUT_S = 1800
FAULT_BENCH = "tb/sram_fault.sv"


def fault_bench(config):
    root = Path(config).resolve().parent.parent
    configuration = tomllib.loads(Path(config).read_text())
    for bench in configuration.get("extra_bench", []):
        if FAULT_BENCH in bench.get("files", []):
            return root, bench
    raise ValueError(f"{config} lists no extra bench with {FAULT_BENCH}")


def simulate(command, environment, files, top, work, name):
    try:
        run = subprocess.run(command + [str(files), top], cwd=work, env=environment, capture_output=True, text=True,
                             timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        return False, f"{name} did not run: {error}"
    log = work / f"{name}.log"
    log.write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.strip()]
    verdict = lines[-1] if lines else ""
    placed = next((line for line in lines if line.startswith("fault:")), "no fault placed")
    if run.returncode != 0 or verdict != "BENCH PASS":
        return False, f"{name} ended with {run.returncode} and '{verdict[:60]}'; see {log}"
    return True, f"{name}: BENCH PASS, {re.sub(r' in .*', '', placed)}"


def main():
    parser = argparse.ArgumentParser(description="Runs the BIST fault bench of the sign-off configuration on a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--model", action="append", required=True, help="cell or macro simulation model")
    parser.add_argument("--simulator", required=True, help="command that takes a file list and a top")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        root, bench = fault_bench(arguments.config)
        runs = bench.get("plusargs", [])
        if not runs:
            raise ValueError("the fault bench lists no run")
        for path in [arguments.netlist, *arguments.model, *(root / name for name in bench["files"])]:
            if not Path(path).is_file():
                raise ValueError(f"{path} does not exist")
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"signoff_bist_faults: FAIL, {error}")
        return 1

    # leading NAME=value words of the command go to its environment
    words = shlex.split(arguments.simulator)
    environment = dict(os.environ)
    while words and re.match(r"^\w+=", words[0]):
        name, value = words.pop(0).split("=", 1)
        environment[name] = value

    # The netlist takes the kit's models, the fault module binds into
    # them, and the bench drives the block through its TAP.
    sources = ["+define+FUNCTIONAL", "--timescale 1ns/1ps", str(Path(arguments.netlist).resolve())]
    sources += [str(Path(model).resolve()) for model in arguments.model]
    sources += [str(root / name) for name in bench["files"]]

    faults, passed = [], 0
    for number, run in enumerate(runs, start=1):
        files = work / f"run{number}.f"
        files.write_text("\n".join(sources + shlex.split(run) + ["+period_ns=8.333"]) + "\n")
        good, text = simulate(words, environment, files, bench["top"], work, f"run{number}")
        print(f"{run}\n  {text}")
        if good:
            passed += 1
        else:
            faults.append(text)

    print(f"netlist {arguments.netlist}: {passed} of {len(runs)} fault runs pass")
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"signoff_bist_faults: FAIL, {len(faults)} of {len(runs)} runs")
        return 1
    print(f"signoff_bist_faults: PASS, {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
