#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

SHOWN = re.compile(r"Verdict|Found difference|diagnosis")
TAG = re.compile(r"\$_\w+_$")


def fail(message):
    print(f"eqcheck_difference: {message}")
    sys.exit(1)


# A point reads NAME:pin for a register pin and NAME for a port; the candidate's register
# names carry the cell tag of synthesis ($_DFF_PP0_ and the like).
def point_name(point):
    name = point.split(":", 1)[0]
    return TAG.sub("", name)


def main():
    parser = argparse.ArgumentParser(description="Read an eqcheck job that has to find a difference")
    parser.add_argument("--job", required=True, type=pathlib.Path)
    parser.add_argument("--at", action="append", required=True, help="a register or output that may differ")
    args = parser.parse_args()

    status_file = args.job / "status"
    log_file = args.job / "run.log"
    report_file = args.job / "report.json"
    for path in (status_file, log_file, report_file):
        if not path.is_file():
            fail(f"no {path}")

    lines = [line for line in log_file.read_text().splitlines() if SHOWN.search(line)]
    for line in lines:
        print(line)
    verdicts = [line for line in lines if "Verdict:" in line]
    if len(verdicts) != 1:
        fail(f"{len(verdicts)} verdict lines in {log_file}, one expected")

    status = int(status_file.read_text().split()[0])
    if status != 1:
        fail(f"exit {status}, only 1 (a decided difference) passes")
    if "NOT-EQUIVALENT (exit 1)" not in verdicts[0]:
        fail("the verdict line is not NOT-EQUIVALENT (exit 1)")

    try:
        report = json.loads(report_file.read_text())
        points = [entry["candidate"] for entry in report["comparison"]["differences"]]
        points += [entry["candidate"] for entry in report["diagnosis"]["failing"]]
        decided = report["verdict"] == "NOT-EQUIVALENT" and report["exit_code"] == 1
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report_file} unreadable: {error!r}")
    if not decided:
        fail(f"the report gives {report.get('verdict')} (exit {report.get('exit_code')})")
    if not points:
        fail("the report names no differing point")

    named = sorted({point for point in points if point_name(point) in args.at})
    print(f"eqcheck_difference: {len(set(points))} differing points, {len(named)} of them at "
          f"{', '.join(args.at)}: {', '.join(named) if named else 'none'}")
    if not named:
        fail("the difference is decided, but not at a named register or output")


if __name__ == "__main__":
    main()
