#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pad_map_broken.py  :  moved, swapped and crossed pad map cases
# ----------------------------------------------------------------------
# moved.gds   the bond pad of scan_in[2] and its label 10 um east
# swapped.gds the labels of tuna_sd and tuna_fs exchanged
# crossed.csv leads 1 and 2 exchanged in the map

import argparse
import csv
import os
import sys

import klayout.db as kdb

PIN_TEXT = (134, 25)


def labels(layout, top):
    layer = layout.find_layer(*PIN_TEXT)
    return {shape.text.string: shape for shape in top.shapes(layer).each(kdb.Shapes.STexts)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bond-cell", default="bondpad_70x70")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # moved bond pad
    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    step = kdb.Vector(int(round(10.0 / layout.dbu)), 0)
    label = labels(layout, top)["scan_in[2]"]
    point = label.text.trans.disp
    moved = [instance for instance in top.each_inst()
             if instance.cell.name == arguments.bond_cell and instance.bbox().contains(point)]
    if len(moved) != 1:
        sys.exit("pad_map_broken: no bond pad under scan_in[2]")
    moved[0].transform(kdb.Trans(step))
    label.transform(kdb.Trans(step))
    layout.write(os.path.join(arguments.out, "moved.gds"))

    # swapped signals
    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    found = labels(layout, top)
    first, second = found["tuna_sd"], found["tuna_fs"]
    first_text, second_text = first.text, second.text
    first_text.string, second_text.string = "tuna_fs", "tuna_sd"
    first.text, second.text = first_text, second_text
    layout.write(os.path.join(arguments.out, "swapped.gds"))

    # crossed leads
    with open(arguments.map) as table:
        lines = table.readlines()
    comments = [line for line in lines if line.startswith("#")]
    rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
    for row in rows:
        if row["lead"] in ("1", "2"):
            row["lead"] = "2" if row["lead"] == "1" else "1"
    with open(os.path.join(arguments.out, "crossed.csv"), "w", newline="") as out:
        out.writelines(comments)
        writer = csv.DictWriter(out, fieldnames=list(rows[0].keys()), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"pad_map_broken: moved.gds, swapped.gds and crossed.csv in {arguments.out}")


if __name__ == "__main__":
    main()
