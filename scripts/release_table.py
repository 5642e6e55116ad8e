#!/usr/bin/env python3
"""Main figures of whole sign-off runs side by side, as a Markdown table.

Reads the report.json of each run and the .time file that make writes beside
it (start, length, exit status), and prints one column for each run. Every
figure that the table names must be in every report: a missing report, time
file, figure or item stops the script with exit 2, so that no column is ever
left blank or filled with a guess.

    scripts/release_table.py base=build/signoff/wbh:build/signoff/wbh.time \
        "ECO A=build/eco/signoff_a:build/eco/signoff_a.time" ...
"""
import json
import re
import sys


class Missing(Exception):
    pass


def figure(report, key):
    if key not in report["figures"]:
        raise Missing(f"figure {key} is not in the report of {report['name']}")
    return report["figures"][key]


def item(report, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry
    raise Missing(f"item {check}:{name} is not in the report of {report['name']}")


def number(text, pattern, where):
    match = re.search(pattern, text)
    if not match:
        raise Missing(f"no figure in '{text}' ({where})")
    return float(match.group(1))


def verdict(report):
    counts = {}
    for check in report["checks"].values():
        counts[check["status"]] = counts.get(check["status"], 0) + 1
    passed = counts.pop("pass", 0)
    rest = ", ".join(f"{n} {status}" for status, n in sorted(counts.items()))
    return f"{report['verdict']}, {passed} passed" + (f" ({rest})" if rest else "")


def duration(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Missing(f"time file {path}: {error.strerror}")
    match = re.search(r"started (\S+ \S+), (\d+) s \(\d+ min\), exit (\d+)", text)
    if not match:
        raise Missing(f"time file {path} is not in the form that make writes: {text.strip()}")
    seconds = int(match.group(2))
    return f"{match.group(1)[11:16]}, {seconds // 3600} h {seconds % 3600 // 60:02d} min, exit {match.group(3)}"


def ps(ns):
    return f"{ns * 1000:+.1f} ps"


ROWS = [
    ("verdict (release bars)", lambda r: verdict(r) + (" with --release" if r.get("release") else "")),
    ("setup, func at SS", lambda r: ps(figure(r, "setup_slack_func_SS_ns"))),
    ("hold, func at FF", lambda r: ps(figure(r, "hold_slack_func_FF_ns"))),
    ("setup, shift at SS", lambda r: f"{figure(r, 'setup_slack_shift_SS_ns'):+.2f} ns"),
    ("port skew, worst corner", lambda r: f"{figure(r, 'port_skew_ns') * 1000:.1f} ps"),
    ("worst slew at SS", lambda r: "%.4f ns" % number(item(r, "electrical", "slew/func/SS")["text"],
                                                       r"worst \S+ ([0-9.]+) ns", "slew/func/SS")),
    ("power (workload)", lambda r: f"{figure(r, 'power_mw'):.1f} mW"),
    ("static drop VDD / VSS", lambda r: "%.2f%% / %.2f%%" % (
        number(item(r, "ir", "drop/VDD")["text"], r"([0-9.]+) %", "drop/VDD"),
        number(item(r, "ir", "drop/VSS")["text"], r"([0-9.]+) %", "drop/VSS"))),
    ("DRC markers judged (stock)", lambda r: f"{figure(r, 'drc_violations')} ({figure(r, 'drc_stock_markers'):,})"),
    ("router violations, open nets", lambda r: "%d, %d" % (
        figure(r, "router_violations"),
        number(item(r, "routing", "opens")["text"], r"^(\d+) of", "routing opens"))),
    ("die area", lambda r: f"{figure(r, 'die_area_um2'):,.1f} um2"),
    ("placed cells, utilisation", lambda r: f"{figure(r, 'placed_cells'):,}, {figure(r, 'utilisation_pct'):.1f}%"),
    ("wire length", lambda r: f"{figure(r, 'wire_length_um'):,.0f} um"),
    ("mutants killed, lines covered", lambda r: f"{figure(r, 'mutants_percent'):.1f}%, {figure(r, 'lines_percent'):.1f}%"),
]

ECO_ROWS = [
    ("cells added, removed, resized, moved", lambda r: "%d, %d, %d, %d" % tuple(
        figure(r, key) for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved"))),
    ("nets rerouted against the base", lambda r: f"{figure(r, 'nets_rerouted')}"),
]


def main(argv):
    if len(argv) < 2:
        print(__doc__)
        return 2
    columns = []
    try:
        for argument in argv[1:]:
            label, _, paths = argument.partition("=")
            folder, _, time_file = paths.partition(":")
            if not label or not folder or not time_file:
                raise Missing(f"argument '{argument}' is not LABEL=FOLDER:TIMEFILE")
            try:
                report = json.load(open(f"{folder}/report.json"))
            except (OSError, ValueError) as error:
                raise Missing(f"{folder}/report.json: {error}")
            columns.append((label, report, duration(time_file)))
        rows = [("run", lambda r: r["name"])] + ROWS
        table = [["figure"] + [label for label, _, _ in columns]]
        for name, get in rows:
            table.append([name] + [get(report) for _, report, _ in columns])
        for name, get in ECO_ROWS:
            table.append([name] + [get(report) if "cells_added" in report["figures"] else "base"
                                   for _, report, _ in columns])
        table.append(["start, length, exit status"] + [time for _, _, time in columns])
    except Missing as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    print("| " + " | ".join(table[0]) + " |")
    print("|" + "---|" * len(table[0]))
    for row in table[1:]:
        print("| " + " | ".join(str(cell) for cell in row) + " |")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
