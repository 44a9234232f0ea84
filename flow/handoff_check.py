#!/usr/bin/env python3
"""Check a revision's hand-off views against its netlist, the pin table and each other."""

import argparse
import os
import re
import sys

import klayout.db as db

from handoff_pins import Fault, pin_rows, read_lef, read_table

DRAWING = {"met1": (68, 20), "met2": (69, 20), "met3": (70, 20), "met4": (71, 20), "met5": (72, 20)}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--pins", required=True, help="pin table of the integration notes")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    return parser.parse_args()


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{index}]" for index in range(first, last + step, step)]


# NETLIST
def netlist_ports(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Fault(f"{path}: no module {top}")
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", module.group(1)):
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"\w+", name):
                raise Fault(f"{path}: cannot read the port declaration '{name}'")
            for bit in expand(name + width.strip()):
                ports[bit] = direction
    if not ports:
        raise Fault(f"{path}: module {top} has no ports")
    return ports


# LIBERTY
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.tables = {}
        self.children = []


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = re.compile(r"""\s*(?:
        (?P<open>\w+)\s*\(\s*(?P<open_args>[^)]*?)\s*\)\s*\{ |
        (?P<close>\}) |
        (?P<simple>\w+)\s*:\s*(?P<value>[^;]*?)\s*; |
        (?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;
    )""", re.X)
    root = Group("file", path)
    stack = [root]
    position = 0
    while position < len(text):
        if not text[position:].strip():
            break
        match = tokens.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Fault(f"{path}: cannot read near line {line}: '{text[position:position + 60].strip()}'")
        position = match.end()
        if match.group("open"):
            group = Group(match.group("open"), match.group("open_args").strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise Fault(f"{path}: unbalanced braces")
        elif match.group("simple"):
            stack[-1].attributes[match.group("simple")] = match.group("value").strip('"')
        else:
            stack[-1].tables[match.group("complex")] = match.group("complex_args")
    if len(stack) != 1:
        raise Fault(f"{path}: unbalanced braces")
    return root


def liberty_cell(path, top):
    root = read_liberty(path)
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        raise Fault(f"{path}: {len(libraries)} library groups")
    cells = [group for group in libraries[0].children if group.kind == "cell" and group.name == top]
    if len(cells) != 1:
        raise Fault(f"{path}: no cell {top}")
    pins = {}
    for group in cells[0].children:
        if group.kind == "pin":
            pins[group.name] = group
        elif group.kind == "bus":
            pins.update((child.name, child) for child in group.children if child.kind == "pin")
    return pins


def clock_to_output(pin):
    values = []
    for timing in pin.children:
        if timing.kind != "timing" or timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
            continue
        for table in timing.children:
            if table.kind in ("cell_rise", "cell_fall"):
                numbers = re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", table.tables.get("values", ""))
                if not numbers:
                    raise Fault(f"pin {pin.name}: a {table.kind} table has no values")
                values.extend(float(number) for number in numbers)
    return max(values) if values else None


# GDS
# A pin shape on the pin datatype alone leaves the top's wire ending on no drawn metal.
def uncovered_pins(gds, top, lef_pins):
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        raise Fault(f"{gds}: no cell {top}")
    uncovered = []
    for pin, rects in sorted(lef_pins.items()):
        for layer, left, bottom, right, upper in rects:
            if layer not in DRAWING:
                raise Fault(f"{gds}: no drawing layer known for {layer}")
            index = layout.find_layer(*DRAWING[layer])
            box = db.DBox(left, bottom, right, upper).to_itype(layout.dbu)
            drawn = db.Region(cell.begin_shapes_rec_overlapping(index, box)) if index is not None else db.Region()
            if not (db.Region(box) - drawn).is_empty():
                uncovered.append(pin)
                break
    return uncovered


def timing_types(pin):
    return {timing.attributes.get("timing_type") for timing in pin.children if timing.kind == "timing"}


# CHECKS
def check(arguments):
    faults = []
    top = arguments.top
    views = [f"{top}.gds", f"{top}.lef", f"{top}.v"]
    views += [f"{top}_{mode}_{corner}.sdc" for mode in arguments.modes for corner in arguments.corners]
    views += [f"{top}_{mode}_{corner}.lib" for mode in arguments.modes for corner in arguments.corners]
    views += [f"{top}_{corner}.spef" for corner in arguments.corners]
    for view in views:
        path = os.path.join(arguments.dir, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{view}: missing or empty")
    if faults:
        return faults

    ports = netlist_ports(os.path.join(arguments.dir, f"{top}.v"), top)
    print(f"netlist: {len(ports)} ports")

    # CONSTRAINTS
    # The top reads the SDCs with no file of ours beside them.
    for mode in arguments.modes:
        for corner in arguments.corners:
            name = f"{top}_{mode}_{corner}.sdc"
            before = len(faults)
            for number, line in enumerate(open(os.path.join(arguments.dir, name)), 1):
                code = line.split("#", 1)[0]
                if re.search(r"^\s*(source|proc|package|load)\s|reference_pin|mean_arrival|\{\*\}", code):
                    faults.append(f"{name}:{number}: needs more than the SDC itself: {line.strip()}")
            print(f"{name}: {len(faults) - before} lines that need more than the SDC")

    # ABSTRACT
    lef = os.path.join(arguments.dir, f"{top}.lef")
    size, lef_pins, directions = read_lef(lef, top)
    for port in sorted(ports):
        if port not in lef_pins:
            faults.append(f"lef: no pin {port}")
        elif directions.get(port) != ports[port]:
            faults.append(f"lef: {port} is {directions.get(port)}, the netlist has {ports[port]}")

    # PIN TABLE
    # The rows are written again from this abstract and compared with the committed table.
    found = pin_rows(lef, top, arguments.die)
    listed = read_table(arguments.pins)
    for row in listed:
        if row not in found:
            faults.append(f"pin table: {' | '.join(row)} does not match {lef}")
    for row in found:
        if row not in listed:
            faults.append(f"lef: {' | '.join(row)} is not in {arguments.pins}")
    print(f"lef: {size[0]} x {size[1]} um, {len(lef_pins)} pins in {len(found)} rows")

    # LAYOUT
    uncovered = uncovered_pins(os.path.join(arguments.dir, f"{top}.gds"), top, lef_pins)
    for pin in uncovered:
        faults.append(f"gds: pin {pin} of the abstract is not wholly on drawn metal")
    print(f"gds: {len(lef_pins) - len(uncovered)} of {len(lef_pins)} pins on drawn metal")

    # TIMING VIEWS
    for mode in arguments.modes:
        largest = {}
        for corner in arguments.corners:
            name = f"{top}_{mode}_{corner}.lib"
            pins = liberty_cell(os.path.join(arguments.dir, name), top)
            for port, direction in sorted(ports.items()):
                if port not in pins:
                    faults.append(f"{name}: no pin {port}")
                elif pins[port].attributes.get("direction") != direction:
                    faults.append(f"{name}: {port} is {pins[port].attributes.get('direction')}, the netlist has {direction}")
            for pin in sorted(set(pins) - set(ports)):
                faults.append(f"{name}: pin {pin} is no port of the netlist")
            clocks = [pin for pin, group in pins.items() if group.attributes.get("clock") == "true"]
            if not clocks:
                faults.append(f"{name}: no clock pin")

            # SCAN ARCS
            # The shift view exists for the chains, so every chain end must be timed in it.
            if mode == "shift":
                for pin in sorted(pin for pin in pins if pin.startswith("scan_in")):
                    missing = {"setup_rising", "hold_rising"} - timing_types(pins[pin])
                    if missing:
                        faults.append(f"{name}: {pin} has no {' or '.join(sorted(missing))} arc")
                for pin in sorted(pin for pin in pins if pin.startswith("scan_out")):
                    if "rising_edge" not in timing_types(pins[pin]):
                        faults.append(f"{name}: {pin} has no clock-to-output arc")

            largest[corner] = {pin: clock_to_output(group) for pin, group in pins.items()
                               if group.attributes.get("direction") == "output"}
            arcs = [value for value in largest[corner].values() if value is not None]
            print(f"{name}: {len(pins)} pins, clock {' '.join(clocks) or 'none'}, "
                  f"{len(arcs)} outputs with clock arcs, largest {max(arcs, default=0):.3f} ns")

        # CORNER ORDER
        # A view written with several corners loaded can carry the slow clock-to-output.
        slow, fast = largest[arguments.slow], largest[arguments.fast]
        timed = sorted(pin for pin in slow if slow[pin] is not None)
        if not timed:
            faults.append(f"{mode} {arguments.slow}: no output has a clock arc")
        for pin in timed:
            if fast.get(pin) is None:
                faults.append(f"{mode} {arguments.fast}: {pin} has no clock arc")
            elif fast[pin] >= slow[pin]:
                faults.append(f"{mode} {pin}: clock-to-output {fast[pin]:.3f} ns at {arguments.fast}, "
                              f"not below {slow[pin]:.3f} ns at {arguments.slow}")
        ratios = [fast[pin] / slow[pin] for pin in timed if fast.get(pin)]
        if ratios:
            print(f"{mode} clock-to-output: {arguments.fast} over {arguments.slow} {min(ratios):.3f} to {max(ratios):.3f}")
    return faults


def main():
    arguments = parse_arguments()
    try:
        faults = check(arguments)
    except (Fault, OSError, ValueError) as error:
        faults = [str(error)]
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"handoff check: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("handoff check: PASS")


if __name__ == "__main__":
    main()
