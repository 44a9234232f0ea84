#!/usr/bin/env python3
"""Compare the flow's endpoint slacks under two sets of wire values with sign-off's."""

import argparse
import sys

CHECKS = {"setup": ("max", {"setup", "output setup"}), "hold": ("min", {"hold", "output hold"})}


def signoff_slacks(path, check):
    kind, names = CHECKS[check]
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                sys.exit(f"rc_compare: cannot read '{line.strip()}' in {path}")
            if fields[1] == kind and fields[2] in names:
                endpoint, slack = fields[5], float(fields[4])
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit(f"rc_compare: {path} holds no {check} slacks")
    return slacks


def read_flow(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            name, slack = line.rstrip("\n").split("\t")
            slacks[name] = float(slack)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    select = commands.add_parser("select", help="write sign-off's worst endpoints")
    select.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the corner")
    select.add_argument("--check", choices=CHECKS, required=True)
    select.add_argument("--count", type=int, default=20)
    select.add_argument("-o", "--out", required=True)
    table = commands.add_parser("table", help="join the flow's slacks with sign-off's")
    table.add_argument("--signoff", required=True)
    table.add_argument("--check", choices=CHECKS, required=True)
    table.add_argument("--corner", required=True)
    table.add_argument("--flow", nargs=2, action="append", metavar=("LABEL", "FILE"), required=True)
    arguments = parser.parse_args()

    signoff = signoff_slacks(arguments.signoff, arguments.check)
    if arguments.command == "select":
        worst = sorted(signoff, key=lambda name: signoff[name])[:arguments.count]
        with open(arguments.out, "w") as out:
            out.write("".join(name + "\n" for name in worst))
        return

    flows = [(label, read_flow(path)) for label, path in arguments.flow]
    names = list(flows[0][1])
    for label, slacks in flows:
        if list(slacks) != names:
            sys.exit(f"rc_compare: {label} times other endpoints than {flows[0][0]}")
    header = ["Endpoint", "Sign-off"] + [f"{label} (diff)" for label, _ in flows]
    rows = []
    for name in names:
        if name not in signoff:
            sys.exit(f"rc_compare: sign-off has no {arguments.check} slack at {name}")
        rows.append([f"``{name}``", f"{signoff[name]:.3f}"] +
                    [f"{slacks[name]:.3f} ({1000 * (slacks[name] - signoff[name]):+.0f})" for _, slacks in flows])
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(f"{arguments.check.capitalize()} slack at {arguments.corner} in ns, the flow's minus sign-off's in ps")
    print()
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    for label, slacks in flows:
        errors = [abs(slacks[name] - signoff[name]) for name in names]
        print(f"* {label}: mean difference {1000 * sum(errors) / len(errors):.0f} ps, largest {1000 * max(errors):.0f} ps")
    print()


if __name__ == "__main__":
    main()
