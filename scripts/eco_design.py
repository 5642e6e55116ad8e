#!/usr/bin/env python3
"""Write the design file of a patched copy, naming the copy's RTL, model and testbench."""

import argparse
import json

COPIED = ("rtl/", "model/", "tb/")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--copy", required=True, help="folder that holds the patched rtl/, model/ and tb/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl-from", help="folder whose rtl/ goes under the patched testbench, such as the base's")
    arguments = parser.parse_args()

    def moved(path, folder=arguments.copy):
        return path if not f"{path.rstrip('/')}/".startswith(COPIED) or folder == "." else f"{folder}/{path}"

    design = json.load(open(arguments.design))
    # defines and every other entry stay as the description gives them
    design["files"] = [moved(path, arguments.rtl_from or arguments.copy) for path in design["files"]]
    if design.get("inc"):
        design["inc"] = [moved(path, arguments.rtl_from or arguments.copy) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if design["bench"].get("inc"):
        design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"])
    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
