#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

LIMITED_BUSES = ("addr0", "wmask0", "addr1")
KIT_LIMIT = 0.04


# No sky130hd cell meets the kit's 0.04 ns on these buses at the slow corner.
def relax_liberty(text, limit):
    lines = text.splitlines(keepends=True)
    bus = None
    depth = 0
    changed = []
    for number, line in enumerate(lines):
        opened = re.match(r"\s*bus\s*\(\s*(\w+)\s*\)", line)
        if opened and bus is None:
            bus = opened.group(1)
            depth = 0
        if bus is not None:
            setting = re.match(r"(\s*)max_transition\s*:\s*([0-9.eE+-]+)\s*;", line)
            if setting and bus in LIMITED_BUSES and depth == 1:
                if abs(float(setting.group(2)) - KIT_LIMIT) > 1e-9:
                    sys.exit(f"sram_views: {bus} has max_transition {setting.group(2)}, expected {KIT_LIMIT}")
                lines[number] = f"{setting.group(1)}max_transition : {limit};\n"
                changed.append(bus)
            depth += line.count("{") - line.count("}")
            if depth <= 0 and "}" in line:
                bus = None
    if sorted(changed) != sorted(LIMITED_BUSES):
        sys.exit(f"sram_views: relaxed {changed}, expected each of {list(LIMITED_BUSES)} once")
    return "".join(lines)


# The kit's abstract has no antenna data, so nets into the macro would go unrepaired.
def add_antenna(text, area):
    lines = text.splitlines(keepends=True)
    result = []
    pin = None
    inputs = 0
    for line in lines:
        opened = re.match(r"\s*PIN\s+(\S+)", line)
        if opened:
            pin = opened.group(1)
        if re.match(r"\s*ANTENNA", line) and pin is not None:
            sys.exit(f"sram_views: pin {pin} already has antenna data")
        result.append(line)
        if pin is not None and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            result.append(f"{indent}ANTENNAGATEAREA {area} ;\n")
            inputs += 1
        if re.match(r"\s*END\s+(\S+)", line) and pin is not None and line.split()[1] == pin:
            pin = None
    if inputs == 0:
        sys.exit("sram_views: no input pin found in the LEF")
    return "".join(result), inputs


def main():
    parser = argparse.ArgumentParser(description="Run-time copies of the SRAM views")
    parser.add_argument("--lib", required=True, type=pathlib.Path)
    parser.add_argument("--lef", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--pin-transition", required=True, type=float, help="ns, for the address and mask pins")
    parser.add_argument("--antenna-gate-area", default=0.06, type=float, help="um2, for every input pin")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    liberty = relax_liberty(args.lib.read_text(), args.pin_transition)
    (args.out / args.lib.name).write_text(liberty)
    lef, inputs = add_antenna(args.lef.read_text(), args.antenna_gate_area)
    (args.out / args.lef.name).write_text(lef)
    print(f"sram_views: {', '.join(LIMITED_BUSES)} at {args.pin_transition} ns, "
          f"{inputs} input pins with ANTENNAGATEAREA {args.antenna_gate_area}")


if __name__ == "__main__":
    main()
