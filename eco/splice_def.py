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


def routing(entry):
    """The wiring of a net entry, from '+ ROUTED' to the first other property."""
    start = entry.find("+ ROUTED")
    if start < 0:
        return ""
    end = re.search(r"\s\+ (?:USE|WEIGHT|SOURCE|PROPERTY|NONDEFAULTRULE)\b", entry[start:])
    return entry[start:start + end.start()] if end else entry[start:].rstrip(" ;\n")


def with_routing(entry, wiring):
    old = routing(entry)
    if old:
        return entry.replace(old, wiring, 1)
    head = re.match(r"(    - .*?)(\s\+ (?:USE|WEIGHT|SOURCE|PROPERTY)\b.*|\s*;\n)$", entry, re.S)
    return head.group(1) + "\n      " + wiring + head.group(2)


def splice_kept(text, patched_nets, scratch_nets, escaped, args):
    """Nets that kept their wiring add their taps' wiring to it; new nets take the scratch wiring."""
    taps = dict(line.split() for line in open(args.taps) if line.strip())
    joined = {escaped.get(net.replace("\\", ""), net): tap for tap, net in taps.items()}
    spliced = 0
    for line in open(args.nets):
        name = escaped.get(line.strip().replace("\\", ""))
        if name is None or name not in scratch_nets:
            sys.exit(f"splice_def: net {line.strip()} is missing from one of the DEFs")
        entry = patched_nets[name]
        if name in joined:
            tap = scratch_nets.get(joined[name])
            added = routing(tap) if tap else ""
            if not added:
                sys.exit(f"splice_def: tap {joined[name]} of {name} is not routed in {args.scratch}")
            kept = routing(entry)
            wiring = kept + "\n      NEW " + added[len("+ ROUTED "):] if kept else added
        elif routing(entry):
            continue
        else:
            wiring = routing(scratch_nets[name])
            if not wiring:
                if len(re.findall(r"\( \S+ \S+ \)", entry)) > 1:
                    sys.exit(f"splice_def: net {name} is not routed in {args.scratch}")
                continue
        text = text.replace(entry, with_routing(entry, wiring), 1)
        spliced += 1
    return text, spliced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("scratch")
    parser.add_argument("--nets", required=True, help="one net a line, as the router names it")
    parser.add_argument("--taps", help="lines 'TAP NET': the tap's wiring joins the net's kept wiring")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    body, patched_nets = entries(patched)
    _, scratch_nets = entries(open(args.scratch).read())
    escaped = {name.replace("\\", ""): name for name in patched_nets}
    spliced = 0
    text = body.group(2) + "\n"
    if args.taps:
        text, spliced = splice_kept(text, patched_nets, scratch_nets, escaped, args)
    for line in open(args.nets) if not args.taps else []:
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
