#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def read_cells(path, patterns):
    """[(cell, [(pin, direction, range)])] of the cells that match, in library order."""
    types = {}
    cells = []
    current_type = None
    current = None
    port = None
    with open(path) as handle:
        for line in handle:
            if opened := re.match(r'\s*type\s*\(\s*"?(\w+)"?\s*\)', line):
                current_type = types.setdefault(opened.group(1), {})
            elif current_type is not None and (bound := re.match(r"\s*bit_(from|to)\s*:\s*(\d+)", line)):
                current_type[bound.group(1)] = int(bound.group(2))
            elif opened := re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line):
                current_type = None
                current = None
                if any(fnmatch.fnmatch(opened.group(1), pattern) for pattern in patterns):
                    current = (opened.group(1), [])
                    cells.append(current)
            elif current is not None and (opened := re.match(r'\s*(bus|pin)\s*\(\s*"?([\w\[\]:]+)"?\s*\)', line)):
                if opened.group(1) == "bus":
                    port = [opened.group(2), None, None]
                    current[1].append(port)
                elif "[" not in opened.group(2):
                    port = [opened.group(2), None, ""]
                    current[1].append(port)
                else:
                    port = None
            elif port is not None and (direction := re.match(r'\s*direction\s*:\s*"?(\w+)', line)):
                port[1] = port[1] or direction.group(1)
            elif port is not None and (kind := re.match(r'\s*bus_type\s*:\s*"?(\w+)', line)):
                bounds = types[kind.group(1)]
                port[2] = f"[{bounds['from']}:{bounds['to']}] "
    return cells


def main():
    parser = argparse.ArgumentParser(description="Port-only modules of library cells")
    parser.add_argument("--lib", required=True, action="append")
    parser.add_argument("--cells", required=True, nargs="+", help="cell name patterns")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells = [cell for lib in args.lib for cell in read_cells(lib, args.cells)]
    if not cells:
        sys.exit(f"cell_stubs: no cell matches {args.cells}")
    with open(args.output, "w") as out:
        for name, ports in cells:
            ports = [port for port in ports if port[1] in ("input", "output")]
            out.write(f"module {name} (\n")
            out.write(",\n".join(f"  {direction} wire {width}{pin}" for pin, direction, width in ports))
            out.write("\n);\nendmodule\n\n")
    print(f"cell_stubs: {len(cells)} modules in {args.output}")


if __name__ == "__main__":
    main()
