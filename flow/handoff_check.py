#!/usr/bin/env python3
"""Check the hand-off views against the netlist, the integration notes and each other."""

import argparse
import os
import re
import sys

TOLERANCE = 0.001


class Fault(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--doc", required=True, help="integration notes with the pin table")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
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


# PIN TABLE
def doc_sides(path):
    lines = open(path).read().splitlines()
    for index in range(len(lines) - 1):
        if lines[index].strip() == "Pins" and re.fullmatch(r"-+", lines[index + 1].strip()):
            break
    else:
        raise Fault(f"{path}: no Pins section")
    borders = [number for number in range(index, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[number])]
    if len(borders) < 3:
        raise Fault(f"{path}: no pin table in the Pins section")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    header = lines[borders[0] + 1]
    if header[spans[1][0]:spans[1][1] + 1].strip() != "Edge":
        raise Fault(f"{path}: the pin table's second column is not Edge")
    entries = []
    for line in lines[borders[1] + 1:borders[2]]:
        names = re.findall(r"``([^`]+)``", line[:spans[1][0]])
        edge = line[spans[1][0]:spans[1][1] + 1].strip().rstrip(",")
        if edge and edge not in ("north", "south", "east", "west"):
            raise Fault(f"{path}: unknown edge '{edge}' in the pin table")
        if edge and names:
            entries.append([names, {edge}])
        elif names and entries:
            entries[-1][0].extend(names)
        elif edge and entries:
            entries[-1][1].add(edge)
        elif line.strip():
            raise Fault(f"{path}: cannot read the pin table line '{line.strip()}'")
    sides = {}
    for names, edges in entries:
        for name in names:
            for bit in expand(name):
                sides[bit] = edges
    return sides


# LEF
def read_lef(path, top):
    size = None
    pins = {}
    macro = pin = layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != top:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            try:
                pins[pin].append((layer, *[float(word) for word in words[1:5]]))
            except ValueError:
                raise Fault(f"{path}:{number}: cannot read '{line.strip()}'")
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if size is None:
        raise Fault(f"{path}: no SIZE for macro {top}")
    return size, pins


def touched_sides(rects, width, height):
    sides = set()
    for _layer, left, bottom, right, top in rects:
        if abs(bottom) < TOLERANCE:
            sides.add("south")
        if abs(top - height) < TOLERANCE:
            sides.add("north")
        if abs(left) < TOLERANCE:
            sides.add("west")
        if abs(right - width) < TOLERANCE:
            sides.add("east")
    return sides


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


# CHECKS
def check(arguments):
    faults = []
    top = arguments.top
    views = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}_func.sdc", f"{top}_shift.sdc"]
    views += [f"{top}_{corner}.{kind}" for corner in arguments.corners for kind in ("lib", "spef")]
    for view in views:
        path = os.path.join(arguments.dir, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{view}: missing or empty")
    if faults:
        return faults

    ports = netlist_ports(os.path.join(arguments.dir, f"{top}.v"), top)
    sides = doc_sides(arguments.doc)
    print(f"netlist: {len(ports)} ports")

    # ABSTRACT
    width, height = arguments.die
    size, lef_pins = read_lef(os.path.join(arguments.dir, f"{top}.lef"), top)
    if abs(size[0] - width) > TOLERANCE or abs(size[1] - height) > TOLERANCE:
        faults.append(f"lef: size {size[0]} x {size[1]}, the die is {width} x {height}")
    for port in sorted(ports):
        if port not in lef_pins:
            faults.append(f"lef: no pin {port}")
        elif not lef_pins[port]:
            faults.append(f"lef: pin {port} has no shape")
        elif port not in sides:
            faults.append(f"lef: {port} has no edge in the pin table of {arguments.doc}")
        else:
            touched = touched_sides(lef_pins[port], width, height)
            if not touched or not touched <= sides[port]:
                faults.append(f"lef: {port} lies on {sorted(touched) or 'no edge'}, not {sorted(sides[port])}")
    for pin, rects in sorted(lef_pins.items()):
        if pin in ports:
            continue
        if pin not in sides:
            faults.append(f"lef: pin {pin} is neither a port of the netlist nor in the pin table")
        elif touched_sides(rects, width, height) != sides[pin]:
            faults.append(f"lef: {pin} lies on {sorted(touched_sides(rects, width, height))}, not {sorted(sides[pin])}")
    print(f"lef: {size[0]} x {size[1]} um, {len(lef_pins)} pins")

    # TIMING VIEWS
    largest = {}
    for corner in arguments.corners:
        name = f"{top}_{corner}.lib"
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
        faults.append(f"{arguments.slow}: no output has a clock arc")
    for pin in timed:
        if fast.get(pin) is None:
            faults.append(f"{arguments.fast}: {pin} has no clock arc")
        elif fast[pin] >= slow[pin]:
            faults.append(f"{pin}: clock-to-output {fast[pin]:.3f} ns at {arguments.fast}, "
                          f"not below {slow[pin]:.3f} ns at {arguments.slow}")
    ratios = [fast[pin] / slow[pin] for pin in timed if fast.get(pin)]
    if ratios:
        print(f"clock-to-output: {arguments.fast} over {arguments.slow} {min(ratios):.3f} to {max(ratios):.3f}")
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
