#!/usr/bin/env python3
"""Compare the port slacks of the stand-alone hand-off SDCs with those of a sign-off run."""

import argparse
import hashlib
import json
import os
import re
import sys

GROUPS = [
    ("in_valid, in_last, in_data", r"in_(valid|last|data\[\d+\])"),
    ("in_ready", r"in_ready"),
    ("out_valid, out_last, out_data", r"out_(valid|last|data\[\d+\])"),
    ("out_ready", r"out_ready"),
    ("scan_in", r"scan_in\[\d+\]"),
    ("scan_out", r"scan_out\[\d+\]"),
    ("rst_n", r"rst_n"),
]
CHECKS = {"max": "setup", "min": "hold"}


class Fault(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--inputs", nargs="+", required=True, help="files that the sign-off run must have read as they are")
    parser.add_argument("--out", required=True, help="table of the comparison")
    parser.add_argument("--case", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "SLACKS"),
                        help="port slacks that handoff_sdc_slack.tcl wrote for the mode and corner")
    return parser.parse_args()


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    return None


# STAND-ALONE SLACKS
def standalone_slacks(path):
    slacks = {}
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields == ["end"]:
            ended = True
        elif fields[0] == "port" and len(fields) == 4 and fields[1] in CHECKS:
            slacks[(fields[1], fields[2])] = float(fields[3])
        else:
            raise Fault(f"{path}:{number}: cannot read '{line.strip()}'")
    if not ended:
        raise Fault(f"{path}: no end line, so the session stopped early")
    return slacks


# SIGN-OFF SLACKS
# The run's session lists the worst path to every endpoint with its startpoint. An input
# port takes the paths that start at it, an output port those that end at it.
def signoff_slacks(path):
    ports = set()
    rows = []
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "port":
            if len(fields) < 3:
                raise Fault(f"{path}:{number}: cannot read the port line")
            ports.add(fields[1])
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in CHECKS or fields[3] not in ("0", "1"):
                raise Fault(f"{path}:{number}: cannot read the slack line")
            rows.append((number, fields))
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise Fault(f"{path}: no end line, so the run's session stopped early")
    if not ports or not rows:
        raise Fault(f"{path}: {len(ports)} ports and {len(rows)} slack lines")
    slacks = {}
    for number, (_, side, _, is_port, slack, end, start) in rows:
        try:
            value = float(slack)
        except ValueError:
            raise Fault(f"{path}:{number}: slack '{slack}' is no number")
        names = [start] if start in ports else []
        if is_port == "1":
            names.append(end)
        for name in names:
            key = (side, name)
            slacks[key] = min(value, slacks.get(key, value))
    return slacks


# SIGN-OFF INPUTS
def check_inputs(folder, paths, faults):
    report = os.path.join(folder, "report.json")
    read = json.load(open(report)).get("inputs")
    if not isinstance(read, dict) or not read:
        raise Fault(f"{report}: no inputs listed")
    for path in paths:
        digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
        if digest not in read.values():
            faults.append(f"{folder} did not read {path} as it is now")


# COMPARISON
# Groups are compared by their worst slack. A single port's figure can jump where another
# startpoint's path to the same endpoint is within a picosecond of its own.
def compare(mode, corner, ours, theirs, tolerance, faults):
    rows = []
    for side, port in sorted(set(ours) | set(theirs)):
        if group_of(port) is None:
            faults.append(f"{mode} {corner}: port {port} is in no group")
    for name, _ in GROUPS:
        for side, check in CHECKS.items():
            alone = [slack for (key, port), slack in ours.items() if key == side and group_of(port) == name]
            signoff = [slack for (key, port), slack in theirs.items() if key == side and group_of(port) == name]
            if not alone and not signoff:
                if side == "max":
                    faults.append(f"{mode} {corner}: no setup slack for {name}")
                continue
            if not alone or not signoff:
                faults.append(f"{mode} {corner}: {check} of {name} {'at sign-off' if signoff else 'stand-alone'} only")
                continue
            apart = (min(alone) - min(signoff)) * 1000.0
            rows.append((name, check, min(alone), min(signoff), apart))
            if abs(apart) > tolerance:
                faults.append(f"{mode} {corner}: {check} of {name} is {min(alone):.4f} ns stand-alone "
                              f"and {min(signoff):.4f} ns at sign-off")
    return rows


def main():
    arguments = parse_arguments()
    faults = []
    table = []
    try:
        check_inputs(arguments.signoff, arguments.inputs, faults)
        for mode, corner, path in arguments.case:
            signoff = os.path.join(arguments.signoff, "timing", mode, corner, "sta.tsv")
            ours = standalone_slacks(path)
            theirs = signoff_slacks(signoff)
            for row in compare(mode, corner, ours, theirs, arguments.tolerance_ps, faults):
                table.append((mode, corner) + row)
    except (Fault, OSError, ValueError) as error:
        faults.append(str(error))

    lines = [f"Port slacks of {arguments.revision} in ns, stand-alone SDC against sign-off run {arguments.signoff}",
             f"{'Mode':<6} {'Corner':<13} {'Ports':<30} {'Check':<6} {'Alone':>9} {'Sign-off':>9} {'Apart':>9}"]
    for mode, corner, name, check, alone, signoff, apart in table:
        lines.append(f"{mode:<6} {corner:<13} {name:<30} {check:<6} {alone:9.4f} {signoff:9.4f} {apart:6.2f} ps")
    lines += [f"FAULT {fault}" for fault in faults]
    if faults:
        lines.append(f"hand-off SDC check: FAIL, {len(faults)} faults, tolerance {arguments.tolerance_ps:g} ps")
    else:
        lines.append(f"hand-off SDC check: PASS, every port group within {arguments.tolerance_ps:g} ps")
    print("\n".join(lines))
    with open(arguments.out, "w") as table_file:
        table_file.write("\n".join(lines) + "\n")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
