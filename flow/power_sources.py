#!/usr/bin/env python3
"""Compare the supply feed points that the floorplan wrote with those of the sign-off configuration."""

import argparse
import sys
import tomllib


def points(table, name):
    sources = table.get("sources")
    if not sources:
        sys.exit(f"power sources: {name} gives none")
    return {net: sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in entries)
            for net, entries in sources.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--written", required=True, help="feed points from the floorplan")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    arguments = parser.parse_args()

    with open(arguments.written, "rb") as file:
        written = points(tomllib.load(file), arguments.written)
    with open(arguments.config, "rb") as file:
        configured = points(tomllib.load(file).get("power", {}), arguments.config)

    faults = 0
    for net in sorted(set(written) | set(configured)):
        missing = set(written.get(net, [])) - set(configured.get(net, []))
        extra = set(configured.get(net, [])) - set(written.get(net, []))
        for point in sorted(missing):
            print(f"FAIL {net}: {point} is in the floorplan but not in the configuration")
        for point in sorted(extra):
            print(f"FAIL {net}: {point} is in the configuration but not in the floorplan")
        faults += len(missing) + len(extra)
    if faults:
        sys.exit(f"power sources: {faults} points differ, copy {arguments.written} into [power]")
    print(f"PASS power sources: {sum(len(entries) for entries in written.values())} feed points agree")


if __name__ == "__main__":
    main()
