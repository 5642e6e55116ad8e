#!/usr/bin/env python3
"""Hold the placed design and the layout settings to the floorplan and scan targets."""

import argparse
import re
import subprocess
import sys

import numpy

SPARE_REACH_UM = 25.0
SPARE_SHARE = 0.02
UTILISATION_BELOW = 0.02
UTILISATION_ABOVE = 0.04
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ORIENTATIONS = {"N": "R0", "FN": "MY"}
SETTINGS = [
    "utilisation", "cell_lefs", "macro_lefs", "signal_layers", "clock_layers", "south_ports", "west_ports",
    "north_west_ports", "north_east_ports", "south_layers", "west_layers", "north_layers", "bank_pattern",
    "data_pattern", "check_pattern", "state_pattern", "scan_chains", "reset_sync_pattern", "row_height",
    "macro_halo", "feed_pitch", "feed_width", "feed_halo_clearance",
]


def read_settings(path):
    script = f"source {path}\n" + "".join(f'puts "{name}\\t[string map {{"\\n" " "}} [set {name}]]"\n'
                                            for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "straps": []}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(design, section, statement.strip())
                    statement = ""
    return design


def parse_statement(design, section, text):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "x": int(x), "y": int(y), "orient": orient,
                                          "halo": "+ HALO" in text}
    elif section == "PINS":
        name = text.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", text)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if layer and place:
            design["pins"][name] = {"layer": layer.group(1), "x": int(place.group(1)), "y": int(place.group(2))}
    elif section == "BLOCKAGES":
        if "PLACEMENT" in text:
            numbers = [int(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", text)[0] +
                       re.findall(r"\( (-?\d+) (-?\d+) \)", text)[1]]
            design["blockages"].append(numbers)
    elif section == "SPECIALNETS":
        net = text.split()[1]
        for width, x0, y0, x1, y1 in re.findall(r"M7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            if x0 == x1:
                design["straps"].append((net, int(x0) - int(width) / 2, int(x0) + int(width) / 2))
    elif section == "NETS":
        words = text.split()
        if len(words) > 1:
            design["nets"][words[1]] = [(term.replace("\\", ""), pin) for term, pin in
                                        re.findall(r"\( (\S+) (\S+) \)", text)]


def expand(ports, pins):
    bits = []
    for port in ports:
        if port in pins:
            bits.append(port)
            continue
        indexed = sorted((int(match.group(1)), name) for name in pins
                         for match in [re.fullmatch(re.escape(port) + r"\[(\d+)\]", name)] if match)
        bits.extend(name for _, name in indexed)
    return bits


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_sizes(settings["cell_lefs"].split() + settings["macro_lefs"].split())
    design = read_def(arguments.def_path)
    dbu = design["dbu"]
    x0, y0, x1, y1 = (value / dbu for value in design["die"])
    width, height = x1 - x0, y1 - y0
    checks = Checks()

    components = design["components"]
    macros = {name: item for name, item in components.items() if item["master"].startswith("fakeram")}
    cells = {name: item for name, item in components.items() if name not in macros}

    def area(item):
        size = sizes[item["master"]]
        return size[0] * size[1]

    # utilisation
    logic = [item for item in cells.values() if not re.match(r"(TAPCELL|FILLER|DECAP)", item["master"])]
    cell_area = sum(area(item) for item in logic)
    macro_area = sum(area(item) for item in macros.values())
    utilisation = (cell_area + macro_area) / (width * height)
    plan = float(settings["utilisation"])
    checks.report("utilisation", plan - UTILISATION_BELOW <= utilisation <= plan + UTILISATION_ABOVE,
                  f"{100 * utilisation:.1f}% of a {width:.1f} x {height:.1f} um core, plan {100 * plan:.0f}%")

    # macros
    def box(item):
        w, h = sizes[item["master"]]
        return item["x"] / dbu, item["y"] / dbu, item["x"] / dbu + w, item["y"] / dbu + h

    def role(pattern):
        return [item for name, item in macros.items() if re.search(pattern, name.replace("\\", ""))]

    banks = role(settings["bank_pattern"])
    harvest = role(settings["data_pattern"]) + role(settings["check_pattern"]) + role(settings["state_pattern"])
    checks.report("macro count", len(banks) == 32 and len(harvest) == 6 and len(macros) == 38,
                  f"{len(banks)} banks, {len(harvest)} harvest macros, {len(macros)} in all")
    wrong = [name for name, item in macros.items() if item["orient"] not in ORIENTATIONS]
    checks.report("macro orientation", not wrong, f"R0 or MY only, {len(wrong)} otherwise {wrong[:3]}")
    checks.report("macro halos", all(item["halo"] for item in macros.values()),
                  f"{sum(item['halo'] for item in macros.values())} of {len(macros)} macros have a halo")
    if banks:
        wing = max(box(item)[2] for item in banks if box(item)[0] < width / 2)
        east = min(box(item)[0] for item in banks if box(item)[0] >= width / 2)
        wing_bottom = min(box(item)[1] for item in banks)
        in_wings = all(box(item)[2] <= wing + 1e-3 or box(item)[0] >= east - 1e-3 for item in banks)
        flush = (min(box(item)[0] for item in banks) <= 1e-3 and max(box(item)[2] for item in banks) >= width - 1e-3
                 and max(box(item)[3] for item in banks) >= height - float(settings["row_height"]) - 0.048)
        checks.report("bank wings", in_wings and flush,
                      f"west wing to x {wing:.1f}, east wing from x {east:.1f}, outer columns flush: {flush}")
        in_spine = all(wing < box(item)[0] and box(item)[2] < east for item in harvest)
        checks.report("harvest macros in the spine", bool(harvest) and in_spine,
                      f"{len(harvest)} macros between x {wing:.1f} and {east:.1f}")
        band = min(box(item)[1] for item in harvest) if harvest else 0.0
        checks.report("port band", band >= 19.0 and wing_bottom >= 19.0,
                      f"{band:.1f} um under the spine macros, {wing_bottom:.1f} um under the wings")
        data = role(settings["data_pattern"])
        if len(data) == 4:
            channel_x0 = min(box(item)[2] for item in data)
            channel_x1 = max(box(item)[0] for item in data)
            mouths = [b for b in design["blockages"]
                      if b[0] / dbu >= channel_x0 - 1e-3 and b[2] / dbu <= channel_x1 + 1e-3]
            checks.report("harvest channel keep-outs", len(mouths) >= 2,
                          f"{len(mouths)} placement blockages in the channel x {channel_x0:.1f} to {channel_x1:.1f}")

    # M7 feed straps in the channels
    # A strap that reaches into a halo is cut along the macro, so the check wants every channel between macro
    # columns covered by whole straps of both nets, none closer to an edge than a step of the feed pitch.
    halo = float(settings["macro_halo"])
    columns = []
    for x_low, _, x_high, _ in sorted(box(item) for item in macros.values()):
        x_low, x_high = max(x0, x_low - halo), min(x1, x_high + halo)
        if columns and x_low <= columns[-1][1]:
            columns[-1][1] = max(columns[-1][1], x_high)
        else:
            columns.append([x_low, x_high])
    channels = [(left[1], right[0]) for left, right in zip(columns, columns[1:])]
    straps = {(net, left / dbu, right / dbu) for net, left, right in design["straps"]}
    reach = float(settings["feed_pitch"]) / 2 + float(settings["feed_halo_clearance"]) + float(settings["feed_width"])
    entering = sorted((net, left) for net, left, right in straps for edge in [edge for column in columns for edge in column]
                      if left < edge < right and x0 < edge < x1)
    bare = []
    for low, high in channels:
        for net in ("VDD", "VSS"):
            inside = sorted((left, right) for name, left, right in straps if name == net and low <= left and right <= high)
            edges = [low] + [value for pair in inside for value in pair] + [high]
            gaps = [(edges[index + 1] - edges[index]) / (1 if index in (0, len(edges) - 2) else 2)
                    for index in range(0, len(edges) - 1, 2)]
            if not inside or max(gaps) > reach:
                bare.append(f"{net} x {low:.1f}-{high:.1f}")
    checks.report("feed straps", straps and channels and not entering and not bare,
                  f"{len(straps)} M7 straps, {len(channels)} channels, {len(entering)} straps across a halo edge "
                  f"{[f'{net} {left:.3f}' for net, left in entering[:3]]}, {len(bare)} channel sides over "
                  f"{reach:.2f} um from a strap {bare[:3]}")

    # pins
    pins = design["pins"]
    sides = [("south", settings["south_ports"], settings["south_layers"], lambda pin: pin["y"] / dbu <= 0.5),
             ("west", settings["west_ports"], settings["west_layers"], lambda pin: pin["x"] / dbu <= 0.5),
             ("north", settings["north_west_ports"] + " core_clk " + settings["north_east_ports"],
              settings["north_layers"], lambda pin: pin["y"] / dbu >= height - 0.5)]
    listed = set()
    for side, ports, layers, on_edge in sides:
        bits = expand(ports.split(), pins)
        listed.update(bits)
        off = [bit for bit in bits if not on_edge(pins[bit]) or pins[bit]["layer"] not in layers.split()]
        checks.report(f"{side} pins", bits and not off, f"{len(bits)} pins on {layers}, {len(off)} elsewhere {off[:3]}")
    south = expand(settings["south_ports"].split(), pins)
    xs = [pins[bit]["x"] for bit in south]
    disorder = sum(1 for left, right in zip(xs, xs[1:]) if right <= left)
    checks.report("south order", south and disorder == 0, f"{len(south)} bits west to east, {disorder} out of order")
    stray = sorted(set(pins) - listed - {"VDD", "VSS"})
    checks.report("pin sides", not stray, f"{len(stray)} pins on no listed side {stray[:3]}")

    # routing layers
    def span(text):
        low, high = text.split("-")
        return SIGNAL_LAYERS[SIGNAL_LAYERS.index(low):SIGNAL_LAYERS.index(high) + 1]

    layers_ok = span(settings["signal_layers"])[-1] == "M7" and set(span(settings["clock_layers"])) <= set(SIGNAL_LAYERS)
    pin_layers = {pin["layer"] for name, pin in pins.items() if name not in ("VDD", "VSS")}
    supply_layers = {pin["layer"] for name, pin in pins.items() if name in ("VDD", "VSS")}
    checks.report("supply pins", supply_layers == {"M9"}, f"VDD and VSS pins on {sorted(supply_layers)}")
    checks.report("routing layers", layers_ok and pin_layers <= set(SIGNAL_LAYERS),
                  f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}, pins {sorted(pin_layers)}")

    # scan chains
    chains = []
    with open(arguments.chains) as listing:
        for line in listing:
            words = line.split()
            if words[0] == "chain":
                chains.append({"clock": words[2], "flops": []})
            else:
                chains[-1]["flops"].append(words[0])
    count = int(settings["scan_chains"])
    core = [len(chain["flops"]) for chain in chains if chain["clock"] == "core_clk"]
    fabric = [len(chain["flops"]) for chain in chains if chain["clock"] == "fab_clk"]
    checks.report("scan chains", len(chains) == 16 and len(core) == count and len(fabric) == 1,
                  f"{len(core)} on core_clk, {len(fabric)} on fab_clk")
    checks.report("scan balance", core and max(core) - min(core) <= 1,
                  f"core chains {min(core, default=0)} to {max(core, default=0)} flops, fabric {fabric}")
    names = {name.replace("\\", "") for name in cells}
    placed = [flop for chain in chains for flop in chain["flops"] if flop.replace("\\", "") not in names]
    synchronisers = [flop for chain in chains for flop in chain["flops"] if re.search(settings["reset_sync_pattern"], flop)]
    checks.report("scan flops", not placed and not synchronisers,
                  f"{len(placed)} chain flops missing from the layout, {len(synchronisers)} reset synchroniser flops")
    # a scan input reaches its first flop directly or through buffers and inverter pairs of the repair
    net_of = {term: net for net, terms in design["nets"].items() for term in terms}
    masters = {name.replace("\\", ""): item["master"] for name, item in cells.items()}
    heads = 0
    for index, chain in enumerate(chains):
        terms = [(term, False) for term in design["nets"].get(net_of.get(("PIN", f"scan_in[{index}]")), [])]
        for _ in range(8):
            if chain["flops"] and ((chain["flops"][0].replace("\\", ""), "SI"), False) in terms:
                heads += 1
                break
            stages = [(inst, inverted ^ masters.get(inst, "").startswith("INV")) for (inst, pin), inverted in terms
                      if pin == "A" and masters.get(inst, "").startswith(("BUF", "INV"))]
            terms = [(term, inverted) for inst, inverted in stages
                     for term in design["nets"].get(net_of.get((inst, "Y")), [])]
    checks.report("scan inputs", heads == len(chains), f"{heads} of {len(chains)} chains start at their scan_in")

    # spares
    groups = {}
    for name, item in cells.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            w, h = sizes[item["master"]]
            groups.setdefault(match.group(1), []).append((item["x"] / dbu + w / 2, item["y"] / dbu + h / 2, w * h))
    spare_area = sum(cell[2] for group in groups.values() for cell in group)
    share = spare_area / max(cell_area - spare_area, 1e-9)
    checks.report("spare area", share >= SPARE_SHARE,
                  f"{spare_area:.1f} um2 in {len(groups)} groups, {100 * share:.2f}% of the other standard cells")
    if groups:
        centres = numpy.array([[sum(c[0] for c in group) / len(group), sum(c[1] for c in group) / len(group)]
                               for group in groups.values()])
        grid_x, grid_y = numpy.meshgrid(numpy.arange(0.0, width + 0.5, 1.0), numpy.arange(0.0, height + 0.5, 1.0))
        points = numpy.stack([grid_x.ravel(), grid_y.ravel()], axis=1)
        nearest = numpy.full(len(points), numpy.inf)
        for centre in centres:
            nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - centre[0], points[:, 1] - centre[1]))
        worst = int(numpy.argmax(nearest))
        checks.report("spare distance", nearest[worst] <= SPARE_REACH_UM,
                      f"farthest core point ({points[worst][0]:.0f}, {points[worst][1]:.0f}) lies "
                      f"{nearest[worst]:.1f} um from a group, limit {SPARE_REACH_UM:.0f}")
    else:
        checks.report("spare distance", False, "no spare groups")

    print(f"{'FAIL' if checks.failed else 'PASS'} check_floorplan: {checks.failed} checks failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check_floorplan: {type(error).__name__}: {error}")
        sys.exit(1)
