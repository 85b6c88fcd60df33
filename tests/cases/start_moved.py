#!/usr/bin/env python3
# ----------------------------------------------------------------------
# start_moved.py  :  start DEF with one cell moved one site
# ----------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# first placed standard cell, moved 0.48 um east
placed = re.compile(r"^(\s*- \S+ sg13g2_\S+ .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)$")
moved = None
with open(args.def_path) as source, open(args.out, "w") as target:
    in_components = False
    for line in source:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        match = placed.match(line.rstrip("\n")) if in_components and moved is None else None
        if match:
            x = int(match.group(2)) + 480
            line = f"{match.group(1)}{x} {match.group(3)}{match.group(4)}\n"
            moved = line.split()[1]
        target.write(line)

if moved is None:
    print("start_moved: no placed standard cell found")
    sys.exit(1)
print(f"start_moved: {moved} moved by 0.48 um")
