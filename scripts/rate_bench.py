#!/usr/bin/env python3
"""Write the double-rate derivative's bench from the locked bench and the committed cases.

The locked bench and cases fix the base's rate of one line every two cycles in three
places: in_ready is expected low for 128 edges per start time, each case gives the
base's process_cycles (128 N + 35, or 128 N + 24 without a parabola), and the workload's
bound is 16,640 cycles. The derivative issues one line a cycle, so its interface
specification gives 64 N + 35 (64 N + 24) and a bound of 8,448. This script writes a
copy of the bench with those three figures and its own module name, and copies of the
cases with each process_cycles row converted by the same rule. Every other line of the
bench and every data beat of the cases stay as locked. The derivative's own cases, which
the model writes at its rate, are copied unchanged and their runs added. The output is
generated under build/ and never committed.
"""
import argparse
import json
import pathlib
import re
import shutil
import sys

SUBSTITUTIONS = [
    ("module swe_radon_tb;", "module swe_radon_x2_tb;"),
    ("localparam int PROCESS_LIMIT = 16640;", "localparam int PROCESS_LIMIT = 8448;"),
    ("busy_edges = 2 * 64 * (t0_last - t0_first + 1);", "busy_edges = 64 * (t0_last - t0_first + 1);"),
    ('in_path = {"tests/cases/", test_name, ".in.hex"};', 'in_path = {"CASES/", test_name, ".in.hex"};'),
    ('out_path = {"tests/cases/", test_name, ".out.hex"};', 'out_path = {"CASES/", test_name, ".out.hex"};'),
    ('prelude_path = "tests/cases/random.in.hex";', 'prelude_path = "CASES/random.in.hex";'),
]


def derived_cycles(cycles):
    for overhead in (35, 24):
        if cycles > overhead and (cycles - overhead) % 128 == 0:
            return (cycles - overhead) // 2 + overhead
    raise ValueError(f"process_cycles {cycles} follows neither 128 N + 35 nor 128 N + 24")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="the locked bench")
    parser.add_argument("--cases", required=True, help="the committed cases folder")
    parser.add_argument("--own-cases", help="the derivative's own cases, already at its rate, copied as they are")
    parser.add_argument("--run", action="append", default=[], help="a run of an own case, added to the runs")
    parser.add_argument("--design", required=True, help="the derivative's design description")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    cases_out = out / "cases"
    shutil.rmtree(cases_out, ignore_errors=True)
    cases_out.mkdir(parents=True)

    text = pathlib.Path(args.bench).read_text()
    for old, new in SUBSTITUTIONS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"rate_bench: '{old}' occurs {count} times in {args.bench}, not once")
        text = text.replace(old, new.replace("CASES", str(cases_out)))
    bench = out / "swe_radon_x2_tb.sv"
    bench.write_text(text)

    converted = 0
    for case in sorted(path for path in pathlib.Path(args.cases).iterdir() if path.is_file()):
        lines = case.read_text().splitlines()
        if case.name.endswith(".out.hex"):
            for index, line in enumerate(lines):
                if re.fullmatch(r"2[0-9a-fA-F]{8}", line):
                    cycles = int(line[1:], 16)
                    try:
                        lines[index] = "2%08x" % derived_cycles(cycles)
                    except ValueError as error:
                        sys.exit(f"rate_bench: {case.name} line {index + 1}: {error}")
                    converted += 1
        (cases_out / case.name).write_text("\n".join(lines) + "\n")
    if converted == 0:
        sys.exit("rate_bench: no process_cycles row found in the cases")

    own = 0
    if args.own_cases:
        for case in sorted(pathlib.Path(args.own_cases).glob("*.hex")):
            if (pathlib.Path(args.cases) / case.name).exists():
                sys.exit(f"rate_bench: {case.name} is both a base case and an own case")
            (cases_out / case.name).write_text(case.read_text())
            own += 1
    for run in args.run:
        name = re.match(r"\+test=(\S+)", run)
        if not name or not (cases_out / f"{name[1]}.in.hex").exists():
            sys.exit(f"rate_bench: run '{run}' names no case in {cases_out}")

    design = json.loads(pathlib.Path(args.design).read_text())
    design["bench"]["top"] = "swe_radon_x2_tb"
    design["bench"]["files"] = [str(bench)]
    design["bench"]["data"] = [str(cases_out)]
    design["bench"]["plusargs"] = design["bench"]["plusargs"] + args.run
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"rate_bench: {bench}, {converted} process_cycles rows converted, {own} own case files, "
          f"{len(design['bench']['plusargs'])} runs")


if __name__ == "__main__":
    main()
