#!/usr/bin/env python3
"""Cells and area of each unit of the top, from a by-module cell report of synthesis.

Each unit's figure includes the modules below it (clock gates, banks' macros apart).
Macros are counted apart, so that the area is the standard cells'.
"""
import argparse
import re
import sys
from collections import defaultdict


def parse(path):
    own = {}
    area = {}
    macro_area = defaultdict(float)
    children = defaultdict(list)
    module = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"=== (.+) ===", line)
            if header:
                module = header.group(1)
                if module == "design hierarchy":
                    module = None
                continue
            if module is None:
                continue
            cells = re.match(r"\s+(\d+)\s+([\d.]+) cells$", line)
            if cells:
                own[module] = int(cells.group(1))
                area[module] = float(cells.group(2))
                continue
            child = re.match(r"\s+(\d+)\s+-\s{3}(\S+)$", line)
            if child:
                children[module].append((int(child.group(1)), child.group(2)))
                continue
            macro = re.match(r"\s+(\d+)\s+([\d.]+)\s+(sky130_sram_\S+)$", line)
            if macro:
                macro_area[module] += float(macro.group(2))
                own[module] = own.get(module, 0)
    return own, area, macro_area, children


def total(module, own, area, macro_area, children):
    cells = own.get(module, 0)
    std_area = area.get(module, 0.0) - macro_area.get(module, 0.0)
    macros = 1 if macro_area.get(module) else 0
    for count, child in children.get(module, []):
        c, a, m = total(child, own, area, macro_area, children)
        cells += count * c
        std_area += count * a
        macros += count * m
    return cells, std_area, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--top", default="swe_radon")
    args = parser.parse_args()
    own, area, macro_area, children = parse(args.report)
    if args.top not in own:
        sys.exit(f"unit_cells: no section for {args.top} in {args.report}")
    units = defaultdict(lambda: [0, 0, 0.0])
    for count, child in children[args.top]:
        name = re.sub(r"\$\d+$", "", child)
        cells, std_area, _ = total(child, own, area, macro_area, children)
        units[name][0] += count
        units[name][1] += count * cells
        units[name][2] += count * std_area
    units["(top glue)"] = [1, own[args.top], area[args.top] - macro_area.get(args.top, 0.0)]
    print(f"{'unit':18s} {'instances':>9s} {'cells':>7s} {'area_um2':>10s}")
    for name in sorted(units):
        count, cells, std_area = units[name]
        print(f"{name:18s} {count:9d} {cells:7d} {std_area:10.0f}")
    cells = sum(u[1] for u in units.values())
    std_area = sum(u[2] for u in units.values())
    print(f"{'total':18s} {'':9s} {cells:7d} {std_area:10.0f}")


if __name__ == "__main__":
    main()
