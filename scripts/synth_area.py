#!/usr/bin/env python3
# ----------------------------------------------------------------------
# synth_area.py  :  synthesized cells and area by unit
# ----------------------------------------------------------------------
# Reads the flat synthesized netlist and the kit's LEF sizes and pin
# directions, and writes an RST table of standard cells by unit and kind.
# A named cell belongs to the unit in its instance path (u_core.u_corr).
# A cell with a made-up name (_123_) belongs to the unit whose named cells
# its output cone reaches most (each cell's share split evenly over the
# cells it drives); a cell whose output nothing reads is counted apart.

import argparse
import re
import sys

KINDS = ("registers", "clock gates", "combinational", "buffers and inverters", "tie cells")
REGISTER = re.compile(r"^sg13g2_(s?dfrbpq?|dlh\w*|dll\w*|sdfbbp\w*|dfrbp\w*)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
DECLARATIONS = ("input", "output", "inout", "wire")
INSTANCE = re.compile(r"^  (\w+) (\\\S+|\w+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
NET = re.compile(r"\\\S+|\d+'[bh][0-9a-fA-F]+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def read_lef(paths):
    """{macro: (area, {pin: direction})}"""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = [None, {}]
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macros[macro][0] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[macro][1][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == macro:
                        macro = None
                    elif pin is not None and re.sub(r"\[\d+\]$", "", words[1]) == pin:
                        pin = None
    return macros


def read_netlist(path):
    """[(name, master, {pin: [nets]})] of the first module"""
    cells = []
    current = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if current is None:
                match = INSTANCE.match(line)
                if match:
                    name = match.group(2).lstrip("\\")
                    current = (name, match.group(1), {})
                elif re.match(r"^  \S", line) and line.split()[0] not in DECLARATIONS:
                    sys.exit(f"synth_area: {path}:{number}: unparsed line: {line.strip()[:80]}")
                continue
            if line.strip() == ");":
                cells.append(current)
                current = None
                continue
            match = CONNECTION.match(line)
            if not match:
                sys.exit(f"synth_area: {path}:{number}: unparsed connection: {line.strip()[:80]}")
            current[2][match.group(1)] = [net.rstrip() for net in NET.findall(match.group(2))]
    if current is not None:
        sys.exit(f"synth_area: {path}: the last instance is not closed")
    if not cells:
        sys.exit(f"synth_area: {path}: no instance found")
    return cells


def kind_of(master):
    if REGISTER.match(master):
        return "registers"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if BUFFER.match(master):
        return "buffers and inverters"
    if TIE.match(master):
        return "tie cells"
    return "combinational"


def unit_of(name, depth):
    """the first DEPTH levels of the instance path, or None for a made-up name"""
    if re.match(r"^_\d+_$", name):
        return None
    parts = name.split(".")
    if len(parts) <= depth:
        return "(top)" if len(parts) == 1 else ".".join(parts[:-1])
    return ".".join(parts[:depth])


def attribute(cells, lef, depth):
    """unit of each made-up cell, from the units that its output cone reaches"""
    drivers = {}
    readers = {}
    for index, (name, master, pins) in enumerate(cells):
        directions = lef[master][1]
        for pin, nets in pins.items():
            direction = directions.get(pin)
            if direction is None:
                sys.exit(f"synth_area: {master} has no pin {pin} in the LEF")
            for net in nets:
                if "'" in net:
                    continue
                if direction == "OUTPUT":
                    drivers[net] = index
                else:
                    readers.setdefault(net, []).append(index)

    named = {}
    for index, (name, _, _) in enumerate(cells):
        unit = unit_of(name, depth)
        if unit is not None:
            named[index] = unit

    # cells read by each cell's outputs
    loads = [[] for _ in cells]
    for net, index in drivers.items():
        loads[index].extend(readers.get(net, ()))

    # each made-up cell shares its weight evenly among the cells it drives
    shares = {}
    for first in range(len(cells)):
        if first in named or first in shares:
            continue
        stack = [(first, False)]
        while stack:
            current, expanded = stack.pop()
            if current in shares:
                continue
            pending = [load for load in loads[current] if load not in named and load not in shares]
            if not expanded and pending:
                stack.append((current, True))
                stack.extend((load, False) for load in pending)
                continue
            total = {}
            for load in loads[current]:
                part = {named[load]: 1.0} if load in named else shares.get(load, {})
                for unit, weight in part.items():
                    total[unit] = total.get(unit, 0.0) + weight / len(loads[current])
            shares[current] = total

    units = {}
    for index, (name, master, pins) in enumerate(cells):
        if index in named:
            units[index] = named[index]
            continue
        weights = shares[index]
        if not weights:
            units[index] = "(unread)"
        else:
            units[index] = max(sorted(weights), key=lambda unit: weights[unit])
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="a LEF with sizes and pins (repeat)")
    parser.add_argument("--depth", type=int, default=2, help="levels of the instance path that name a unit")
    parser.add_argument("--plan-cells", type=int, required=True, help="the plan's estimate of standard cells")
    parser.add_argument("--plan-area", type=float, required=True, help="the plan's estimate of standard-cell area, um2")
    parser.add_argument("--run", required=True, help="the run or commit whose netlist this is")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = read_lef(args.lef)
    cells = read_netlist(args.netlist)
    for name, master, _ in cells:
        if master not in lef or lef[master][0] is None:
            sys.exit(f"synth_area: {name}: cell {master} has no area in the LEF")

    standard = [index for index, (_, master, _) in enumerate(cells)
                if master.startswith("sg13g2_") and not master.startswith("sg13g2_IOPad")]
    units = attribute(cells, lef, args.depth)

    table = {}
    for index in standard:
        name, master, _ = cells[index]
        row = table.setdefault(units[index], {kind: [0, 0.0] for kind in KINDS})
        entry = row[kind_of(master)]
        entry[0] += 1
        entry[1] += lef[master][0]
    chosen = set(standard)
    macros = [cells[index] for index in range(len(cells)) if index not in chosen]
    macro_area = sum(lef[master][0] for _, master, _ in macros if master.startswith("RM_IHPSG13"))
    pads = sum(1 for _, master, _ in macros if master.startswith("sg13g2_IOPad"))

    def totals(row):
        return sum(entry[0] for entry in row.values()), sum(entry[1] for entry in row.values())

    order = sorted(table, key=lambda unit: -totals(table[unit])[1])
    total_cells = sum(totals(row)[0] for row in table.values())
    total_area = sum(totals(row)[1] for row in table.values())

    heads = ("unit", "cells", "area (um2)", "share", "registers", "reg. area", "clock gates", "comb.",
             "comb. area", "buf./inv.", "buf. area", "tie")
    rows = []
    for unit in order:
        row = table[unit]
        cells_unit, area_unit = totals(row)
        rows.append((unit, f"{cells_unit:,}", f"{area_unit:,.0f}", f"{100.0 * area_unit / total_area:.1f}%",
                     f"{row['registers'][0]:,}", f"{row['registers'][1]:,.0f}", f"{row['clock gates'][0]:,}",
                     f"{row['combinational'][0]:,}", f"{row['combinational'][1]:,.0f}",
                     f"{row['buffers and inverters'][0]:,}", f"{row['buffers and inverters'][1]:,.0f}",
                     f"{row['tie cells'][0]:,}"))
    kind_totals = {kind: [sum(table[unit][kind][0] for unit in table), sum(table[unit][kind][1] for unit in table)]
                   for kind in KINDS}
    rows.append(("total", f"{total_cells:,}", f"{total_area:,.0f}", "100.0%",
                 f"{kind_totals['registers'][0]:,}", f"{kind_totals['registers'][1]:,.0f}",
                 f"{kind_totals['clock gates'][0]:,}", f"{kind_totals['combinational'][0]:,}",
                 f"{kind_totals['combinational'][1]:,.0f}", f"{kind_totals['buffers and inverters'][0]:,}",
                 f"{kind_totals['buffers and inverters'][1]:,.0f}", f"{kind_totals['tie cells'][0]:,}"))
    widths = [max(len(head), *(len(row[column]) for row in rows)) for column, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                         for column, (value, width) in enumerate(zip(values, widths))).rstrip()

    lines = [
        ".. This file is generated by scripts/synth_area.py (make synth-area) from",
        ".. the synthesized netlist and the kit's LEF. Do not edit it by hand.",
        "",
        f"Figures from {args.run}. Areas are the LEF sizes of the",
        f"standard cells. The {pads} pad cells and the SRAMs ({macro_area:,.0f} um2) are left out.",
        "A cell with a made-up name belongs to the unit whose named cells its output",
        "cone reaches most, and (unread) would hold cells whose output nothing reads.",
        "",
        "The standard cells of each unit are tabled below by kind, largest unit first.",
        "",
        rule, line(heads), rule,
    ]
    lines += [line(row) for row in rows]
    lines += [rule, ""]

    lines += [
        "The totals against the plan's estimate are given below.",
        "",
    ]
    plan_rule = f"{'=' * 26}  {'=' * 7}  {'=' * 10}  {'=' * 12}"
    lines += [plan_rule, f"{'':<26}  {'cells':>7}  {'area (um2)':>10}  {'um2 per cell':>12}", plan_rule,
              f"{'plan estimate':<26}  {args.plan_cells:>7,}  {args.plan_area:>10,.0f}  "
              f"{args.plan_area / args.plan_cells:>12.1f}",
              f"{'synthesized':<26}  {total_cells:>7,}  {total_area:>10,.0f}  {total_area / total_cells:>12.1f}",
              f"{'synthesized over the plan':<26}  {total_cells / args.plan_cells:>6.2f}x  "
              f"{total_area / args.plan_area:>9.2f}x  {'-':>12}",
              plan_rule, ""]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines[10:]))


if __name__ == "__main__":
    main()
