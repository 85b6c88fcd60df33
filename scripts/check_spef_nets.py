#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_spef_nets.py  :  every pin of each extracted net reaches its driver
# ----------------------------------------------------------------------

import argparse
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--net", action="append", default=[],
                        help="a net that must be present and connected")
    args = parser.parse_args()

    names = {}
    nets = 0
    broken = []
    seen = set()
    section = None
    net = None
    with open(args.spef) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2 and section == "names":
                names[words[0]] = words[1]
                continue
            if words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] == "*D_NET":
                net = names.get(words[1], words[1])
                pins = []
                parent = {}
                section = None
            elif words[0] == "*CONN":
                section = "conn"
            elif words[0] == "*CAP":
                section = "cap"
            elif words[0] == "*RES":
                section = "res"
            elif words[0] == "*END" and net is not None:
                nets += 1
                seen.add(net)
                roots = {find(parent, pin) for pin in pins}
                if len(pins) > 1 and len(roots) > 1:
                    broken.append((net, len(roots)))
                net = None
                section = None
            elif section == "conn" and words[0] in ("*I", "*P"):
                pins.append(words[1])
            elif section == "res" and len(words) == 4:
                parent[find(parent, words[1])] = find(parent, words[2])

    if nets == 0:
        sys.exit(f"check_spef_nets: FAIL no net read from {args.spef}")
    for name in args.net:
        if name not in seen:
            broken.append((name, 0))
    for name, pieces in broken:
        if pieces:
            print(f"check_spef_nets: FAIL {name} falls into {pieces} parts")
        else:
            print(f"check_spef_nets: FAIL {name} is not in the file")
    if broken:
        sys.exit(1)
    print(f"check_spef_nets: PASS {nets} nets of {args.spef}, every pin joined to its net's resistor network")


if __name__ == "__main__":
    main()
