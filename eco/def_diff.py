#!/usr/bin/env python3
"""Counts what a metal-only change altered between two routed DEFs of one layout."""

import argparse
import re
import sys
from collections import Counter, defaultdict


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    sections = {}
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(rf"\n{name} \d+ ;(.*?)\nEND {name}", text, re.S)
        if not match:
            sys.exit(f"def_diff: {path} has no {name} section")
        sections[name] = match.group(1)
    return sections


def via_layers(lefs, vias_text):
    layers = {}
    for path in lefs:
        text = open(path).read()
        for match in re.finditer(r"\nVIA (\S+).*?\nEND \1", text, re.S):
            names = re.findall(r"LAYER (\S+)", match.group(0))
            cuts = [name for name in names if name.startswith(("via", "mcon"))]
            if cuts:
                layers[match.group(1)] = cuts[0]
    for entry in vias_text.split(";"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            continue
        names = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        cuts = [name for name in (names[0] if names else re.findall(r"RECT (\S+)", entry))
                if name.startswith(("via", "mcon"))]
        if cuts:
            layers[head.group(1)] = cuts[0]
    return layers


def components(text):
    cells = {}
    for entry in text.split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if match:
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
            cells[match.group(1)] = (match.group(2), place.groups()[1:] if place else None)
    return cells


def shapes(route, vias):
    """Wire segments, patches and vias of one net's routing, each keyed by its layer."""
    found = Counter()
    for part in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)", route)[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                values = tokens[index + 1:tokens.index(")", index)]
                index = tokens.index(")", index) + 1
                if points and len(values) >= 2:
                    previous = points[-1]
                    values = [previous[i] if value == "*" else value for i, value in enumerate(values[:2])]
                points.append(tuple(values[:2]))
                if len(points) >= 2:
                    found[(layer, "wire", points[-2], points[-1])] += 1
            elif token == "RECT":
                values = tokens[index + 2:index + 6]
                found[(layer, "rect", points[-1] if points else None, " ".join(values))] += 1
                index += 7
            elif token in vias:
                found[(vias[token], "via", token, points[-1] if points else None)] += 1
                index += 1
            elif token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                index += 2
            elif re.fullmatch(r"-?\d+", token) or token in ("TAPER", "VIRTUAL", "+", "USE", "SIGNAL", "CLOCK", "POWER", "GROUND"):
                index += 1
            else:
                sys.exit(f"def_diff: cannot read '{token}' in a route")
        if len(points) == 1:
            found[(layer, "point", points[0], None)] += 1
    return found


def nets(text, vias):
    result = {}
    for entry in text.split(";"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            continue
        body = entry[head.end():]
        split = re.search(r"\+ (ROUTED|FIXED|COVER)", body)
        connections = body[:split.start()] if split else body
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", connections)))
        route = body[split.start():] if split else ""
        route = re.split(r"\+ (?:USE|WEIGHT|SOURCE|PROPERTY|NONDEFAULTRULE)\b", route)[0]
        result[head.group(1)] = (pins, shapes(route, vias))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", help="the flow's spares.txt")
    parser.add_argument("--expect", help="nets that the change routed again; any other changed net fails")
    args = parser.parse_args()

    start = read_def(args.start)
    final = read_def(args.final)
    vias = via_layers(args.lef, start["VIAS"] + final["VIAS"])

    # CELLS
    before = components(start["COMPONENTS"])
    after = components(final["COMPONENTS"])
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])
    print(f"cells: {len(before)} before, {len(after)} after, {len(added)} added, {len(removed)} removed, "
          f"{len(resized)} resized, {len(moved)} moved")
    cells_changed = added + removed + resized + moved

    # NETS AND LAYERS
    changed_layers = defaultdict(lambda: [0, 0])
    connections = 0
    rerouted = []
    for kind in ("NETS", "SPECIALNETS"):
        old = nets(start[kind], vias)
        new = nets(final[kind], vias)
        for name in sorted(set(old) | set(new)):
            old_pins, old_shapes = old.get(name, ((), Counter()))
            new_pins, new_shapes = new.get(name, ((), Counter()))
            if old_pins != new_pins:
                connections += 1
            if old_shapes == new_shapes:
                continue
            rerouted.append(name)
            for shape, count in (old_shapes - new_shapes).items():
                changed_layers[shape[0]][0] += count
            for shape, count in (new_shapes - old_shapes).items():
                changed_layers[shape[0]][1] += count
    print(f"nets: {connections} with changed connections, {len(rerouted)} with changed wiring")
    for name in rerouted:
        print(f"  rerouted {name}")
    print("layers changed (shapes removed, added):")
    for layer in sorted(changed_layers):
        removed_shapes, added_shapes = changed_layers[layer]
        print(f"  {layer} {removed_shapes} {added_shapes}")
    print(f"layers: {' '.join(sorted(changed_layers)) or 'none'}")
    if args.expect:
        expected = {unescape(line.strip()) for line in open(args.expect) if line.strip()}
        others = [name for name in rerouted if unescape(name) not in expected]
        if others:
            print(f"FAIL wiring changed on {len(others)} nets that the change did not touch: {' '.join(others[:20])}")
            sys.exit(1)
        print(f"PASS wiring changed only on the {len(rerouted)} nets that the change touched")
        if cells_changed:
            print(f"FAIL cells changed: {' '.join(cells_changed[:20])}")
            sys.exit(1)

    # SPARES
    if args.spares:
        taken = Counter()
        pins_before = defaultdict(set)
        pins_after = defaultdict(set)
        for name, (pins, _) in nets(start["NETS"], vias).items():
            for pin in pins:
                pins_before[pin[0]].add((pin[1], name))
        for name, (pins, _) in nets(final["NETS"], vias).items():
            for pin in pins:
                pins_after[pin[0]].add((pin[1], name))
        for line in open(args.spares):
            cluster, region, name, role = line.split()
            if role != "tie" and pins_before[name] != pins_after[name]:
                taken[(after[name][0].replace("sky130_fd_sc_hd__", ""), region)] += 1
        print(f"spares taken: {sum(taken.values())}" + "".join(f", {count} {kind} ({region})"
                                                             for (kind, region), count in sorted(taken.items())))
    changed = sum(1 for name in set(before) & set(after) if not name.startswith("spare_")
                  and pins_before_changed(start, final, name, vias))
    print(f"other cells with changed connections: {changed}")


def pins_before_changed(start, final, name, vias, cache={}):
    if "maps" not in cache:
        maps = []
        for section in (start, final):
            pins = defaultdict(set)
            for net, (connections, _) in nets(section["NETS"], vias).items():
                for inst, pin in connections:
                    pins[inst].add((pin, net))
            maps.append(pins)
        cache["maps"] = maps
    before, after = cache["maps"]
    return before.get(name) != after.get(name)


if __name__ == "__main__":
    main()
