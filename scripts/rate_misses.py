#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

ERROR_TEXT = re.compile(r"^ERROR at [0-9.]+ ns \(edge [0-9]+\): (.*)$")
CYCLES_TEXT = re.compile(r"^result [0-9]+: process_cycles ([0-9]+), expected ([0-9]+)$")
LOG_PATH = re.compile(r"see (\S+\.log)")
BUSY_TEXT = "in_ready high during processing"


def rate_rule(cycles):
    """The derivative's process_cycles for the base's, or None where the base's rule does not hold."""
    for overhead in (35, 24):
        if cycles > overhead and (cycles - overhead) % 128 == 0:
            return (cycles - overhead) // 2 + overhead
    return None


def judge_log(path):
    """What in one run's log is not the base's rate, or None where all of it is."""
    lines = pathlib.Path(path).read_text().splitlines()
    errors = [match[1] for match in map(ERROR_TEXT.match, lines) if match]
    if not errors or not any(line.startswith("BENCH FAIL") for line in lines):
        return "no ERROR line or no BENCH FAIL"
    for error in errors:
        if error == BUSY_TEXT:
            continue
        cycles = CYCLES_TEXT.match(error)
        if cycles and rate_rule(int(cycles[2])) == int(cycles[1]):
            continue
        return error
    return None


def main():
    parser = argparse.ArgumentParser(description="Hold the locked bench's runs on the derivative to the rate misses.")
    parser.add_argument("--report", required=True, help="report.json of a sign-off run with the bench check")
    parser.add_argument("--design", required=True, help="the derivative's design description")
    args = parser.parse_args()

    report = json.loads(pathlib.Path(args.report).read_text())
    bench = report.get("checks", {}).get("bench")
    runs = json.loads(pathlib.Path(args.design).read_text())["bench"]["plusargs"]
    if not bench or not bench.get("items"):
        sys.exit(f"rate_misses: {args.report} has no bench check with items")

    problems = []
    items = [item for item in bench["items"] if item["name"].startswith("run/")]
    if len(items) != len(runs):
        problems.append(f"{len(items)} runs in the report, {len(runs)} in {args.design}")
    for item in items:
        if item["status"] != "fail":
            problems.append(f"{item['name']} is {item['status']}; the locked bench no longer misses on rate alone")
            continue
        log = LOG_PATH.search(item.get("text", ""))
        if not log or not pathlib.Path(log[1]).is_file():
            problems.append(f"{item['name']}: no log named in '{item.get('text', '')}'")
            continue
        other = judge_log(log[1])
        if other:
            problems.append(f"{item['name']}: {other}, see {log[1]}")

    for problem in problems:
        print(f"FAIL  rate_misses: {problem}")
    print(f"rate_misses: {len(items)} runs of the locked bench, {len(items) - len(problems)} fail on the base's rate alone"
          f" (in_ready low for 2 x 64 N edges, process_cycles 128 N + 35 or + 24)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
