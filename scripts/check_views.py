#!/usr/bin/env python3
"""Check a folder of hand-off views against the routed DEF they were written from and the block's limits."""

import argparse
import fnmatch
import gzip
import re
import subprocess
import sys
import tomllib

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
SUPPLIES = ("VDD", "VSS")
# the SRAM views have no layout, so their cells stay empty in the GDS
ABSTRACT_ONLY = re.compile(r"^fakeram")
# the fast corner's clock-to-output must stay this far under the slow one's at every output
FAST_RATIO = 0.8


class Report:
    def __init__(self):
        self.lines = []
        self.failed = False

    def add(self, name, passed, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'} views {name}: {text}")
        self.failed |= not passed


def bit_base(port):
    return port.split("[")[0]


def read_def(path):
    units = die = None
    pins = {}
    masters = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (numbers[2] / units, numbers[3] / units)
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith("NETS "):
                    break
                continue
            if line.startswith("END "):
                section = None
                continue
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            if section == "components":
                masters.append((words[1], words[2]))
            else:
                pins[words[1]] = pin_from_def(statement, units)
            statement = ""
    if units is None or die is None or not pins or not masters:
        raise ValueError(f"{path}: no units, die area, pins or components")
    return die, pins, masters


def pin_from_def(statement, units):
    direction = re.search(r"\+ DIRECTION (\S+)", statement).group(1)
    use = re.search(r"\+ USE (\S+)", statement).group(1)
    shapes = set()
    for port in statement.split("+ PORT")[1:]:
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if place is None or place.group(3) != "N":
            raise ValueError(f"pin without a placement in orientation N: {statement.split()[1]}")
        x, y = int(place.group(1)), int(place.group(2))
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            shapes.add((layer, round((x + int(x0)) / units, 3), round((y + int(y0)) / units, 3),
                        round((x + int(x1)) / units, 3), round((y + int(y1)) / units, 3)))
    return direction, use, shapes


def read_lef(path):
    size = None
    pins = {}
    obstructions = set()
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": set()}
            elif words[0] == "OBS":
                pin = "OBS"
            elif pin and pin != "OBS" and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and pin != "OBS" and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
                if pin == "OBS":
                    obstructions.add(layer)
            elif pin and pin != "OBS" and words[0] == "RECT":
                pins[pin]["shapes"].add((layer,) + tuple(round(float(value), 3) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, obstructions


def read_verilog_ports(path):
    ports = {}
    instances = 0
    spares = set()
    header = True
    with open(path) as handle:
        for line in handle:
            if header:
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
                if match:
                    kind, high, low, name = match.groups()
                    if high is None:
                        ports[name] = kind
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = kind
                    continue
            match = re.match(r" (\S+) (\S+) +\(", line)
            if match and not line.startswith(" wire") and match.group(1) not in ("input", "output", "inout"):
                header = False
                instances += 1
                if match.group(2).startswith("spare_"):
                    spares.add(match.group(2))
    return ports, instances, spares


def read_liberty(path):
    header = {}
    pins = {}
    pin = None
    group = None
    depth = 0
    with open(path) as handle:
        text = handle.read()
    for key in ("nom_voltage", "nom_temperature", "time_unit"):
        match = re.search(rf"^\s*{key}\s*:\s*\"?([^;\"]+)\"?\s*;", text, re.M)
        header[key] = match.group(1).strip() if match else None
    library = re.search(r"^library\s*\((\S+?)\)", text, re.M)
    header["library"] = library.group(1) if library else None
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            pins[pin] = {"direction": None, "arcs": []}
            depth = 1
            continue
        if pin is None:
            continue
        depth += stripped.count("{") - stripped.count("}")
        if depth <= 0:
            pin = None
            continue
        if stripped.startswith("direction"):
            pins[pin]["direction"] = stripped.split(":")[1].strip(" ;")
        elif stripped.startswith("timing()"):
            group = {"related": None, "type": None, "early": False, "values": []}
            pins[pin]["arcs"].append(group)
        elif group is not None and stripped.startswith("related_pin"):
            group["related"] = stripped.split(":")[1].strip(' ";')
        elif group is not None and stripped.startswith("timing_type"):
            group["type"] = stripped.split(":")[1].strip(" ;")
        elif group is not None and stripped.startswith("sdf_cond"):
            group["early"] = True
        elif group is not None and stripped.startswith(("cell_rise", "cell_fall")):
            group["reading"] = True
        elif group is not None and stripped.startswith(("rise_transition", "fall_transition", "rise_constraint",
                                                        "fall_constraint")):
            group["reading"] = False
        elif group is not None and group.get("reading") and ("values" in stripped or stripped.startswith('"')):
            group["values"] += [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", stripped)]
    return header, pins


def read_library_header(path):
    opener = gzip.open if path.endswith(".gz") else open
    header = {}
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-0-9.]+)", line)
            if match:
                header[match.group(1)] = float(match.group(2))
            if len(header) == 2:
                break
    return header


def clock_to_output(pins):
    delays = {}
    for name, pin in pins.items():
        if pin["direction"] != "output":
            continue
        late = [arc for arc in pin["arcs"] if arc["type"] == "rising_edge" and not arc["early"] and arc["values"]]
        if late:
            delays[name] = min(min(arc["values"]) for arc in late)
    return delays


def read_spef(path):
    design = units = None
    nets = 0
    total = 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
            elif line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*C_UNIT"):
                units = line.split(None, 1)[1].strip()
    return design, units, nets, total


def read_sdc(path):
    clocks = {}
    bounded = set()
    cases = {}
    delays = {}
    drivers = {}
    loads = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            clocks[words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
        elif words[0] == "set_max_delay" and "-from" in words:
            bounded |= set(re.findall(r"get_ports \{(\S+)\}", line))
        elif words[0] == "set_case_analysis":
            cases[re.search(r"\{(\S+)\}", line).group(1)] = words[1]
        elif words[0] in ("set_input_delay", "set_output_delay") and "-max" in words:
            port = re.search(r"get_ports \{(\S+)\}\]\s*$", line).group(1)
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line).group(1)
            delays[(words[0], port)] = (float(words[1]), clock)
        elif words[0] == "set_driving_cell":
            port = re.search(r"get_ports \{(\S+)\}\]\s*$", line).group(1)
            drivers[port] = words[words.index("-lib_cell") + 1]
            if "-library" in words:
                drivers[port] += " with -library"
        elif words[0] == "set_load":
            port = re.search(r"get_ports \{(\S+)\}\]\s*$", line).group(1)
            loads[port] = float(words[-3])
    return clocks, bounded, cases, delays, drivers, loads


def budget(limits, mode, port, side):
    for entry in limits["timing"]["port"]:
        if mode not in entry.get("modes", []) or f"{side}_ns" not in entry:
            continue
        if any(fnmatch.fnmatchcase(bit_base(port), pattern) for pattern in entry["name"]):
            return entry[f"{side}_ns"][1] * 1000
    return None


def check_lef(report, views, die, def_pins):
    size, pins, obstructions = read_lef(f"{views}/wbh.lef")
    report.add("lef size", abs(size[0] - die[0]) < 1e-3 and abs(size[1] - die[1]) < 1e-3,
               f"{size[0]} x {size[1]} um against the DEF's die {die[0]} x {die[1]} um")
    missing = sorted(set(def_pins) - set(pins))
    extra = sorted(set(pins) - set(def_pins))
    report.add("lef pins", not missing and not extra,
               f"{len(pins)} pins, {len(def_pins)} in the DEF; missing {missing[:5]}, extra {extra[:5]}")
    moved = [name for name in set(pins) & set(def_pins) if pins[name]["shapes"] != def_pins[name][2]]
    turned = [name for name in set(pins) & set(def_pins)
              if (pins[name]["direction"], pins[name]["use"]) != def_pins[name][:2]]
    report.add("lef pin shapes", not moved, f"{len(moved)} pins whose layers or rectangles differ from the DEF's "
               f"{sorted(moved)[:5]}")
    report.add("lef pin directions", not turned, f"{len(turned)} pins whose direction or use differ from the "
               f"DEF's {sorted(turned)[:5]}")
    wanted = {f"M{level}" for level in range(1, 10)}
    report.add("lef obstructions", wanted <= obstructions,
               f"obstructions on {len(obstructions & wanted)} of M1 to M9")


def check_netlist(report, views, def_pins, masters):
    ports, instances, spares = read_verilog_ports(f"{views}/wbh.v")
    signal_pins = {name: pin[0] for name, pin in def_pins.items() if name not in SUPPLIES}
    differ = sorted(name for name in set(ports) | set(signal_pins)
                    if ports.get(name, "").upper() != signal_pins.get(name, ""))
    report.add("netlist ports", not differ, f"{len(ports)} port bits against {len(signal_pins)} signal pins of the "
               f"DEF, {len(differ)} differ {differ[:5]}")
    def_spares = {name for name, master in masters if name.startswith("spare_")}
    report.add("netlist instances", instances == len(masters) and spares == def_spares,
               f"{instances} instances against {len(masters)} components of the DEF, {len(spares)} spare cells "
               f"against {len(def_spares)}")


def check_liberty(report, views, def_pins, library_headers):
    libraries = {}
    for corner, process in CORNERS.items():
        header, pins = read_liberty(f"{views}/wbh_{corner}.lib")
        libraries[corner] = pins
        expected = library_headers[corner]
        matches = (header["nom_voltage"] is not None and header["nom_temperature"] is not None and
                   abs(float(header["nom_voltage"]) - expected["nom_voltage"]) < 1e-6 and
                   abs(float(header["nom_temperature"]) - expected["nom_temperature"]) < 1e-6)
        report.add(f"liberty {corner} corner", matches,
                   f"library {header['library']} at {header['nom_voltage']} V and {header['nom_temperature']} C, "
                   f"the cells' {process} at {expected['nom_voltage']} V and {expected['nom_temperature']} C")
        signal_pins = {name for name in def_pins if name not in SUPPLIES}
        report.add(f"liberty {corner} pins", set(pins) == signal_pins,
                   f"{len(pins)} pins against {len(signal_pins)} signal pins of the DEF")
    slow = clock_to_output(libraries["slow"])
    fast = clock_to_output(libraries["fast"])
    common = sorted(set(slow) & set(fast))
    ratios = {name: fast[name] / slow[name] for name in common if slow[name] > 0}
    worst = max(ratios, key=ratios.get) if ratios else None
    passed = bool(common) and set(slow) == set(fast) and all(ratio <= FAST_RATIO for ratio in ratios.values())
    text = (f"{len(common)} outputs with a clock arc in both ({len(slow)} slow, {len(fast)} fast)"
            + (f"; at {worst} fast {fast[worst]:.1f} ps against slow {slow[worst]:.1f} ps ({ratios[worst]:.2f}, at "
               f"most {FAST_RATIO})" if worst else ""))
    report.add("liberty fast clock-to-output", passed, text)


def check_spef(report, views, database):
    design, units, nets, total = read_spef(f"{database}/final.spef")
    for corner in CORNERS:
        corner_design, corner_units, corner_nets, corner_total = read_spef(f"{views}/wbh_{corner}.spef")
        passed = (corner_design == "wbh" and corner_units == units and corner_nets == nets and nets > 0
                  and abs(corner_total - total) <= 1e-3 * total)
        report.add(f"spef {corner}", passed,
                   f"design {corner_design}, {corner_nets} nets, {corner_total:.3f} {corner_units} against the "
                   f"database's extraction, {nets} nets, {total:.3f} {units}")


def check_sdc(report, views, limits, def_pins):
    clock_rules = limits["timing"]["clock"]
    port_rule = next(entry for entry in limits["timing"]["port"] if "driver" in entry)
    inputs = {name for name, pin in def_pins.items() if pin[0] == "INPUT" and pin[1] == "SIGNAL"}
    outputs = {name for name, pin in def_pins.items() if pin[0] == "OUTPUT" and pin[1] == "SIGNAL"}
    for mode in MODES:
        clocks, bounded, cases, delays, drivers, loads = read_sdc(f"{views}/wbh_{mode}.sdc")
        wanted = {}
        for entry in clock_rules:
            if mode in entry["modes"]:
                for name in clocks:
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["name"]):
                        wanted.setdefault(name, entry["period_ns"] * 1000)
        report.add(f"sdc {mode} clocks", bool(clocks) and all(
            name in wanted and abs(period - wanted[name]) < 0.05 for name, period in clocks.items()),
            ", ".join(f"{name} {period:g} ps (limit {wanted.get(name, 0):g})" for name, period in sorted(clocks.items())))
        scan = "1" if mode == "shift" else "0"
        report.add(f"sdc {mode} scan_en", cases.get("scan_en") == scan,
                   f"case analysis {cases.get('scan_en')} on scan_en, the mode needs {scan}")

        # clock ports and the asynchronous resets, which a set_max_delay bounds, take no port budget
        checked = 0
        wrong = []
        for port in sorted((inputs | outputs) - set(clocks) - bounded):
            side = "input" if port in inputs else "output"
            limit = budget(limits, mode, port, side)
            if limit is None:
                continue
            checked += 1
            found = delays.get((f"set_{side}_delay", port))
            if found is None or abs(found[0] - limit) > 0.05:
                wrong.append(f"{port} {found[0] if found else 'none'} against {limit:g}")
        report.add(f"sdc {mode} budgets", checked > 0 and not wrong,
                   f"{checked} ports with a budget in the limits, {len(wrong)} differ {wrong[:3]}; "
                   f"{len(bounded)} bounded by set_max_delay {sorted(bounded)}")

        timed = inputs - set(clocks)
        drivers_wrong = sorted(port for port in timed if drivers.get(port) != port_rule["driver"])
        loads_wrong = sorted(port for port in outputs if loads.get(port) != port_rule["load_ff"])
        report.add(f"sdc {mode} drivers and loads", not drivers_wrong and not loads_wrong,
                   f"{len(timed) - len(drivers_wrong)} of {len(timed)} inputs driven by {port_rule['driver']} "
                   f"with no library named, {len(outputs) - len(loads_wrong)} of {len(outputs)} outputs loaded with "
                   f"{port_rule['load_ff']} fF; {(drivers_wrong + loads_wrong)[:3]}")


def check_gds(report, views, die, masters):
    import klayout.db as db
    layout = db.Layout()
    layout.read(f"{views}/wbh.gds")
    tops = [cell.name for cell in layout.top_cells()]
    report.add("gds top", tops == ["wbh"], f"top cells {tops}")
    if tops != ["wbh"]:
        return
    top = layout.cell("wbh")
    box = top.dbbox()
    inside = box.left >= -1e-3 and box.bottom >= -1e-3 and box.right <= die[0] + 1e-3 and box.top <= die[1] + 1e-3
    report.add("gds outline", inside and box.width() > 0.99 * die[0] and box.height() > 0.99 * die[1],
               f"bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} within the die "
               f"{die[0]} x {die[1]} um")
    used = {master for _, master in masters}
    empty = sorted(cell.name for cell in layout.each_cell() if cell.name in used and cell.bbox().empty())
    absent = sorted(master for master in used if layout.cell(master) is None)
    unexpected = [name for name in empty if not ABSTRACT_ONLY.match(name)]
    report.add("gds cells", not unexpected and not absent,
               f"{len(used)} masters of the DEF, {len(absent)} absent {absent[:5]}, {len(unexpected)} empty "
               f"{unexpected[:5]}; the SRAM cells {empty} are empty abstracts")


def check_spares(report, views, masters):
    rows = []
    with open(f"{views}/wbh_spares.csv") as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("group,"):
                continue
            rows.append(line.rstrip("\n").split(","))
    gates = sum(int(row[4]) for row in rows)
    def_gates = sum(1 for name, master in masters if name.startswith("spare_") and "_tie_" not in name)
    report.add("spare map", bool(rows) and gates == def_gates,
               f"{len(rows)} groups with {gates} gates, {def_gates} spare gates in the DEF, "
               f"{sum(int(row[4]) - int(row[5]) for row in rows)} used")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limits", default="signoff/wbh.limits.toml")
    parser.add_argument("--settings", default="flow/config.tcl")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    database = arguments.def_path.rsplit("/", 1)[0]
    report = Report()

    try:
        script = f"source {arguments.settings}\nputs [dict get $corner_libs slow]\nputs [dict get $corner_libs fast]\n"
        lines = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.splitlines()
        library_headers = {"slow": read_library_header(lines[0].split()[-1]),
                           "fast": read_library_header(lines[1].split()[-1])}
        with open(arguments.limits, "rb") as handle:
            limits = tomllib.load(handle)
        die, def_pins, masters = read_def(arguments.def_path)
        steps = [(check_lef, (report, arguments.views, die, def_pins)),
                 (check_netlist, (report, arguments.views, def_pins, masters)),
                 (check_liberty, (report, arguments.views, def_pins, library_headers)),
                 (check_spef, (report, arguments.views, database)),
                 (check_sdc, (report, arguments.views, limits, def_pins)),
                 (check_gds, (report, arguments.views, die, masters)),
                 (check_spares, (report, arguments.views, masters))]
    except Exception as error:
        report.add("inputs", False, f"{type(error).__name__}: {error}")
        steps = []
    for step, step_arguments in steps:
        try:
            step(*step_arguments)
        except Exception as error:
            report.add(step.__name__.replace("check_", ""), False, f"could not be read: {type(error).__name__}: {error}")

    report.add("all", not report.failed, f"{sum(line.startswith('PASS') for line in report.lines)} passed, "
               f"{sum(line.startswith('FAIL') for line in report.lines)} failed in {arguments.views}")
    text = "\n".join(report.lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write(text + "\n")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
