#!/usr/bin/env python3
"""Count a level's placed cells by class and trace its clock tree from a final netlist.

Cells are classed by the names that synthesis and the layout steps give them: synthesized logic and
registers, logic that setup repair rebuilt, tie cells, port buffers, repair buffers (setup, slew,
capacitance, fanout, long wires), hold buffers, clock tree cells, antenna diodes and the cells that the
flow places by hand. Fillers are left out. The clock tree is traced from the port clk through buffers,
inverters and clock gates, and its depth is the largest number of cells from the port to a register.
With --signoff, the mean clock arrival at the registers at each corner of that sign-off run is added,
read from its timing facts (timing/func/CORNER/sta.tsv, lines 'sink').

usage: layout_figures.py NETLIST [--signoff DIR]
"""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
REPAIR = ("rebuffer", "load_slew", "fanout", "max_length", "max_cap", "split", "wire")
HAND = ("divider_scan_", "slice_scan_enable_driver")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def cell_class(cell, name):
    if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
        return None
    if not cell.startswith("sg13g2_"):
        return "blocks"
    if cell.startswith("sg13g2_tie"):
        return "tie cells"
    if name.startswith("clkbuf"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("input", "output")):
        return "port buffers"
    if name.startswith(REPAIR):
        return "repair buffers"
    if name.startswith("remap"):
        return "rebuilt logic"
    if name.startswith(("ANTENNA", "slice_diode")) or cell.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if name.startswith(HAND):
        return "placed by hand"
    if re.fullmatch(r"_\d+_", name) or any(mark in name for mark in "$.["):
        return "synthesized"
    sys.exit(f"unclassed instance {name} ({cell})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--signoff")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    classes = Counter()
    loads = defaultdict(list)
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        kind = cell_class(cell, name)
        if kind is None:
            continue
        classes[kind] += 1
        pins = dict(PIN.findall(body))
        for pin, net in pins.items():
            loads[net].append((cell, name, pin, pins))
    if not classes:
        sys.exit(f"{args.netlist}: no instances")
    placed = sum(count for kind, count in classes.items() if kind != "blocks")
    for kind in ("synthesized", "rebuilt logic", "tie cells", "port buffers", "repair buffers", "hold buffers",
                 "clock tree", "antenna diodes", "placed by hand", "blocks"):
        print(f"{kind:16} {classes[kind]:7d}")
    print(f"{'placed cells':16} {placed:7d}")

    depth = Counter()
    tree_cells = Counter()
    frontier = [("clk", 0)]
    seen = set()
    while frontier:
        net, level = frontier.pop()
        for cell, name, pin, pins in loads.get(net, []):
            if name in seen:
                continue
            if re.match(r"sg13g2_(buf|inv|mux2|slgcp)", cell) and pin in ("A", "A0", "A1", "CLK"):
                seen.add(name)
                tree_cells[level + 1] += 1
                output = pins.get("X") or pins.get("Y") or pins.get("GCLK")
                if output:
                    frontier.append((output, level + 1))
            elif pin == "CLK" or (not cell.startswith("sg13g2_") and pin in ("clk", "A_CLK")):
                depth[level] += 1
    if not depth:
        sys.exit("no register reached from clk")
    registers = sum(count for level, count in depth.items())
    print(f"clock cells {sum(tree_cells.values())}, deepest register {max(depth)} cells from clk, "
          f"{registers} clock pins reached")

    if args.signoff:
        for corner in CORNERS:
            path = Path(args.signoff) / "timing" / "func" / corner / "sta.tsv"
            if not path.exists():
                sys.exit(f"{path}: missing")
            arrivals = []
            for line in path.read_text().splitlines():
                fields = line.split("\t")
                if fields[0] == "sink" and fields[1] == "clk":
                    arrivals.append(float(fields[3]))
            if not arrivals:
                sys.exit(f"{path}: no clock arrivals")
            print(f"insertion {corner}: mean {sum(arrivals) / len(arrivals):.3f} ns, "
                  f"{min(arrivals):.3f} to {max(arrivals):.3f} ns over {len(arrivals)} sinks")


if __name__ == "__main__":
    main()
