"""Cell models for gate-level simulation of an ASAP7 netlist."""

import os
import re

SUFFIX = "_ASAP7_75t_"
VTS = ["R", "L", "SL"]
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")


def stdcell_folder():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")


def netlist_masters(path):
    masters = set()
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*([A-Za-z][A-Za-z0-9_]*" + SUFFIX + r"[A-Z]+)\s", line)
            if match:
                masters.add(match.group(1))
    return masters


def read_library(folder):
    primitives = {}
    modules = {}
    for name in sorted(os.listdir(folder)):
        if not re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", name):
            continue
        with open(os.path.join(folder, name)) as source:
            text = source.read()
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module (\w+)" + SUFFIX + r"R\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    return primitives, modules


def write_cell_models(netlists, target):
    # The kit ships RVT models only, so each is written again under its LVT and SLVT names.
    primitives, modules = read_library(stdcell_folder())
    needed = set()
    for netlist in netlists:
        needed |= netlist_masters(netlist)
    missing = []
    with open(target, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        out.write("`celldefine\n")
        for vt in VTS:
            for base, text in modules.items():
                out.write(text.replace(base + SUFFIX + "R", base + SUFFIX + vt, 1) + "\n\n")
        for master in sorted(needed):
            base, _, vt = master.rpartition(SUFFIX)
            if base in modules and vt in VTS:
                continue
            if PHYSICAL_ONLY.match(master):
                out.write(f"module {master};\nendmodule\n\n")
            else:
                missing.append(master)
        out.write("`endcelldefine\n")
    return missing
