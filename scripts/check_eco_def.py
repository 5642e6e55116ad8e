#!/usr/bin/env python3
"""Compare the DEF of a metal-only revision with its base: placement, spare use, rewired and rerouted nets."""

import argparse
import hashlib
import re
import sys

SPARE = re.compile(r"^spare_\d+_(?!tie_)")
PLACEMENT = re.compile(r"^- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)( \+ HALO [-\d ]+)? ;$")


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        yield " ".join(text)


def read_def(path):
    sections = {}
    counts = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = re.match(r"(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES) (\d+) ;", line)
                if match:
                    current = match.group(1)
                    counts[current] = int(match.group(2))
                    sections[current] = []
                elif line.startswith("DIEAREA"):
                    sections["DIEAREA"] = [line]
                continue
            if line.startswith("END " + current):
                current = None
                continue
            sections[current].append(line)
    if current is not None:
        sys.exit(f"FAIL eco def: {path} ends inside {current}")
    for name in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS", "DIEAREA"):
        if name not in sections:
            sys.exit(f"FAIL eco def: {path} has no {name}")

    components = {}
    for statement in statements(sections["COMPONENTS"]):
        match = PLACEMENT.match(statement)
        if not match:
            sys.exit(f"FAIL eco def: unparsed component in {path}: {statement[:120]}")
        name, master, status, x, y, orient = match.groups()[:6]
        components[name] = (master, status, int(x), int(y), orient)
    if len(components) != counts["COMPONENTS"]:
        sys.exit(f"FAIL eco def: {path} holds {len(components)} components, its header says {counts['COMPONENTS']}")

    nets = {}
    for statement in statements(sections["NETS"]):
        if not statement.startswith("- "):
            sys.exit(f"FAIL eco def: unparsed net in {path}: {statement[:120]}")
        head, _, wiring = statement.partition(" + ")
        words = head.split()
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
        nets[words[1]] = (pins, hashlib.sha1(wiring.encode()).hexdigest())
    if len(nets) != counts["NETS"]:
        sys.exit(f"FAIL eco def: {path} holds {len(nets)} nets, its header says {counts['NETS']}")

    fixed = {name: hashlib.sha1("".join(sections[name]).encode()).hexdigest()
             for name in ("PINS", "SPECIALNETS", "DIEAREA")}
    return components, nets, fixed


def connections(nets):
    found = {}
    for net, (pins, _) in nets.items():
        for instance, pin in pins:
            if instance != "PIN":
                found.setdefault(instance, {})[pin] = net
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--max-spares", type=int, default=30)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    base_components, base_nets, base_fixed = read_def(arguments.base)
    eco_components, eco_nets, eco_fixed = read_def(arguments.eco)

    removed = sorted(set(base_components) - set(eco_components))
    added = sorted(set(eco_components) - set(base_components))
    resized = sorted(name for name in base_components if name in eco_components
                     and base_components[name][0] != eco_components[name][0])
    moved = sorted(name for name in base_components if name in eco_components
                   and base_components[name][1:] != eco_components[name][1:])
    changed_sections = sorted(name for name in base_fixed if base_fixed[name] != eco_fixed[name])

    base_pins = connections(base_nets)
    eco_pins = connections(eco_nets)
    rewired = sorted(name for name in set(base_pins) | set(eco_pins) if base_pins.get(name) != eco_pins.get(name))
    spares = [name for name in rewired if SPARE.match(name)]
    base_cells = [name for name in rewired if not SPARE.match(name) and not name.startswith("spare_")]
    rerouted = sorted(name for name in set(base_nets) | set(eco_nets)
                      if base_nets.get(name, (None, None))[1] != eco_nets.get(name, (None, None))[1])
    new_nets = sorted(set(eco_nets) - set(base_nets))

    lines = [
        f"components {len(base_components)} base, {len(eco_components)} revision",
        f"cells_added {len(added)} {' '.join(added[:10])}",
        f"cells_removed {len(removed)} {' '.join(removed[:10])}",
        f"cells_resized {len(resized)} {' '.join(resized[:10])}",
        f"cells_moved {len(moved)} {' '.join(moved[:10])}",
        f"spare_gates {len(spares)} {' '.join(spares)}",
        f"base_cells_rewired {len(base_cells)} {' '.join(base_cells[:20])}",
        f"nets_added {len(new_nets)} {' '.join(new_nets[:20])}",
        f"nets_rerouted {len(rerouted)} {' '.join(rerouted[:40])}",
        f"sections_changed {len(changed_sections)} {' '.join(changed_sections)}",
    ]
    for line in lines:
        print(line.rstrip())
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(line.rstrip() for line in lines) + "\n")

    failures = []
    if added or removed or resized or moved:
        failures.append(f"{len(added)} added, {len(removed)} removed, {len(resized)} resized and {len(moved)} moved cells")
    if len(spares) > arguments.max_spares:
        failures.append(f"{len(spares)} spare gates used, limit {arguments.max_spares}")
    if changed_sections:
        failures.append(f"{', '.join(changed_sections)} changed")
    for failure in failures:
        print(f"FAIL eco def: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS eco def: no cell added, removed, resized or moved, {len(spares)} spare gates used "
          f"(limit {arguments.max_spares}), {len(rerouted)} nets rerouted")


if __name__ == "__main__":
    main()
