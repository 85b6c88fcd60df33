#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gating_report.py  :  clock-gated and free registers of a netlist
# ----------------------------------------------------------------------

import argparse
import collections
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
FLOP_PREFIXES = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_dfrbpq", "sg13g2_sdfrbpq")
PASS_CELLS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_clkbuf_", "sg13g2_clkinv_")

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)")


def parse(path):
    text = open(path).read()
    cells = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: " ".join(net.split()) for pin, net in PIN.findall(body)}
        cells.append((master, name.lstrip("\\"), pins))
    return cells


def library_areas(path):
    areas = {}
    name = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            name = found.group(1)
        found = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
        if found and name and name not in areas:
            areas[name] = float(found.group(1))
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args()

    cells = parse(args.netlist)
    if not cells:
        sys.exit(f"gating_report: no cells read from {args.netlist}")

    # drivers of each net
    outputs = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "A_DOUT"}
    driver = {}
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in outputs or pin.startswith("A_DOUT"):
                driver[net] = (index, pin)

    flops = [i for i, (m, _, _) in enumerate(cells) if m.startswith(FLOP_PREFIXES)]
    gates = [i for i, (m, _, _) in enumerate(cells) if m == GATE_CELL]
    if not flops:
        sys.exit("gating_report: no registers found")

    # clock source of each register, through buffers and inverters
    def clock_source(net):
        for _ in range(32):
            if net not in driver:
                return None
            index, _ = driver[net]
            master, _, pins = cells[index]
            if master.startswith(PASS_CELLS):
                net = pins.get("A")
                continue
            return index
        return None

    # a register whose own Q feeds its D within a few cells holds its value
    # through logic: an enable multiplexer or its and-or equivalent
    def holds_itself(index):
        master, _, pins = cells[index]
        q = pins.get("Q")
        frontier = [pins.get("D")]
        for _ in range(args.depth):
            following = []
            for net in frontier:
                if net == q:
                    return True
                if net not in driver:
                    continue
                source, _ = driver[net]
                if cells[source][0].startswith(FLOP_PREFIXES):
                    continue
                following.extend(n for p, n in cells[source][2].items() if p not in outputs)
            frontier = following
        return q in frontier

    gated = collections.Counter()
    free = 0
    holding = {"gated": 0, "free": 0}
    for index in flops:
        source = clock_source(cells[index][2].get("CLK"))
        behind_gate = source is not None and cells[source][0] == GATE_CELL
        if behind_gate:
            gated[source] += 1
        else:
            free += 1
        if holds_itself(index):
            holding["gated" if behind_gate else "free"] += 1

    areas = {}
    for liberty in args.liberty:
        areas.update(library_areas(liberty))
    area = sum(areas.get(m, 0.0) for m, _, _ in cells if m.startswith("sg13g2_") and "IOPad" not in m)
    logic_cells = sum(1 for m, _, _ in cells if m.startswith("sg13g2_") and "IOPad" not in m)

    sinks = sorted(gated.values())
    print(f"gating_report: netlist {args.netlist}")
    print(f"gating_report: cells {logic_cells} area {area:.0f} um2")
    print(f"gating_report: clock gates {len(gates)} with sinks, min {sinks[0] if sinks else 0} "
          f"median {sinks[len(sinks) // 2] if sinks else 0} max {sinks[-1] if sinks else 0}")
    print(f"gating_report: register bits {len(flops)} behind a gate {sum(gated.values())} on a free clock {free}")
    print(f"gating_report: registers holding through their own logic {holding['gated'] + holding['free']} "
          f"(behind a gate {holding['gated']}, on a free clock {holding['free']})")
    small = sum(1 for count in sinks if count < 8)
    print(f"gating_report: gates with fewer than 8 registers {small}")
    unused = len(gates) - len(gated)
    if unused:
        print(f"gating_report: gates driving no register {unused}")


if __name__ == "__main__":
    main()
