#!/usr/bin/env python3
"""Write the design description of a speed grade from design.json.

The grade shares design.json's RTL, bench, model and specification; only the clock
period, the clock target, the flow's constraints, the defines that the RTL is read
with and, for the double-rate derivative, the macros differ. The file is written under build/, so that the one design.json stays the
source of all grades.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the 83.3 MHz grade's design.json")
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--sdc", required=True, help="the grade's flow constraints")
    parser.add_argument("--settings", required=True, help="the grade's flow settings")
    parser.add_argument("--define", action="append", default=[], help="a macro that the grade's RTL is read with")
    parser.add_argument("--macro", action="append", default=[], help="an SRAM macro of the grade, in place of design.json's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    clocks = design.get("clocks") or []
    if len(clocks) != 1 or "period_ns" not in clocks[0]:
        sys.exit(f"grade_design: {args.design} should hold exactly one clock with a period")
    if args.period <= 0:
        sys.exit(f"grade_design: the period must be positive, not {args.period}")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    design["flow"] = {"config": args.settings, "sdc": [args.sdc]}
    if args.define:
        design["defines"] = args.define
    if args.macro:
        design["macros"] = args.macro
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
