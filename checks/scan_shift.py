#!/usr/bin/env python3
import argparse
import re
import sys


def read_chains(path):
    chains = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            header = re.match(r"chain (\d+) (\d+) (\S+) (\S+)$", line.strip())
            if header:
                chains.append({"index": int(header[1]), "length": int(header[2]),
                               "scan_in": header[3], "scan_out": header[4], "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip().replace("\\", ""))
            else:
                sys.exit(f"{path}:{number}: cannot parse: {line.rstrip()}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)

    # CONSISTENCY
    problems = []
    if [chain["index"] for chain in chains] != list(range(args.count)):
        problems.append(f"expected chains 0 to {args.count - 1}, found {[chain['index'] for chain in chains]}")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            problems.append(f"chain {chain['index']} gives length {chain['length']} but lists {len(chain['flops'])} flops")
        if chain["scan_in"] != f"scan_in[{chain['index']}]" or chain["scan_out"] != f"scan_out[{chain['index']}]":
            problems.append(f"chain {chain['index']} runs from {chain['scan_in']} to {chain['scan_out']}")
    names = [flop for chain in chains for flop in chain["flops"]]
    if len(set(names)) != len(names):
        problems.append(f"{len(names) - len(set(names))} flops stand in more than one place")
    if problems:
        for problem in problems:
            print(f"scan_shift: {problem}")
        sys.exit(1)

    # BENCH PARAMETERS
    lengths = [chain["length"] for chain in chains]
    with open(args.output, "w") as out:
        out.write(f"localparam int CHAINS = {args.count};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam int LONGEST = {max(lengths)};\n")
        out.write(f"localparam int FLOPS = {len(names)};\n\n")
        out.write("task automatic check_order(input int shifted);\n")
        for chain in chains:
            for position, flop in enumerate(chain["flops"]):
                out.write(f"  check_flop({chain['index']}, {position}, shifted, dut.\\{flop} .Q);\n")
        out.write("endtask\n")
    print(f"scan_shift: {len(chains)} chains of {' '.join(map(str, lengths))} flops")


if __name__ == "__main__":
    main()
