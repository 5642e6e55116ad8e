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
    parser.add_argument("--base-rtl", action="store_true", help="keep the base RTL under the patched testbench")
    arguments = parser.parse_args()

    def moved(path):
        return f"{arguments.copy}/{path}" if path.startswith(COPIED) else path

    design = json.load(open(arguments.design))
    if not arguments.base_rtl:
        design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
