#!/usr/bin/env python3
import argparse
import collections
import re
import sys

BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
TIE = re.compile(r"__conb_\d+$")


def read_liberty(paths):
    """{cell: (area, kind)} with kind one of macro, clock_gate, latch, register, logic."""
    cells = {}
    for path in paths:
        name = None
        area = 0.0
        kind = "logic"
        depth = 0
        cell_depth = None
        with open(path) as handle:
            for line in handle:
                opened = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if opened and cell_depth is None:
                    name, area, kind, cell_depth = opened.group(1), 0.0, "logic", depth
                if name is not None:
                    if match := re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line):
                        area = float(match.group(1))
                    elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                        kind = "clock_gate"
                    elif re.match(r"\s*latch\s*\(", line) and kind != "clock_gate":
                        kind = "latch"
                    elif re.match(r"\s*(ff|ff_bank)\s*\(", line) and kind == "logic":
                        kind = "register"
                    elif re.match(r"\s*memory\s*\(", line) or re.match(r'\s*is_macro_cell\s*:\s*"?true', line):
                        kind = "macro"
                depth += line.count("{") - line.count("}")
                if cell_depth is not None and depth <= cell_depth:
                    if name.startswith("sky130_sram_"):
                        kind = "macro"
                    cells[name] = (area, kind)
                    name, cell_depth = None, None
    return cells


def read_instances(path, library):
    """[(cell, instance)] of the library's cells in a flat netlist."""
    found = []
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in library:
                found.append((match.group(1), match.group(2)))
    return found


def main():
    parser = argparse.ArgumentParser(description="Cells and area of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--macros", type=int, required=True, help="macros that must be present")
    parser.add_argument("--clock-gates", type=int, help="clock gates that the RTL instantiates")
    parser.add_argument("--placed-factor", type=float, default=1.15)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    instances = read_instances(args.netlist, library)
    if not instances:
        sys.exit(f"netlist_report: no library cell found in {args.netlist}")

    groups = collections.Counter()
    areas = collections.Counter()
    latches = []
    usage = collections.Counter()
    for cell, instance in instances:
        area, kind = library[cell]
        if kind == "logic":
            if BUFFER.search(cell):
                kind = "buffer"
            elif INVERTER.search(cell):
                kind = "inverter"
            elif TIE.search(cell):
                kind = "tie"
        if kind == "latch":
            latches.append(instance)
        groups[kind] += 1
        areas[kind] += area
        usage[cell] += 1

    standard = sum(count for kind, count in groups.items() if kind != "macro")
    standard_area = sum(area for kind, area in areas.items() if kind != "macro")
    bare = standard - groups["buffer"] - groups["tie"]
    bare_area = standard_area - areas["buffer"] - areas["tie"]

    print(f"netlist                 {args.netlist}")
    print(f"{'group':<24}{'cells':>8}{'area um2':>14}")
    for kind in ("register", "clock_gate", "latch", "logic", "inverter", "buffer", "tie", "macro"):
        print(f"{kind:<24}{groups[kind]:>8}{areas[kind]:>14.1f}")
    print(f"{'standard cells':<24}{standard:>8}{standard_area:>14.1f}")
    print(f"{'without buffers, ties':<24}{bare:>8}{bare_area:>14.1f}")
    print(f"{'all with macros':<24}{standard + groups['macro']:>8}{standard_area + areas['macro']:>14.1f}")
    print(f"placed cells, estimate  {round(standard * args.placed_factor)} (standard cells x {args.placed_factor})")
    print()
    for cell, count in sorted(usage.items(), key=lambda item: -item[1])[:25]:
        print(f"  {cell:<44}{count:>7}")

    failures = []
    if groups["macro"] != args.macros:
        failures.append(f"{groups['macro']} macros, expected {args.macros}")
    if args.clock_gates is not None and groups["clock_gate"] != args.clock_gates:
        failures.append(f"{groups['clock_gate']} clock gates, the RTL instantiates {args.clock_gates}")
    if latches:
        failures.append(f"{len(latches)} latches, such as {latches[0]}")
    print()
    for failure in failures:
        print(f"FAIL: {failure}")
    print("FAIL" if failures else "PASS: macros and clock gates kept, no latch")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
