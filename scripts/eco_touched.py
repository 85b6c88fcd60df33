#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_touched.py  :  nets an ECO must route again
# ----------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the routed start")
parser.add_argument("--now", required=True, help="DEF after the ECO's edits")
parser.add_argument("--out", required=True)
args = parser.parse_args()

pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    cells = {}
    nets = {}
    section = None
    name = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                section = "cells"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "cells":
                match = place.match(line)
                if match:
                    cells[match.group(1)] = match.group(2, 3, 4, 5)
            elif section == "nets":
                # a net's pins come before its first '+' or its ';'
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    nets[name] = set()
                    stripped = stripped[2 + len(name):]
                if name is None:
                    continue
                head = re.split(r"[+;]", stripped, maxsplit=1)
                nets[name].update(pin.findall(head[0]))
                if len(head) > 1:
                    name = None
    return cells, {net: frozenset(pins) for net, pins in nets.items()}


start_cells, start_nets = read_def(args.start)
now_cells, now_nets = read_def(args.now)
if not start_nets or not now_nets:
    print("eco_touched: FAIL no nets read")
    sys.exit(1)

# cells that are new, gone, moved, turned or of another master
changed_cells = {name for name, entry in now_cells.items() if start_cells.get(name) != entry}
changed_cells |= set(start_cells) - set(now_cells)

touched = set()
for name, pins in now_nets.items():
    if start_nets.get(name) != pins:
        touched.add(name)
    elif any(inst in changed_cells for inst, _ in pins):
        touched.add(name)

with open(args.out, "w") as out:
    for name in sorted(touched):
        out.write(name + "\n")
gone = len(set(start_nets) - set(now_nets))
print(f"eco_touched: {len(touched)} nets to route again, {len(changed_cells)} cells new, moved or gone, "
      f"{gone} nets gone")
