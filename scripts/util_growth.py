#!/usr/bin/env python3
# ----------------------------------------------------------------------
# util_growth.py  :  where utilization grows from the floorplan to routing
# ----------------------------------------------------------------------
# Reads the COMPONENTS of each stage's DEF and the cell sizes of the
# kit's standard-cell LEF, and writes an RST table of
#   1. utilization, cell count and cell area at every stage, and
#   2. the growth from the floorplan to the final stage by kind of cell,
# with hold cells split by what their chain drives (read from the final
# DEF's NETS). Utilization counts standard cells and SRAMs inside the
# core, as the floorplan stage sizes the core; fill, decap, pad-ring and
# bond-pad cells are left out. The kinds must add up to the measured
# growth, or the script stops with an error.

import argparse
import os
import re
import sys

FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")

# (kind, test on instance name) for cells that the stages add, in order
ADDED_KINDS = (
    ("lockup latches of the scan chains", lambda name: name.startswith("scan_lockup")),
    ("tie cells at the SRAMs' unused pins", lambda name: ".u_macro_" in name),
    ("gate copies", lambda name: re.search(r"\.u_icg_part\d+$", name) is not None),
    ("buffers after each gate and copy", lambda name: re.search(r"\.u_icg(_part\d+)?_load$", name) is not None),
    ("clock-tree buffers", lambda name: name.startswith("clkbuf_")),
    ("hold cells", lambda name: name.startswith("hold")),
    ("antenna diodes", lambda name: name.startswith("ANTENNA")),
    ("repair buffers and remapped logic", lambda name: re.match(
        r"^(rebuffer|fanout|load_slew|max_cap|max_length|wire|split|clone_|remap|input|output)\w*", name) is not None),
)

HOLD_SINKS = (
    "an SRAM's input",
    "a pad's input (output port)",
    "a scan flop's scan input",
    "a register's data or enable input",
    "other logic",
)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path, with_nets=False):
    """Components {name: master}, core area in um2 (from the rows), and,
    if asked, the nets as lists of (instance, pin)."""
    components = {}
    nets = []
    unit = None
    rows = []
    section = None
    net = None
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    unit = float(line.split()[3])
                elif line.startswith("ROW "):
                    rows.append(line.split())
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS ") and with_nets:
                    section = "nets"
                elif line.startswith("END DESIGN"):
                    break
                continue
            if line.startswith("END "):
                if section == "components" and not with_nets:
                    break
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1)] = match.group(2)
            else:
                if re.match(r"\s*-\s", line):
                    net = []
                    nets.append(net)
                    line = line.split(None, 2)[2] if len(line.split()) > 2 else ""
                if net is None:
                    continue
                # connections come before any routing keyword
                head = re.split(r"\+ (ROUTED|USE|SOURCE|WEIGHT|FIXED|COVER|NONDEFAULTRULE)", line)[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    net.append((inst, pin))
                if line.rstrip().endswith(";"):
                    net = None
    if unit is None or not rows or not components:
        sys.exit(f"util_growth: {path} has no units, rows or components")
    return components, rows, unit, nets


def core_area(rows, unit, sizes):
    """Area of the box that the rows span (the core box, at the floorplan,
    before rows are cut around the SRAMs)."""
    # ROW name site x y orient DO nx BY ny STEP sx sy ;
    site_width = sizes["__site_width__"]
    site_height = sizes["__site_height__"]
    left = min(float(row[3]) for row in rows) / unit
    bottom = min(float(row[4]) for row in rows) / unit
    right = max(float(row[3]) / unit + int(row[7]) * site_width for row in rows)
    top = max(float(row[4]) / unit + int(row[9]) * site_height for row in rows)
    return (right - left) * (top - bottom)


def stage_figures(components, sizes, sram_area, core):
    cells = 0
    area = 0.0
    for name, master in components.items():
        if master.startswith("sg13g2_") and master in sizes and not FILL.match(master) \
                and not master.startswith("sg13g2_IOPad") and not master.startswith("sg13g2_Filler") \
                and master != "sg13g2_Corner":
            cells += 1
            area += sizes[master]
    return cells, area, 100.0 * (area + sram_area) / core


def is_std(master, sizes):
    return (master.startswith("sg13g2_") and master in sizes and not FILL.match(master)
            and not master.startswith("sg13g2_IOPad") and not master.startswith("sg13g2_Filler")
            and master != "sg13g2_Corner")


def hold_sink(cell, drives, components, pads):
    """What a hold cell's chain ends on, following further hold cells."""
    seen = set()
    todo = [cell]
    kinds = set()
    while todo:
        inst = todo.pop()
        if inst in seen:
            continue
        seen.add(inst)
        for sink, pin in drives.get(inst, ()):
            if sink == "PIN":
                kinds.add(1)
                continue
            master = components.get(sink, "")
            if sink.startswith("hold"):
                todo.append(sink)
            elif master.startswith("RM_IHPSG13"):
                kinds.add(0)
            elif master in pads:
                kinds.add(1)
            elif FLOP.match(master) and pin in ("SCD", "SCE"):
                kinds.add(2)
            elif FLOP.match(master) or master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
                kinds.add(3)
            else:
                kinds.add(4)
    return min(kinds) if kinds else 4


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="the flow's build folder")
    parser.add_argument("--stages", required=True, help="stage names in order, first the floorplan, last the final")
    parser.add_argument("--lef", action="append", required=True, help="a LEF with cell sizes (repeat)")
    parser.add_argument("--run", required=True, help="the run's name, written into the table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    site = None
    with open(args.lef[0]) as lef:
        text = lef.read()
    match = re.search(r"SITE\s+CoreSite.*?SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.S)
    if not match:
        sys.exit("util_growth: no CoreSite in the first LEF")
    sizes["__site_width__"] = float(match.group(1))
    sizes["__site_height__"] = float(match.group(2))

    stages = args.stages.split()
    table = []
    first = None
    last = None
    for index, stage in enumerate(stages):
        path = os.path.join(args.build, stage + ".def")
        if not os.path.exists(path):
            sys.exit(f"util_growth: {path} is missing")
        final = index == len(stages) - 1
        components, rows, unit, nets = read_def(path, with_nets=final)
        srams = [master for master in components.values() if master.startswith("RM_IHPSG13")]
        missing = [master for master in srams if master not in sizes]
        if missing:
            sys.exit(f"util_growth: no LEF size for {missing[0]}")
        sram_area = sum(sizes[master] for master in srams)
        if index == 0:
            core = core_area(rows, unit, sizes)
        cells, area, utilization = stage_figures(components, sizes, sram_area, core)
        table.append((stage, cells, area, utilization))
        if index == 0:
            first = (components, core, sram_area)
        if final:
            last = (components, nets, core, sram_area)

    start, core, sram0 = first
    end, nets, _, sram = last
    if abs(sram - sram0) > 1.0:
        sys.exit("util_growth: the SRAM area differs between the first and last stage")

    # growth by kind
    kinds = {}

    def add(kind, cells, area):
        entry = kinds.setdefault(kind, [0, 0.0])
        entry[0] += cells
        entry[1] += area

    for name, master in end.items():
        if not is_std(master, sizes):
            continue
        if name in start:
            before = start[name]
            delta = sizes[master] - sizes[before]
            if FLOP.match(before):
                add("scan registers in place of plain ones (and their sizing)", 0, delta)
            else:
                add("sizing of synthesized logic", 0, delta)
            continue
        for kind, test in ADDED_KINDS:
            if test(name):
                add(kind, 1, sizes[master])
                break
        else:
            add(f"other added cells ({master})", 1, sizes[master])
    for name, master in start.items():
        if is_std(master, sizes) and name not in end:
            add("synthesized cells that repair removed", -1, -sizes[master])

    # hold cells by what they drive
    pads = {master for master in end.values() if master.startswith("sg13g2_IOPad")}
    drives = {}
    for net in nets:
        drivers = [inst for inst, pin in net if inst.startswith("hold") and pin == "X"]
        for driver in drivers:
            drives.setdefault(driver, []).extend((inst, pin) for inst, pin in net if inst != driver)
    holds = [name for name in end if name.startswith("hold") and is_std(end[name], sizes)]
    hold_split = [[0, 0.0] for _ in HOLD_SINKS]
    for name in holds:
        if name not in drives:
            sys.exit(f"util_growth: hold cell {name} drives no net in the final DEF")
        index = hold_sink(name, drives, end, pads)
        hold_split[index][0] += 1
        hold_split[index][1] += sizes[end[name]]

    growth_cells = table[-1][1] - table[0][1]
    growth_area = table[-1][2] - table[0][2]
    sum_cells = sum(entry[0] for entry in kinds.values())
    sum_area = sum(entry[1] for entry in kinds.values())
    if sum_cells != growth_cells or abs(sum_area - growth_area) > 0.5:
        sys.exit(f"util_growth: kinds add up to {sum_cells} cells, {sum_area:.1f} um2, "
                 f"where the stages grew by {growth_cells} cells, {growth_area:.1f} um2")

    lines = [
        ".. This file is generated by scripts/util_growth.py (make util-growth) from",
        ".. the stage DEFs of a flow build. Do not edit it by hand.",
        "",
        f"Figures from run {args.run}. Utilization is the area of standard cells and",
        "SRAMs over the core box; fill, decap and pad-ring cells are left out.",
        "",
    ]
    width = max(len(stage) for stage, *_ in table)
    rule = f"{'=' * max(width, 5)}  {'=' * 6}  {'=' * 15}  {'=' * 11}"
    lines += [rule, f"{'stage':<{max(width, 5)}}  {'cells':>6}  {'cell area (um2)':>15}  {'utilization':>11}", rule]
    for stage, cells, area, utilization in table:
        lines.append(f"{stage:<{max(width, 5)}}  {cells:>6}  {area:>15,.0f}  {utilization:>10.1f}%")
    lines += [rule, ""]

    order = sorted(kinds.items(), key=lambda item: -item[1][1])
    name_width = max([len(kind) for kind in kinds] + [len(f"  of which driving {sink}") for sink in HOLD_SINKS])
    rule = f"{'=' * name_width}  {'=' * 6}  {'=' * 11}  {'=' * 7}"
    lines += [
        f"Growth from {table[0][0]} to {table[-1][0]}: {growth_cells:+,} cells, {growth_area:+,.0f} um2,",
        f"{table[-1][3] - table[0][3]:+.1f} points of utilization (core {core:,.0f} um2).",
        "",
        rule,
        f"{'kind':<{name_width}}  {'cells':>6}  {'area (um2)':>11}  {'of core':>7}",
        rule,
    ]
    for kind, (cells, area) in order:
        lines.append(f"{kind:<{name_width}}  {cells:>+6}  {area:>+11,.0f}  {100.0 * area / core:>+6.2f}%")
        if kind == "hold cells":
            for sink, (count, part) in zip(HOLD_SINKS, hold_split):
                label = f"  of which driving {sink}"
                lines.append(f"{label:<{name_width}}  {count:>6}  {part:>11,.0f}  {100.0 * part / core:>6.2f}%")
    lines.append(f"{'total':<{name_width}}  {sum_cells:>+6}  {sum_area:>+11,.0f}  {100.0 * sum_area / core:>+6.2f}%")
    lines += [rule, ""]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines[3:]))


if __name__ == "__main__":
    main()
