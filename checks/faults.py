#!/usr/bin/env python3
import argparse
import re
import sys

from scan_shift import read_chains


def instance_span(text, name):
    start = text.find(f" \\{name}  (")
    if start < 0:
        sys.exit(f"faults: no instance {name}")
    return start, text.index(");", start) + 2


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"faults: {name} has no SCD pin")
    return match[1]


def connect_scan_input(text, name, net):
    start, end = instance_span(text, name)
    block = re.sub(r"\.SCD\([^()]*\)", lambda match: f".SCD({net})", text[start:end], count=1)
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["cut-chain", "swap-flops", "drop-reset"])
    parser.add_argument("--input", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=400)
    parser.add_argument("--register", default="out_valid")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.input).read()

    # NETLIST FAULTS
    # A cut ties one flop's scan input low. A swap exchanges two neighbours, which keeps
    # every chain's length, so only the order check can see it.
    if args.fault != "drop-reset":
        flops = read_chains(args.chains)[args.chain]["flops"]
        first, second, after = flops[args.position:args.position + 3]
        if args.fault == "cut-chain":
            text = connect_scan_input(text, first, "1'b0")
            print(f"faults: scan input of {first} tied low")
        else:
            into_first = scan_input(text, first)
            into_second = scan_input(text, second)
            into_after = scan_input(text, after)
            text = connect_scan_input(text, second, into_first)
            text = connect_scan_input(text, first, into_after)
            text = connect_scan_input(text, after, into_second)
            print(f"faults: {first} and {second} swapped in chain {args.chain}")

    # RTL FAULT
    # The register keeps its clock but loses its reset assignment.
    else:
        pattern = re.compile(rf"^\s*{re.escape(args.register)} <= [^;]*;\n", re.MULTILINE)
        reset_block = re.search(r"if \(!reset_n\) begin\n(.*?)\n\s*end", text, re.DOTALL)
        if not reset_block or not pattern.search(reset_block[1] + "\n"):
            sys.exit(f"faults: no reset assignment of {args.register} in {args.input}")
        cleared = pattern.sub("", reset_block[1] + "\n", count=1).rstrip("\n")
        text = text[:reset_block.start(1)] + cleared + text[reset_block.end(1):]
        print(f"faults: reset of {args.register} removed")

    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
