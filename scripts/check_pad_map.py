#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_pad_map.py  :  pad map against the bond pads in the GDS
# ----------------------------------------------------------------------

import argparse
import csv
import math
import sys

import klayout.db as kdb

SIDES = ("west", "south", "east", "north")
FIRST_LEAD = {"west": 1, "south": 15, "east": 29, "north": 43}
PADS_PER_SIDE = 14
PIN_TEXT = (134, 25)
TOLERANCE_UM = 0.0005

# EdgeSeal drawing layer of the kit's layer map
EDGE_SEAL = (39, 0)

# Pad.dR, the kit's recommended bond pad to EdgeSeal space for wire
# bonding; sign-off leaves the kit's extra rules out at this die size
PAD_TO_SEAL_UM = 25.0

KINDS = {
    "sg13g2_IOPadIn": "input",
    "sg13g2_IOPadOut30mA": "output",
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

failures = []


def fail(item, text):
    failures.append(item)
    print(f"check_pad_map: FAIL {item} {text}")


def read_map(path):
    with open(path) as table:
        rows = list(csv.DictReader(line for line in table if not line.startswith("#")))
    for row in rows:
        for field in ("lead", "order"):
            row[field] = int(row[field])
        for field in ("x_um", "y_um", "x_centre_um", "y_centre_um"):
            row[field] = float(row[field])
    return rows


# ----------------------------------------------------------------------
# Bond pads, their labels and pad cells in the GDS
# ----------------------------------------------------------------------

def read_gds(path, bond_cell):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    unit = layout.dbu

    texts = []
    text_layer = layout.find_layer(*PIN_TEXT)
    if text_layer is not None:
        for shape in top.shapes(text_layer).each(kdb.Shapes.STexts):
            texts.append((shape.text.trans.disp, shape.text.string))

    bonds = []
    pads = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name == bond_cell:
            bonds.append(instance.bbox())
        elif name in KINDS:
            pads.append((instance.bbox(), name))

    found = []
    for box in bonds:
        labels = [string for point, string in texts if box.contains(point)]
        beside = [name for pad_box, name in pads if pad_box.touches(box)]
        found.append({
            "x": box.center().x * unit,
            "y": box.center().y * unit,
            "box": box,
            "label": labels[0] if len(labels) == 1 else None,
            "labels": labels,
            "cell": beside[0] if len(beside) == 1 else None,
        })
    return top.bbox(), unit, found, edge_seal(layout, top)


# ----------------------------------------------------------------------
# EdgeSeal ring and its distance to each bond pad
# ----------------------------------------------------------------------

def edge_seal(layout, top):
    layer = layout.find_layer(*EDGE_SEAL)
    if layer is None:
        fail("seal", f"the GDS has no EdgeSeal layer {EDGE_SEAL[0]}/{EDGE_SEAL[1]}, so no seal ring")
        return None
    ring = kdb.Region(top.begin_shapes_rec(layer))
    ring.merge()
    if ring.is_empty():
        fail("seal", f"no EdgeSeal shapes ({EDGE_SEAL[0]}/{EDGE_SEAL[1]}) under {top.name}")
        return None
    holes = ring.holes()
    if ring.count() != 1 or holes.count() != 1:
        fail("seal", f"the EdgeSeal shapes form {ring.count()} polygons with {holes.count()} holes, "
                     "not one closed ring")
        return None
    return {"ring": ring, "inside": holes, "edges": list(holes.edges().each())}


def point_to_segment(x, y, edge):
    ax, ay, bx, by = edge.x1, edge.y1, edge.x2, edge.y2
    length = (bx - ax) ** 2 + (by - ay) ** 2
    step = 0.0 if length == 0 else max(0.0, min(1.0, ((x - ax) * (bx - ax) + (y - ay) * (by - ay)) / length))
    return math.hypot(x - ax - step * (bx - ax), y - ay - step * (by - ay))


def point_to_box(x, y, box):
    return math.hypot(max(box.left - x, 0, x - box.right), max(box.bottom - y, 0, y - box.top))


# the bond pad lies inside the ring, so the least distance between the
# two is between a corner of one and an edge of the other
def box_to_seal(box, edges):
    corners = [(box.left, box.bottom), (box.left, box.top), (box.right, box.bottom), (box.right, box.top)]
    least = math.inf
    for edge in edges:
        least = min(least,
                    min(point_to_segment(x, y, edge) for x, y in corners),
                    point_to_box(edge.x1, edge.y1, box),
                    point_to_box(edge.x2, edge.y2, box))
    return least


def side_of(bond, die):
    distances = {
        "west": bond["box"].left - die.left,
        "east": die.right - bond["box"].right,
        "south": bond["box"].bottom - die.bottom,
        "north": die.top - bond["box"].top,
    }
    return min(distances, key=distances.get)


# leads and pads both run counterclockwise seen from above
def counterclockwise(side, bond):
    return {"west": -bond["y"], "south": bond["x"], "east": bond["y"], "north": -bond["x"]}[side]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--bond-cell", default="bondpad_70x70")
    arguments = parser.parse_args()

    rows = read_map(arguments.map)
    die, unit, bonds, seal = read_gds(arguments.gds, arguments.bond_cell)
    half_width = die.width() * unit / 2
    half_height = die.height() * unit / 2

    # ------------------------------------------------------------------
    # Counts and lead numbers
    # ------------------------------------------------------------------

    if len(rows) != 4 * PADS_PER_SIDE or len(bonds) != 4 * PADS_PER_SIDE:
        fail("count", f"the map has {len(rows)} pads and the GDS {len(bonds)} bond pads, not 56")
    leads = sorted(row["lead"] for row in rows)
    if leads != list(range(1, len(rows) + 1)):
        fail("leads", "the leads are not numbered 1 to 56 once each")

    # ------------------------------------------------------------------
    # Each row against the bond pad at its centre
    # ------------------------------------------------------------------

    taken = set()
    matched = {}
    for row in rows:
        lead = row["lead"]
        if abs(row["x_um"] - row["x_centre_um"] - half_width) > TOLERANCE_UM or \
           abs(row["y_um"] - row["y_centre_um"] - half_height) > TOLERANCE_UM:
            fail("centre", f"lead {lead} {row['name']}: centre coordinates do not match the die")
        near = [index for index, bond in enumerate(bonds)
                if abs(bond["x"] - row["x_um"]) <= TOLERANCE_UM and abs(bond["y"] - row["y_um"]) <= TOLERANCE_UM]
        if len(near) != 1:
            fail("position", f"lead {lead} {row['name']}: no bond pad at ({row['x_um']:.3f}, {row['y_um']:.3f})")
            continue
        index = near[0]
        bond = bonds[index]
        taken.add(index)
        matched[lead] = bond
        if bond["label"] != row["name"]:
            fail("signal", f"lead {lead}: the map names {row['name']}, the bond pad carries {bond['labels']}")
        if bond["cell"] != row["pad_cell"] or KINDS.get(row["pad_cell"]) != row["kind"]:
            fail("cell", f"lead {lead} {row['name']}: the map gives {row['pad_cell']} ({row['kind']}), "
                         f"the GDS {bond['cell']}")
        side = side_of(bond, die)
        if side != row["side"]:
            fail("side", f"lead {lead} {row['name']}: the map gives {row['side']}, the bond pad is on {side}")
    for index, bond in enumerate(bonds):
        if index not in taken:
            fail("position", f"bond pad {bond['labels']} at ({bond['x']:.3f}, {bond['y']:.3f}) is not in the map")

    # ------------------------------------------------------------------
    # Lead order along each side, so that no two bond wires cross
    # ------------------------------------------------------------------

    by_lead = {row["lead"]: row for row in rows}
    for side in SIDES:
        on_side = sorted(((counterclockwise(side, bond), lead) for lead, bond in matched.items()
                          if side_of(bond, die) == side))
        order = [lead for _, lead in on_side]
        expected = list(range(FIRST_LEAD[side], FIRST_LEAD[side] + PADS_PER_SIDE))
        if order != expected:
            fail("order", f"{side}: leads {order} against the pads' order, expected {expected}")
        along = sorted(on_side, key=lambda item: item[0] if side in ("south", "east") else -item[0])
        for position, (_, lead) in enumerate(along, start=1):
            if by_lead[lead]["order"] != position:
                fail("order", f"lead {lead} {by_lead[lead]['name']}: the map gives order "
                              f"{by_lead[lead]['order']}, the layout {position}")

    # ------------------------------------------------------------------
    # Bond pads to the EdgeSeal ring's inner edge
    # ------------------------------------------------------------------

    least = {}
    if seal is not None:
        for bond in bonds:
            name = bond["label"] or bond["labels"]
            if not seal["ring"].interacting(kdb.Region(bond["box"])).is_empty() or \
               kdb.Region(bond["box"]).inside(seal["inside"]).is_empty():
                fail("edgeseal", f"bond pad {name} at ({bond['x']:.3f}, {bond['y']:.3f}) is not inside the ring")
                continue
            distance = box_to_seal(bond["box"], seal["edges"]) * unit
            side = side_of(bond, die)
            if side not in least or distance < least[side][0]:
                least[side] = (distance, name, bond)
            if distance < PAD_TO_SEAL_UM:
                fail("edgeseal", f"bond pad {name} at ({bond['x']:.3f}, {bond['y']:.3f}) on the {side} side "
                                 f"is {distance:.3f} um from EdgeSeal, under {PAD_TO_SEAL_UM:.1f} um")
        for side in SIDES:
            if side not in least:
                fail("edgeseal", f"{side}: no bond pad measured against EdgeSeal")
                continue
            distance, name, bond = least[side]
            print(f"check_pad_map: EdgeSeal {side:<5} least {distance:.3f} um, bond pad {name} "
                  f"at ({bond['x']:.3f}, {bond['y']:.3f})")

    if failures:
        print(f"check_pad_map: FAIL {len(failures)} faults in {arguments.map} against {arguments.gds}")
        sys.exit(1)
    print(f"check_pad_map: PASS {len(rows)} pads of {arguments.map} match {arguments.gds}: "
          f"positions, signals, pad cells, sides, leads in the pads' order on every side, and "
          f"every bond pad at least {PAD_TO_SEAL_UM:.1f} um from EdgeSeal "
          f"(least {min(entry[0] for entry in least.values()):.3f} um)")


if __name__ == "__main__":
    main()
