#!/usr/bin/env python3
"""Take one revision's rows of a sign-off record into the project's record."""
import argparse
import csv
import sys


def read(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["name", "figure", "value"]:
        sys.exit(f"merge_record: {path} does not start with name,figure,value")
    return rows[1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", required=True)
    parser.add_argument("--from", dest="source", required=True)
    parser.add_argument("--name", required=True)
    arguments = parser.parse_args()

    kept = [row for row in read(arguments.into) if row[0] != arguments.name]
    taken = [row for row in read(arguments.source) if row[0] == arguments.name]
    if not taken:
        sys.exit(f"merge_record: {arguments.source} has no rows for {arguments.name}")
    with open(arguments.into, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(kept + taken)
    print(f"merge_record: {len(taken)} rows of {arguments.name} from {arguments.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
