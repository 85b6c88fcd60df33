#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pad_map.py  :  pad map document and package table
# ----------------------------------------------------------------------

import argparse
import csv
import hashlib
import os
import sys

import klayout.db as kdb

SIDES = ("west", "south", "east", "north")
PADS_PER_SIDE = 14

# leads counterclockwise from the north end of the west side, seen from
# above; order counts from the south on west and east, from the west on
# north and south
FIRST_LEAD = {"west": 1, "south": 15, "east": 29, "north": 43}

KINDS = {
    "sg13g2_IOPadIn": "input",
    "sg13g2_IOPadOut30mA": "output",
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

EDGE_SEAL = (39, 0)
NOT_SEAL = {(39, 4), (189, 4), (63, 0)}


def lead_number(side, order):
    if side in ("west", "north"):
        return FIRST_LEAD[side] + PADS_PER_SIDE - order
    return FIRST_LEAD[side] + order - 1


def read_layout(path):
    die = bond = None
    rows = []
    with open(path) as layout:
        lines = []
        for line in layout:
            if line.startswith("# die "):
                die = [float(value) for value in line.split()[2:]]
            elif line.startswith("# bond_pad "):
                bond = [float(value) for value in line.split()[2:]]
            else:
                lines.append(line)
        for row in csv.DictReader(lines):
            rows.append(row)
    if die is None or bond is None or len(rows) != 4 * PADS_PER_SIDE:
        sys.exit(f"pad_map: FAIL {path} lacks the die, the bond pad size or a pad")
    return die, bond, rows


# ----------------------------------------------------------------------
# Seal ring and origin from the GDS
# ----------------------------------------------------------------------

def read_gds(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    edge_seal = layout.find_layer(*EDGE_SEAL)
    if edge_seal is None:
        sys.exit(f"pad_map: FAIL {path} has no seal ring")
    seal = next((cell for cell in layout.each_cell()
                 if not cell.shapes(edge_seal).is_empty()), None)
    if seal is None:
        sys.exit(f"pad_map: FAIL {path} has no seal ring shapes")

    outer = None
    inner = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in NOT_SEAL or seal.shapes(index).is_empty():
            continue
        region = kdb.Region(seal.shapes(index))
        region.merge()
        outer = region.bbox() if outer is None else outer + region.bbox()
        holes = region.holes()
        if not holes.is_empty():
            inner = holes.bbox() if inner is None else inner & holes.bbox()
    if inner is None:
        sys.exit(f"pad_map: FAIL the seal ring in {path} is not closed")

    unit = layout.dbu
    box = top.bbox()
    digest = hashlib.sha256()
    with open(path, "rb") as gds:
        for block in iter(lambda: gds.read(1 << 20), b""):
            digest.update(block)
    return {
        "top": top.name,
        "unit": unit,
        "box": [box.left * unit, box.bottom * unit, box.right * unit, box.top * unit],
        "seal_outer": [outer.left * unit, outer.bottom * unit, outer.right * unit, outer.top * unit],
        "seal_inner": [inner.left * unit, inner.bottom * unit, inner.right * unit, inner.top * unit],
        "sha256": digest.hexdigest(),
        "bytes": os.path.getsize(path),
        "name": os.path.basename(path),
    }


# ----------------------------------------------------------------------
# Table rows
# ----------------------------------------------------------------------

def pad_rows(die, rows):
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    table = []
    for row in rows:
        side = row["side"]
        order = int(row["order"])
        x = float(row["bond_x_um"]) - die[0]
        y = float(row["bond_y_um"]) - die[1]
        if row["cell"] not in KINDS:
            sys.exit(f"pad_map: FAIL {row['pad']} has an unknown pad cell {row['cell']}")
        table.append({
            "lead": lead_number(side, order),
            "name": row["signal"],
            "kind": KINDS[row["cell"]],
            "side": side,
            "order": order,
            "pad_cell": row["cell"],
            "instance": row["pad"],
            "x_um": x,
            "y_um": y,
            "x_centre_um": x + die[0] - centre_x,
            "y_centre_um": y + die[1] - centre_y,
        })
    table.sort(key=lambda entry: entry["lead"])
    if [entry["lead"] for entry in table] != list(range(1, 4 * PADS_PER_SIDE + 1)):
        sys.exit("pad_map: FAIL the leads are not numbered 1 to 56 once each")
    return table


def pitches(table):
    result = {}
    for side in SIDES:
        along = sorted(entry["y_um"] if side in ("west", "east") else entry["x_um"]
                       for entry in table if entry["side"] == side)
        steps = [b - a for a, b in zip(along, along[1:])]
        result[side] = (min(steps), max(steps), (along[-1] - along[0]) / (len(along) - 1))
    return result


# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

def rst_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return text


def title(text, mark):
    return [text, mark * len(text), ""]


def write_csv(path, table, gds, bond, run):
    with open(path, "w", newline="") as out:
        out.write("# Generated by scripts/pad_map.py (make pad-map) from the final layout; do not edit.\n")
        out.write(f"# {gds['top']} {run}, GDS {gds['name']} SHA-256 {gds['sha256']}\n")
        out.write("# Lead 1 is the north end of the west side; leads count counterclockwise seen from above.\n")
        out.write(f"# Bond-pad centres in um; origin of x_um, y_um is the die's lower-left corner (GDS 0,0),\n")
        out.write(f"# of x_centre_um, y_centre_um the die centre. Bond pad {bond[0]:.2f} x {bond[1]:.2f} um.\n")
        fields = ["lead", "name", "kind", "side", "order", "pad_cell", "instance",
                  "x_um", "y_um", "x_centre_um", "y_centre_um"]
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(fields)
        for entry in table:
            writer.writerow([f"{entry[field]:.3f}" if field.endswith("_um") else entry[field]
                             for field in fields])


def write_rst(path, csv_path, table, gds, die, bond, run):
    width = die[2] - die[0]
    height = die[3] - die[1]
    seal_in = gds["seal_inner"]
    seal_out = gds["seal_outer"]
    inside_width = seal_in[2] - seal_in[0]
    inside_height = seal_in[3] - seal_in[1]
    steps = pitches(table)

    text = [
        ".. This file is generated by scripts/pad_map.py (make pad-map) from the final",
        ".. layout and its GDS. Do not edit it by hand.",
        "",
        "=======",
        "Pad map",
        "=======",
        "",
    ]
    text += title("1  Die", "=")
    text += [
        f"The figures below are read from the final layout of ``{gds['top']}`` ({run}) and",
        f"from its sealed, filled GDS (``{gds['name']}``, SHA-256",
        f"``{gds['sha256'][:16]}...``). Every length is in micrometres.",
        "",
    ]
    text += rst_table(["item", "value"], [
        ["die with seal ring", f"{width:.2f} x {height:.2f}"],
        ["die inside the seal ring", f"{inside_width:.2f} x {inside_height:.2f}"],
        ["seal ring", f"{seal_out[0] - gds['box'][0]:.2f} to {seal_in[0] - gds['box'][0]:.2f} from each die edge"],
        ["GDS top cell", gds["top"]],
        ["GDS origin", f"({gds['box'][0]:.2f}, {gds['box'][1]:.2f}), the die's lower-left corner"],
        ["GDS database unit", f"{gds['unit'] * 1000:.0f} nm"],
        ["die centre", f"({width / 2:.2f}, {height / 2:.2f})"],
        ["bond pad", f"{bond[0]:.2f} x {bond[1]:.2f}, square"],
        ["pads", f"{len(table)}, {PADS_PER_SIDE} a side"],
    ])
    text.append("")

    text += title("2  Pad pitch", "=")
    text += [
        "The steps between neighbouring bond-pad centres on each side are listed",
        "below.",
        "",
    ]
    text += rst_table(["side", "smallest step", "largest step", "mean pitch"], [
        [side, f"{steps[side][0]:.3f}", f"{steps[side][1]:.3f}", f"{steps[side][2]:.3f}"] for side in SIDES
    ])
    text.append("")

    text += title("3  Leads and bond pads", "=")
    text += [
        "Lead 1 is the north end of the west side, and the leads are numbered",
        "counterclockwise seen from above the die: 1 to 14 down the west side, 15 to",
        "28 along the south side, 29 to 42 up the east side and 43 to 56 along the",
        "north side. The order on a side counts from the south on the west and east",
        "sides and from the west on the north and south sides, as in the layout's pad",
        "plan. Centres are given from the die's lower-left corner (x, y) and from the",
        "die centre (dx, dy). The table below lists every pad by lead.",
        "",
    ]
    lines = [[entry["lead"], entry["name"], entry["kind"], entry["side"], entry["order"],
              entry["pad_cell"], f"{entry['x_um']:.3f}", f"{entry['y_um']:.3f}",
              f"{entry['x_centre_um']:.3f}", f"{entry['y_centre_um']:.3f}"] for entry in table]
    text += rst_table(["lead", "name", "kind", "side", "order", "pad cell", "x", "y", "dx", "dy"], lines)
    text += [
        "",
        f"The same table stands in ``{os.path.basename(csv_path)}`` beside this page, for the",
        "package drawing, with each pad's instance name added.",
        "",
    ]
    with open(path, "w") as out:
        out.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    die, bond, rows = read_layout(arguments.layout)
    gds = read_gds(arguments.gds)
    if any(abs(a - b) > 0.001 for a, b in zip(gds["box"], die)):
        sys.exit(f"pad_map: FAIL the GDS spans {gds['box']}, the layout's die {die}")
    run = os.environ.get("PAD_MAP_RUN", "unnamed run")
    run = run if run.startswith("run ") or run == "unnamed run" else f"run {run}"

    table = pad_rows(die, rows)
    write_csv(arguments.csv, table, gds, bond, run)
    write_rst(arguments.rst, arguments.csv, table, gds, die, bond, run)
    print(f"pad_map: {len(table)} pads, {arguments.rst} and {arguments.csv}")


if __name__ == "__main__":
    main()
