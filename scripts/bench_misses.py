#!/usr/bin/env python3
import argparse
import re
import sys

RUN_LINE = re.compile(r"^(PASS|FAIL)  (\S+)\s+[0-9.]+ s  ?(.*)$")
ERROR_TEXT = re.compile(r"ERROR at [0-9.]+ ns \(edge [0-9]+\): (.*)$")
TOTAL_LINE = re.compile(r"^([0-9]+) passed, ([0-9]+) failed$")


def listed_misses(path, key):
    """Rows KEY/RUN of the pending list, each with the first error that the run must stop on."""
    misses = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith(key + "/"):
                continue
            name, _, text = line.rstrip("\n").partition("  ")
            misses[name[len(key) + 1:]] = text.strip()
    return misses


def main():
    parser = argparse.ArgumentParser(description="Hold a bench's runs to the misses listed for it.")
    parser.add_argument("--log", required=True, help="the output of tb/run_bench.sh")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--key", required=True, help="the rows' key before the run's name")
    args = parser.parse_args()

    misses = listed_misses(args.pending, args.key)
    runs = {}
    total = None
    with open(args.log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = RUN_LINE.match(line)
            if match:
                runs[match[2]] = (match[1], match[3])
            match = TOTAL_LINE.match(line)
            if match:
                total = int(match[1]) + int(match[2])
    if total is None or total != len(runs) or not runs:
        sys.exit(f"{args.key}: {args.log} holds {len(runs)} runs and no matching total, so the bench did not finish")

    problems = []
    for name, (verdict, text) in sorted(runs.items()):
        listed = misses.get(name)
        error = ERROR_TEXT.search(text)
        if verdict == "PASS" and listed is not None:
            problems.append(f"{name} passes but is listed as a miss; remove its row")
        elif verdict == "FAIL" and listed is None:
            problems.append(f"{name} fails and is not listed: {text}")
        elif verdict == "FAIL" and not (error and listed.startswith(error[1])):
            problems.append(f"{name} fails otherwise than listed: {text}")
    for name in sorted(set(misses) - set(runs)):
        problems.append(f"{name} is listed but did not run")

    passed = sum(1 for verdict, _ in runs.values() if verdict == "PASS")
    for problem in problems:
        print(f"FAIL  {args.key}: {problem}")
    print(f"{args.key}: {passed} of {len(runs)} runs pass, {len(misses)} listed in {args.pending}, "
          f"{len(problems)} not as listed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
