#!/usr/bin/env python3
"""Copy a SPEF file without the first net that has a driver and a load, and print that driver."""

import sys


def main(source, target):
    with open(source) as handle:
        text = handle.read()
    head, *nets = text.split("\n*D_NET ")
    names = {}
    for line in head.splitlines():
        parts = line.split()
        if len(parts) == 2 and parts[0].startswith("*") and parts[0][1:].isdigit():
            names[parts[0]] = parts[1]
    for index, net in enumerate(nets):
        connections = net.split("*CONN", 1)[1].split("*CAP", 1)[0].split("\n")
        drivers = [line.split()[1] for line in connections if line.split()[:1] in (["*I"], ["*P"]) and line.split()[2] == "O"]
        loads = [line for line in connections if line.split()[:1] in (["*I"], ["*P"]) and line.split()[2] == "I"]
        if len(drivers) == 1 and loads:
            del nets[index]
            break
    else:
        sys.exit("no net with a driver and a load")
    with open(target, "w") as handle:
        handle.write("\n*D_NET ".join([head, *nets]))
    mapped, _, pin = drivers[0].partition(":")
    print((names.get(mapped, mapped) + ("/" + pin if pin else "")).replace("\\", ""))


if __name__ == "__main__":
    main(*sys.argv[1:])
