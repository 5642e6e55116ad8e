#!/usr/bin/env python3
"""Four-state simulation of wbh from an unknown state through both resets, on the RTL and on gate netlists."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

from cell_models import write_cell_models

BENCH = "scripts/wbh_reset_x_tb.sv"
BENCH_TOP = "wbh_reset_x_tb"
CONTROL_OUTPUT = re.compile(r"(valid|ready|readyout|resp)$")


def control_outputs(top_rtl):
    with open(top_rtl) as source:
        text = source.read()
    return sorted(name for name in re.findall(r"output\s+logic\s+(\w+)\s*[,)]", text) if CONTROL_OUTPUT.search(name))


def run(label, command, folder, outputs, timeout):
    log_path = os.path.join(folder, "sim.log")
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL reset x {label}: no verdict within {timeout} s, see {log_path}")
        return False
    except OSError as error:
        print(f"FAIL reset x {label}: the simulator did not start ({error})")
        return False
    seconds = time.monotonic() - start
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()

    checked = set()
    for line in lines:
        if line.startswith("CHECKED "):
            checked.update(line.split()[1:line.split().index("over")])
    unchecked = [name for name in outputs if name not in checked]
    verdicts = [line for line in lines if line.startswith("RESET X ")]
    activity = next((line for line in lines if line.startswith("ACTIVITY ")), "ACTIVITY none")
    passed = status == 0 and verdicts == ["RESET X PASS"] and not unchecked
    if passed:
        print(f"PASS reset x {label}: {len(outputs)} control outputs known every cycle after reset, "
              f"{activity.split(' ', 1)[1]}, {seconds:.0f} s")
        return True
    for line in [line for line in lines if line.startswith("FAIL ")][:10]:
        print(f"  {line}")
    reason = verdicts[-1] if verdicts else f"no verdict, exit {status}"
    if unchecked:
        reason += f", outputs not checked: {' '.join(unchecked)}"
    print(f"FAIL reset x {label}: {reason}, see {log_path}")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="run command of the four-state simulator")
    parser.add_argument("--gate-options", default="", help="simulator options for gate netlists")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-root", default=".", help="folder that holds the RTL and macro models")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL")
    parser.add_argument("--netlist", action="append", default=[], metavar="LABEL=FILE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    macro_models = [os.path.join(arguments.rtl_root, "macros", f"{name}.sv") for name in design["macros"]]
    top_rtl = os.path.join(arguments.rtl_root, "rtl", f"{design['top']}.sv")
    outputs = control_outputs(top_rtl)
    simulator = shlex.split(arguments.simulator)
    failed = 0
    if not outputs:
        print(f"FAIL reset x: no control output found in {top_rtl}")
        failed += 1

    runs = []
    if arguments.rtl:
        defines = [f"+define+{name}" for name in design.get("defines") or []]
        runs.append(("rtl", [os.path.join(arguments.rtl_root, path) for path in design["files"]], defines))
    for entry in arguments.netlist:
        label, _, path = entry.partition("=")
        runs.append((label, [path], shlex.split(arguments.gate_options)))
    if not runs:
        print("FAIL reset x: nothing to simulate")
        failed += 1

    for label, sources, options in runs:
        folder = os.path.join(arguments.out, label)
        os.makedirs(folder, exist_ok=True)
        missing = [path for path in sources + macro_models if not os.path.isfile(path)]
        if missing:
            print(f"FAIL reset x {label}: missing {' '.join(missing)}")
            failed += 1
            continue
        models = os.path.join(folder, "cells.v")
        absent = write_cell_models(sources, models)
        if absent:
            print(f"FAIL reset x {label}: no model for {' '.join(absent[:10])}")
            failed += 1
            continue
        files = [models] + macro_models + sources + [BENCH]
        file_list = os.path.join(folder, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(files) + "\n")
        command = simulator + options + ["-f", file_list, "--top", BENCH_TOP]
        if not run(label, command, folder, outputs, arguments.timeout):
            failed += 1

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
