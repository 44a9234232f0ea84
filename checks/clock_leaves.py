#!/usr/bin/env python3
"""Summarize the clock leaves that checks/clock_leaves.tcl lists, as reStructuredText."""
import argparse
import sys

FIELDS = ("net", "driver", "master", "branch", "sinks", "others", "wire", "load", "slew", "x", "y")


def read(path):
    leaves = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != len(FIELDS):
                sys.exit(f"clock_leaves: {path}:{number} has {len(parts)} fields, not {len(FIELDS)}")
            leaf = dict(zip(FIELDS, parts))
            try:
                for key in ("sinks", "others"):
                    leaf[key] = int(leaf[key])
                for key in ("wire", "load", "slew", "x", "y"):
                    leaf[key] = float(leaf[key])
            except ValueError:
                sys.exit(f"clock_leaves: {path}:{number} does not parse")
            leaves.append(leaf)
    if not leaves:
        sys.exit(f"clock_leaves: {path} lists no leaf")
    return leaves


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--leaves", required=True)
    parser.add_argument("--limit", type=float, required=True, help="clock slew limit at tt, ps")
    parser.add_argument("--worst", type=int, default=5)
    arguments = parser.parse_args()

    leaves = read(arguments.leaves)
    limit = arguments.limit
    band = 0.9 * limit
    sinks = sum(leaf["sinks"] for leaf in leaves)
    ungated = [leaf for leaf in leaves if leaf["branch"] == "clk"]
    gated = [leaf for leaf in leaves if leaf["branch"] != "clk"]
    near = [leaf for leaf in leaves if band <= leaf["slew"] <= limit]
    over = [leaf for leaf in leaves if leaf["slew"] > limit]

    print("Clock leaves at tt")
    print("------------------")
    print()
    print(f"{len(leaves)} leaves drive {sinks} register and SRAM clock pins: {len(ungated)} on the ungated "
          f"clock and {len(gated)} behind clock gates. The slew is the worst transition at a leaf's sinks, the "
          f"wire its routed length.")
    print()

    def span(group, key, unit, digits=0):
        values = [leaf[key] for leaf in group]
        return f"{min(values):.{digits}f} to {max(values):.{digits}f}{unit}"

    rows = []
    for name, group in (("ungated clock", ungated), ("behind clock gates", gated), ("all", leaves)):
        if not group:
            continue
        rows.append((name, len(group), span(group, "sinks", ""), span(group, "wire", ""),
                     span(group, "load", "", 1), span(group, "slew", "", 1),
                     sum(1 for leaf in group if band <= leaf["slew"] <= limit),
                     sum(1 for leaf in group if leaf["slew"] > limit)))
    print(table(("Leaves", "Count", "Sinks", "Wire um", "Load fF", "Slew ps",
                 f"{band:.0f}-{limit:.0f} ps", f"Over {limit:.0f} ps"), rows))
    print()
    print(f"{len(near)} leaves lie within 10% of the {limit:.0f} ps limit and {len(over)} above it. "
          f"The worst {arguments.worst}:")
    print()
    worst = sorted(leaves, key=lambda leaf: -leaf["slew"])[:arguments.worst]
    print(table(("Leaf net", "Driver", "Branch", "Sinks", "Wire um", "Load fF", "Slew ps", "Sinks at (um)"),
                [(leaf["net"], leaf["master"].replace("sky130_fd_sc_hd__", ""), leaf["branch"], leaf["sinks"],
                  f"{leaf['wire']:.0f}", f"{leaf['load']:.1f}", f"{leaf['slew']:.1f}",
                  f"{leaf['x']:.0f}, {leaf['y']:.0f}") for leaf in worst]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
