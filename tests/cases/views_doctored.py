#!/usr/bin/env python3
"""Write a copy of a views folder, linked file by file, with one view doctored."""

import os
import re
import shutil
import sys


def main(case, views, out):
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    for name in os.listdir(views):
        if os.path.isfile(os.path.join(views, name)):
            os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(out, name))

    # the slow arcs under the fast header, as a view written with both corners loaded has them
    if case == "fast_from_slow":
        with open(os.path.join(views, "wbh_fast.lib")) as handle:
            fast = handle.read()
        with open(os.path.join(views, "wbh_slow.lib")) as handle:
            text = handle.read()
        for key in ("nom_voltage", "nom_temperature"):
            value = re.search(rf"^\s*{key}\s*:\s*([^;]+);", fast, re.M).group(1)
            text = re.sub(rf"^(\s*{key}\s*:\s*)[^;]+;", rf"\g<1>{value};", text, count=1, flags=re.M)
        text = text.replace("library (wbh_slow)", "library (wbh_fast)", 1)
        target = "wbh_fast.lib"
    elif case == "lef_pin_removed":
        with open(os.path.join(views, "wbh.lef")) as handle:
            text = handle.read()
        text, count = re.subn(r"  PIN orn_ready\n.*?  END orn_ready\n", "", text, flags=re.S)
        if count != 1:
            sys.exit("views_doctored: no pin orn_ready in the LEF")
        target = "wbh.lef"
    elif case == "sdc_modes_swapped":
        with open(os.path.join(views, "wbh_shift.sdc")) as handle:
            text = handle.read()
        target = "wbh_func.sdc"
    else:
        sys.exit(f"views_doctored: unknown case {case}")

    os.remove(os.path.join(out, target))
    with open(os.path.join(out, target), "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(*sys.argv[1:])
