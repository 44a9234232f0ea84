#!/usr/bin/env python3
"""Removes, from a patched routed DEF, the wiring that served only the pins a net lost."""

import argparse
import re
import sys
from collections import defaultdict

ROUTING = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUT_LAYERS = {"mcon": ("li1", "met1"), "via": ("met1", "met2"), "via2": ("met2", "met3"),
              "via3": ("met3", "met4"), "via4": ("met4", "met5")}


# LIBRARY
def routing_rects(body):
    """The RECTs of a LEF block on routing layers, as (layer, x1, y1, x2, y2)."""
    rects = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer in ROUTING:
            rects.append((layer, *(float(value) for value in words[1:5])))
    return rects


def read_lefs(paths):
    widths = {}
    vias = {}
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\nLAYER (\S+)\s*\n(.*?)\nEND \1", text, re.S):
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", match.group(2), re.M)
            if match.group(1) in ROUTING and width:
                widths[match.group(1)] = float(width.group(1))
        for match in re.finditer(r"\nVIA (\S+)[^\n]*\n(.*?)\nEND \1", text, re.S):
            shapes = defaultdict(list)
            for layer, *box in routing_rects(match.group(2)):
                shapes[layer].append(tuple(box))
            if len(shapes) == 2:
                vias[match.group(1)] = dict(shapes)
        for match in re.finditer(r"\nMACRO (\S+)\s*\n(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            pins = {}
            for pin in re.finditer(r"\n\s*PIN (\S+)\s*\n(.*?)\n\s*END \1", match.group(2), re.S):
                pins[pin.group(1)] = routing_rects(pin.group(2))
            if size:
                macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    return widths, vias, macros


# DESIGN
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    body = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in body.split(";"):
        match = re.match(r"\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    def_vias = {}
    body = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    for entry in (body.group(1).split(";") if body else []):
        match = re.search(r"- (\S+) .*?\+ LAYERS (\S+) \S+ (\S+)", entry)
        if match:
            def_vias[match.group(1)] = (match.group(2), match.group(3))
    return text, units, components, def_vias


def pin_rects(name, pin, components, macros, units):
    master, x, y, orient = components[name]
    width, height, pins = macros[master]
    width, height = width * units, height * units
    rects = []
    for layer, *box in pins[pin]:
        x1, y1, x2, y2 = (value * units for value in box)
        if orient == "N":
            corners = (x1, y1, x2, y2)
        elif orient == "S":
            corners = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            corners = (width - x2, y1, width - x1, y2)
        elif orient == "FS":
            corners = (x1, height - y2, x2, height - y1)
        else:
            sys.exit(f"prune_def: orientation {orient} of {name} is not handled")
        rects.append((layer, corners[0] + x, corners[1] + y, corners[2] + x, corners[3] + y))
    return rects


# ROUTING ELEMENTS
# Each element of a net's routing ("NEW layer ( x y ) ... [VIA | RECT ( ... )]") becomes
# atomic shapes: wire segments, vias and patches, each with its rectangles by layer.
class Shape:
    def __init__(self, element, kind, layer, data, rects):
        self.element = element
        self.kind = kind
        self.layer = layer
        self.data = data
        self.rects = rects


def parse_elements(route):
    parts = re.split(r"(?:\+ ROUTED|\bNEW)\s+", route)
    return [part.strip() for part in parts[1:] if part.strip()]


def element_shapes(index, element, widths, vias, def_vias, units):
    tokens = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    half = widths[layer] * units / 2
    shapes = []
    points = []
    position = 1
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            if points and len(values) >= 2:
                values = [points[-1][i] if value == "*" else value for i, value in enumerate(values[:2])]
            point = (int(values[0]), int(values[1]))
            if points:
                a, b = points[-1], point
                shapes.append(Shape(index, "wire", layer, (a, b), [(layer, min(a[0], b[0]) - half, min(a[1], b[1]) - half,
                                                                     max(a[0], b[0]) + half, max(a[1], b[1]) + half)]))
            points.append(point)
            position = close + 1
        elif token == "RECT":
            values = [int(value) for value in tokens[position + 2:position + 6]]
            x, y = points[-1]
            shapes.append(Shape(index, "rect", layer, (points[-1], tuple(values)),
                                [(layer, x + values[0], y + values[1], x + values[2], y + values[3])]))
            position += 7
        elif token in vias or token in def_vias:
            x, y = points[-1]
            if token in vias:
                rects = [(via_layer, x + box[0] * units, y + box[1] * units, x + box[2] * units, y + box[3] * units)
                         for via_layer, boxes in vias[token].items() for box in boxes]
            else:
                rects = [(via_layer, x - half, y - half, x + half, y + half) for via_layer in def_vias[token]]
            shapes.append(Shape(index, "via", layer, (token, (x, y)), rects))
            position += 1
        else:
            sys.exit(f"prune_def: cannot read '{token}' in '{element}'")
    if len(points) == 1 and not shapes:
        sys.exit(f"prune_def: element '{element}' holds no shape")
    return shapes


def overlap(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def touches(shape, rects):
    return any(overlap(mine, other) for mine in shape.rects for other in rects)


def write_element(shapes):
    """An element rebuilt from the shapes of it that stay, one element a shape."""
    out = []
    for shape in shapes:
        if shape.kind == "wire":
            (x1, y1), (x2, y2) = shape.data
            out.append(f"{shape.layer} ( {x1} {y1} ) ( {x2} {y2} )")
        elif shape.kind == "via":
            name, (x, y) = shape.data
            out.append(f"{shape.layer} ( {x} {y} ) {name}")
        else:
            (x, y), (x1, y1, x2, y2) = shape.data
            out.append(f"{shape.layer} ( {x} {y} ) RECT ( {x1} {y1} {x2} {y2} )")
    return out


# PRUNING
def prune(net, route, removed_rects, terminal_rects, widths, vias, def_vias, units):
    elements = parse_elements(route)
    shapes = []
    for index, element in enumerate(elements):
        shapes.extend(element_shapes(index, element, widths, vias, def_vias, units))
    neighbours = defaultdict(set)
    for i, first in enumerate(shapes):
        for j in range(i + 1, len(shapes)):
            if touches(first, shapes[j].rects):
                neighbours[i].add(j)
                neighbours[j].add(i)
    fixed = {i for i, shape in enumerate(shapes) if touches(shape, terminal_rects)}
    gone = set()

    def connected(start, targets, without):
        seen = {start}
        stack = [start]
        while stack:
            for other in neighbours[stack.pop()]:
                if other not in seen and other not in without:
                    seen.add(other)
                    stack.append(other)
        return targets <= seen

    # Dead ends are peeled from the removed pin inwards: a shape goes if it touches no
    # remaining pin and its other neighbours stay joined without it.
    queue = [i for i, shape in enumerate(shapes) if touches(shape, removed_rects)]
    while queue:
        i = queue.pop(0)
        if i in gone or i in fixed:
            continue
        others = neighbours[i] - gone
        if others and not connected(next(iter(others)), others, gone | {i}):
            continue
        gone.add(i)
        queue.extend(sorted(others))
    left = [shape for i, shape in enumerate(shapes) if i not in gone]
    still = [shape for shape in left if touches(shape, removed_rects)]
    if still:
        sys.exit(f"prune_def: {net} still touches a removed pin after pruning: "
                 f"{still[0].kind} on {still[0].layer} {still[0].data}")

    # Elements whose shapes all stay are written as they were.
    kept = []
    by_element = defaultdict(list)
    for i, shape in enumerate(shapes):
        by_element[shape.element].append((i, shape))
    for index, element in enumerate(elements):
        members = by_element[index]
        staying = [shape for i, shape in members if i not in gone]
        if len(staying) == len(members):
            kept.append(element)
        elif staying:
            kept.extend(write_element(staying))
    return kept, len(gone)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", help="the patched DEF, with every net's wiring as it was")
    parser.add_argument("--edits", required=True, help="lines 'remove NET INSTANCE PIN', 'add ...' and 'new NET'")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    widths, vias, macros = read_lefs(args.lef)
    text, units, components, def_vias = read_def(args.patched)
    def plain(name):
        return name.replace("\\", "")

    instances = {plain(name): name for name in components}
    removed = defaultdict(list)
    for line in open(args.edits):
        words = line.split()
        if words and words[0] == "remove":
            if plain(words[2]) not in instances:
                sys.exit(f"prune_def: no instance {words[2]} in {args.patched}")
            removed[plain(words[1])].append((instances[plain(words[2])], words[3]))

    body = re.search(r"\nNETS \d+ ;\n(.*?)\nEND NETS", text, re.S)
    entries = {plain(match.group(1)): match for match in re.finditer(r"    - (\S+) (.*?);\n", body.group(1) + "\n", re.S)}
    out = body.group(1) + "\n"
    for net, pins in sorted(removed.items()):
        match = entries.get(net)
        if match is None:
            sys.exit(f"prune_def: no net {net} in {args.patched}")
        entry = match.group(0)
        split = re.search(r"\+ ROUTED\b", entry)
        if not split:
            print(f"prune_def: {net} has no wiring")
            continue
        head = entry[:split.start()]
        if "( PIN " in head:
            sys.exit(f"prune_def: {net} reaches a port, whose shapes this script does not read")
        tail_match = re.search(r"\s\+ (?:USE|WEIGHT|SOURCE|PROPERTY|NONDEFAULTRULE)\b.*$", entry[split.start():], re.S)
        route = entry[split.start():split.start() + tail_match.start()] if tail_match else entry[split.start():].rstrip(" ;\n")
        tail = entry[split.start() + tail_match.start():] if tail_match else " ;\n"
        removed_rects = [rect for name, pin in pins for rect in pin_rects(name, pin, components, macros, units)]
        terminals = [rect for name, pin in re.findall(r"\( (\S+) (\S+) \)", head) if name != "PIN" and name in components
                     for rect in pin_rects(name, pin, components, macros, units)]
        kept, count = prune(net, route, removed_rects, terminals, widths, vias, def_vias, units)
        wiring = ("+ ROUTED " + "\n      NEW ".join(kept) + "\n") if kept else ""
        new_entry = head.rstrip() + ("\n      " + wiring.rstrip("\n") if wiring else "") + tail
        if not new_entry.endswith("\n"):
            new_entry += "\n"
        out = out.replace(entry, new_entry, 1)
        print(f"prune_def: {net} lost {len(pins)} pins and {count} shapes, {len(kept)} routing elements stay")
    result = text[:body.start(1)] + out.rstrip("\n") + text[body.end(1):]
    open(args.out, "w").write(result)


if __name__ == "__main__":
    main()
