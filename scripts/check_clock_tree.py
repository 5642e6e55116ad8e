#!/usr/bin/env python3
"""Judge the clock report of the routed layout: SRAM clock lead, insertion delay and skew of each clock."""

import argparse
import re
import subprocess
import sys

CLOCKS = ["core_clk", "fab_clk"]
CORNERS = {"slow": "SS", "fast": "FF"}
SRAMS = 38
# The SS lead follows from the FF one as a ratio of buffer delays, so it is held to its aim less 10%.
SLOW_ALLOWANCE = 0.9


def read_settings(path):
    script = f"source {path}\nputs [dict get $sram_offsets slow]\nputs [dict get $sram_offsets fast]\n" \
             "puts $sram_neighbour_radius\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    slow, fast, radius = (float(value) for value in result.stdout.split())
    return {"slow": slow * SLOW_ALLOWANCE, "fast": fast}, radius


def number(text):
    return None if text == "none" else float(text)


def read_report(path):
    clocks = {}
    srams = {}
    radius = None
    with open(path) as report:
        for count, line in enumerate(report, 1):
            words = line.split()
            if not words or words[0] == "layout":
                continue
            clock = re.fullmatch(r"clock (\w+) (slow|fast) registers (\d+) untimed (\d+)"
                                 r"(?: min (\S+) mean (\S+) max (\S+) skew (\S+))?", line.strip())
            sram = re.fullmatch(r"sram (\S+) near (\d+) lead_slow (\S+) lead_fast (\S+)", line.strip())
            if clock:
                name, corner, registers, untimed = clock.group(1), clock.group(2), clock.group(3), clock.group(4)
                figures = [float(value) for value in clock.groups()[4:]] if clock.group(5) else None
                clocks[(name, corner)] = (int(registers), int(untimed), figures)
            elif sram:
                srams[sram.group(1)] = (int(sram.group(2)), number(sram.group(3)), number(sram.group(4)))
            elif words[0] == "radius" and len(words) == 2:
                radius = float(words[1])
            else:
                raise ValueError(f"{path}:{count}: unreadable line: {line.strip()}")
    return clocks, srams, radius


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="written by flow/clock_report.tcl")
    parser.add_argument("--settings", default="flow/config.tcl")
    parser.add_argument("--sdc", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        offsets, radius = read_settings(arguments.settings)
        clocks, srams, report_radius = read_report(arguments.report)
        constraints = [open(path).read() for path in arguments.sdc]
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL clock tree: {error}")
        sys.exit(1)
    failed = 0

    def verdict(passed, text):
        nonlocal failed
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        failed += not passed

    # insertion delay and skew
    for clock in CLOCKS:
        for corner, label in CORNERS.items():
            if (clock, corner) not in clocks:
                verdict(False, f"clock {clock} {label}: not in the report")
                continue
            registers, untimed, figures = clocks[(clock, corner)]
            if figures is None or untimed or not registers:
                verdict(False, f"clock {clock} {label}: {untimed} of {registers} register clock pins untimed")
                continue
            low, mean, high, skew = figures
            verdict(low > 0, f"clock {clock} {label}: insertion delay {low:.1f} to {high:.1f} ps "
                             f"(mean {mean:.1f}), skew {skew:.1f} ps over {registers} register clock pins")
        if (clock, "slow") in clocks and (clock, "fast") in clocks:
            slow, fast = clocks[(clock, "slow")][2], clocks[(clock, "fast")][2]
            if slow and fast:
                verdict(fast[1] < slow[1], f"clock {clock}: mean insertion delay {fast[1]:.1f} ps at FF "
                                           f"against {slow[1]:.1f} ps at SS")

    # SRAM clock lead
    verdict(report_radius == radius and len(srams) == SRAMS,
            f"sram lead: {len(srams)} SRAM clock pins of {SRAMS}, registers within {report_radius} um "
            f"(settings {radius} um)")
    for corner, label in CORNERS.items():
        index = 1 if corner == "slow" else 2
        leads = {name: entry[index] for name, entry in srams.items()}
        short = sorted(name for name, lead in leads.items() if lead is None or lead < offsets[corner])
        known = [lead for lead in leads.values() if lead is not None]
        if not known:
            verdict(False, f"sram lead {label}: no lead measured")
            continue
        least = min(leads, key=lambda name: leads[name] if leads[name] is not None else float("-inf"))
        detail = f"{len(short)} short: {' '.join(short[:4])}" if short else "none short"
        verdict(not short, f"sram lead {label}: least {min(known):.1f} ps ({least}), limit "
                           f"{offsets[corner]:.0f} ps, {detail}")

    # clock-pin slew is measured only where the constraints limit it
    limited = [path for path, text in zip(arguments.sdc, constraints)
               if re.search(r"^\s*set_max_transition\b.*-clock_path", text, re.M)]
    verdict(not limited, "clock pin slew: " + (f"limited by {' '.join(limited)} but not measured here" if limited
                                               else "no set_max_transition -clock_path in the constraints"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
