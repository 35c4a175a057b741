#!/usr/bin/env python3
"""Nets of a SPEF file whose pins are not all joined by its resistor network.

An extracted net is open for the timer when one of its pins, or the group of nodes that holds it, has no resistor
path to the others: the timer then sees no wire between them, whatever the layout's shapes touch. The detailed
router can leave such a net when a path of its wire begins on another path's shape without a junction; release
1.2's repair rounds route these nets again. Prints one net name a line (the name map applied) and, on stderr, the
count; exits 1 if the file holds no net, since then nothing was read.

Usage: spef_open_nets.py FILE.spef
"""
import sys


def find(parent, node):
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def union(parent, a, b):
    parent.setdefault(a, a)
    parent.setdefault(b, b)
    ra = find(parent, a)
    rb = find(parent, b)
    if ra != rb:
        parent[ra] = rb


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    names = {}
    nets = 0
    open_nets = []
    section = None
    net = None
    pins = []
    parent = {}

    def close_net():
        if net is None or len(pins) < 2:
            return
        roots = set()
        for pin in pins:
            parent.setdefault(pin, pin)
            roots.add(find(parent, pin))
        if len(roots) > 1:
            open_nets.append(names.get(net, net))

    with open(sys.argv[1]) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map":
                if key.startswith("*") and key[1:].isdigit() and len(fields) == 2:
                    names[key] = fields[1]
                    continue
                section = None
            if key == "*D_NET":
                close_net()
                nets += 1
                net = fields[1]
                pins = []
                parent = {}
                section = None
            elif key in ("*CONN", "*CAP", "*RES", "*END"):
                section = key
                if key == "*END":
                    close_net()
                    net = None
            elif section == "*CONN" and key in ("*I", "*P") and len(fields) >= 2:
                pins.append(fields[1])
            elif section == "*RES" and len(fields) >= 4:
                union(parent, fields[1], fields[2])
    if nets == 0:
        sys.exit(f"spef_open_nets: no *D_NET in {sys.argv[1]}")
    for name in open_nets:
        print(name)
    print(f"spef_open_nets: {len(open_nets)} of {nets} nets open in {sys.argv[1]}", file=sys.stderr)


if __name__ == "__main__":
    main()
