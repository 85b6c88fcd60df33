#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pad_map_outward.py  :  one pad moved toward the die edge
# ----------------------------------------------------------------------

import argparse
import csv
import os
import sys

import klayout.db as kdb

PIN_TEXT = (134, 25)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--signal", required=True)
    parser.add_argument("--step", type=float, required=True)
    parser.add_argument("--bond-cell", default="bondpad_70x70")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # bond pad under the signal's label
    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    layer = layout.find_layer(*PIN_TEXT)
    labels = [] if layer is None else [shape for shape in top.shapes(layer).each(kdb.Shapes.STexts)
                                       if shape.text.string == arguments.signal]
    if len(labels) != 1:
        sys.exit(f"pad_map_outward: {len(labels)} labels {arguments.signal}, not one")
    label = labels[0]
    point = label.text.trans.disp
    bonds = [instance for instance in top.each_inst()
             if instance.cell.name == arguments.bond_cell and instance.bbox().contains(point)]
    if len(bonds) != 1:
        sys.exit(f"pad_map_outward: no bond pad under {arguments.signal}")
    bond = bonds[0]
    pads = [instance for instance in top.each_inst()
            if instance.cell.name.startswith("sg13g2_IOPad") and instance.bbox().touches(bond.bbox())]
    if len(pads) != 1:
        sys.exit(f"pad_map_outward: {len(pads)} pad cells beside the bond pad of {arguments.signal}, not one")

    # outward is toward the nearest die edge
    die = top.bbox()
    box = bond.bbox()
    reach = {
        "west": box.left - die.left,
        "east": die.right - box.right,
        "south": box.bottom - die.bottom,
        "north": die.top - box.top,
    }
    side = min(reach, key=reach.get)
    step = int(round(arguments.step / layout.dbu))
    vector = {"west": (-step, 0), "east": (step, 0), "south": (0, -step), "north": (0, step)}[side]
    # the pad cell moves with its bond pad, so that they still abut
    for shape in (bond, pads[0], label):
        shape.transform(kdb.Trans(kdb.Vector(*vector)))
    layout.write(os.path.join(arguments.out, "outward.gds"))

    # the map row follows the pad, so that only its distance to EdgeSeal is wrong
    with open(arguments.map) as table:
        lines = table.readlines()
    comments = [line for line in lines if line.startswith("#")]
    rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
    moved = [row for row in rows if row["name"] == arguments.signal]
    if len(moved) != 1:
        sys.exit(f"pad_map_outward: {len(moved)} rows {arguments.signal} in {arguments.map}, not one")
    axis = "x" if side in ("west", "east") else "y"
    shift = (vector[0] if axis == "x" else vector[1]) * layout.dbu
    for field in (f"{axis}_um", f"{axis}_centre_um"):
        moved[0][field] = f"{float(moved[0][field]) + shift:.3f}"
    with open(os.path.join(arguments.out, "outward.csv"), "w", newline="") as out:
        out.writelines(comments)
        writer = csv.DictWriter(out, fieldnames=list(rows[0].keys()), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"pad_map_outward: {arguments.signal} moved {arguments.step:.3f} um {side}, "
          f"outward.gds and outward.csv in {arguments.out}")


if __name__ == "__main__":
    main()
