#!/usr/bin/env python3
"""Takes the named nets' wiring from the scratch DEF into the patched DEF."""

import argparse
import re
import sys


def entries(text):
    body = re.search(r"\nNETS (\d+) ;\n(.*?)\nEND NETS", text, re.S)
    if not body:
        sys.exit("splice_def: no NETS section")
    found = {}
    for match in re.finditer(r"    - (\S+) .*?;\n", body.group(2) + "\n", re.S):
        found[match.group(1)] = match.group(0)
    return body, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("scratch")
    parser.add_argument("--nets", required=True, help="one net a line, as the router names it")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    body, patched_nets = entries(patched)
    _, scratch_nets = entries(open(args.scratch).read())
    escaped = {name.replace("\\", ""): name for name in patched_nets}
    spliced = 0
    text = body.group(2) + "\n"
    for line in open(args.nets):
        name = escaped.get(line.strip().replace("\\", ""))
        if name is None or name not in scratch_nets:
            sys.exit(f"splice_def: net {line.strip()} is missing from one of the DEFs")
        new = scratch_nets[name]
        if "+ ROUTED" not in new:
            sys.exit(f"splice_def: net {name} is not routed in {args.scratch}")
        text = text.replace(patched_nets[name], new, 1)
        spliced += 1
    out = patched[:body.start(2)] + text.rstrip("\n") + patched[body.end(2):]
    open(args.out, "w").write(out)
    print(f"splice_def: wiring of {spliced} nets taken from {args.scratch}")


if __name__ == "__main__":
    main()
