#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def cell_counts(path):
    """Instances of each cell in a flat structural netlist."""
    counts = collections.Counter()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
    if not counts:
        raise ValueError(f"{path}: no cell instances found")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Cells added and removed between two netlists.")
    parser.add_argument("base")
    parser.add_argument("revision")
    arguments = parser.parse_args()

    try:
        base = cell_counts(arguments.base)
        revision = cell_counts(arguments.revision)
    except (OSError, ValueError) as error:
        print(f"cell_delta: {error}")
        return 1

    print(f"{'cell':40s} {'base':>8s} {'revision':>8s} {'change':>7s}")
    for cell in sorted(set(base) | set(revision)):
        change = revision[cell] - base[cell]
        if change:
            print(f"{cell:40s} {base[cell]:8d} {revision[cell]:8d} {change:+7d}")
    added = sum(max(revision[cell] - base[cell], 0) for cell in revision)
    removed = sum(max(base[cell] - revision[cell], 0) for cell in base)
    print(f"{'total':40s} {sum(base.values()):8d} {sum(revision.values()):8d} "
          f"{sum(revision.values()) - sum(base.values()):+7d}")
    print(f"cells added {added}, removed {removed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
