#!/usr/bin/env python3
"""Write a copy of a stitched netlist, or of its chain listing, with one scan link broken."""

import re
import shutil
import sys


def chain_flops(path, index):
    flops = []
    current = None
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if words and words[0] == "chain":
                current = int(words[1])
            elif words and current == index:
                flops.append(words[0].replace("\\", ""))
    return flops


def scan_input(text, name):
    start = text.index(f" \\{name} " if not re.fullmatch(r"\w+", name) else f" {name} ")
    end = text.index(");", start)
    match = re.compile(r"\.SI\(([^)]*)\)").search(text, start, end)
    return match.start(1), match.end(1)


def main(mode, netlist, chains, netlist_out, chains_out):
    with open(netlist) as handle:
        text = handle.read()
    shutil.copyfile(chains, chains_out)
    # scan input of flop 700 of chain 3 tied low
    if mode == "cut":
        name = chain_flops(chains, 3)[700]
        first, last = scan_input(text, name)
        text = text[:first] + "1'b0" + text[last:]
    # scan inputs of flops 300 and 900 of chain 5 exchanged
    elif mode == "swap":
        flops = chain_flops(chains, 5)
        spans = sorted([scan_input(text, flops[300]), scan_input(text, flops[900])])
        nets = [text[first:last] for first, last in spans]
        (first_a, last_a), (first_b, last_b) = spans
        text = text[:first_a] + nets[1] + text[last_a:first_b] + nets[0] + text[last_b:]
    # flops 10 and 11 of chain 7 exchanged in the listing only
    elif mode == "order":
        with open(chains) as handle:
            lines = handle.readlines()
        head = lines.index(next(line for line in lines if line.split()[:2] == ["chain", "7"]))
        lines[head + 11], lines[head + 12] = lines[head + 12], lines[head + 11]
        with open(chains_out, "w") as handle:
            handle.writelines(lines)
    else:
        raise SystemExit(f"unknown mode {mode}")
    with open(netlist_out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(*sys.argv[1:])
