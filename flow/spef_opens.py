#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_opens.py : nets whose extracted RC network is split
# ----------------------------------------------------------------------------

import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def split_nets(path):
    names = {}
    split = []
    nets = 0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if section == "names" and key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                names[key] = words[1]
                continue
            if key == "*NAME_MAP":
                section = "names"
            elif net is None and key.startswith("*") and not key[1:].isdigit() and key != "*D_NET":
                section = None
            elif key == "*D_NET":
                net = words[1]
                pins = []
                parent = {}
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                nets += 1
                if len(pins) > 1:
                    roots = {find(parent, pin) for pin in pins}
                    if len(roots) > 1:
                        split.append((names.get(net, net), len(roots)))
                net = None
                section = None
            elif net and section == "*CONN" and key in ("*I", "*P"):
                pins.append(words[1])
            elif net and section == "*RES":
                if len(words) < 4:
                    raise SystemExit(f"{path}: unparsed resistor line: {line.strip()}")
                parent[find(parent, words[1])] = find(parent, words[2])
    if net is not None:
        raise SystemExit(f"{path}: D_NET {net} has no *END")
    if not nets:
        raise SystemExit(f"{path}: no D_NET")
    return nets, split


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: spef_opens.py FILE.spef")
    nets, split = split_nets(sys.argv[1])
    for name, parts in split:
        print(f"split {name}: {parts} parts")
    print(f"{len(split)} of {nets} nets split")
    return 1 if split else 0


if __name__ == "__main__":
    sys.exit(main())
