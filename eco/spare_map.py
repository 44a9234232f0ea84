#!/usr/bin/env python3
"""Maps a hand-written metal-only change onto the spare cells of a routed layout.

A map file holds one statement a line:

    cut INSTANCE
    gate KIND PIN=SOURCE ... OUT=TARGET [region=strip|channel|central|end] [register=NAME]
    move INSTANCE/PIN NAME


SOURCE is INSTANCE/PIN (the net on that pin in the start layout), HI or LO (the tie
of the spare's own cluster) or a bare name (a net that another gate of the map
drives). TARGET is INSTANCE/PIN (that net, whose driver must be cut) or a bare name;
a spare flop's Q keeps its scan chain net, which then carries the name's loads too, and
register names the RTL register that the flop holds, for the equivalence proof.
move puts a load pin onto a net that a gate of the map drives.
Each gate takes the nearest free spare of its kind. The script writes the edits as
a Tcl list for the layout session, or with --count only reports what it would take.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

REACH_UM = 300.0
TIE_REACH_UM = 25.0


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"- (\S+) (\S+)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        places[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    nets_text = text[text.index("\nNETS"):text.index("END NETS")]
    pin_net = {}
    net_pins = defaultdict(list)
    for entry in nets_text.split(";"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            continue
        net = head.group(1)
        body = entry.split("+ ROUTED")[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body):
            pin_net[(inst, pin)] = net
            net_pins[net].append((inst, pin))
    return places, pin_net, net_pins


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="the flow's spares.txt")
    parser.add_argument("--map", required=True)
    parser.add_argument("--used", help="spares already taken, one instance a line")
    parser.add_argument("--count", action="store_true", help="report only, write no edits")
    parser.add_argument("-o", "--out")
    parser.add_argument("--taken", help="write the spares taken, one a line")
    args = parser.parse_args()

    places, pin_net, _ = parse_def(args.def_file)
    by_escaped = {unescape(name): name for name in places}

    # SPARES
    spares = {}
    cluster_of = {}
    region_of = {}
    for line in open(args.spares):
        cluster, region, name, role = line.split()
        cluster_of[name] = int(cluster)
        region_of[int(cluster)] = region
        if name not in places:
            sys.exit(f"spare_map: spare {name} is not in the layout")
        if role != "tie":
            spares[name] = places[name][0]
    used = set()
    if args.used:
        used = {line.strip() for line in open(args.used) if line.strip()}

    def find(instance):
        name = by_escaped.get(instance, instance)
        if name not in places:
            sys.exit(f"spare_map: no instance {instance} in the layout")
        return name

    def net_of(reference):
        instance, pin = reference.rsplit("/", 1)
        name = find(instance)
        net = pin_net.get((name, pin))
        if net is None:
            sys.exit(f"spare_map: {reference} is on no net")
        return net, places[name][1:]

    # STATEMENTS
    cuts = []
    gates = []
    moves = []
    for number, line in enumerate(open(args.map), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "cut" and len(words) == 2:
            cuts.append(find(words[1]))
        elif words[0] == "move" and len(words) == 3:
            moves.append((words[1], words[2], number))
        elif words[0] == "gate" and len(words) >= 3:
            pins = dict(word.split("=", 1) for word in words[2:])
            if any(pin == "region" for pin in pins) and pins["region"] not in ("strip", "channel", "central", "end"):
                sys.exit(f"spare_map: {args.map}:{number}: unknown region {pins['region']}")
            gates.append((words[1], pins, number))
        else:
            sys.exit(f"spare_map: {args.map}:{number}: cannot read '{line.strip()}'")

    # Cut cells lose their outputs' loads, so a gate may drive an output net of a cut cell only.
    cut_outputs = set()
    edits = []
    taken = []
    internal_at = {}
    internal_net = {}
    misses = 0
    for kind, pins, number in gates:
        region = pins.pop("region", None)
        register = pins.pop("register", None)
        points = []
        for pin, source in pins.items():
            if "/" in source:
                points.append(net_of(source)[1])
            elif source in internal_at:
                points.append(internal_at[source])
        if not points:
            sys.exit(f"spare_map: {args.map}:{number}: the gate touches no placed cell")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        pattern = re.compile(rf"sky130_fd_sc_hd__{re.escape(kind)}_\d+$")
        free = [name for name, master in spares.items()
                if pattern.match(master) and name not in used and name not in taken
                and (region is None or region_of[cluster_of[name]] == region)]
        best = min(free, key=lambda name: abs(places[name][1] - x) + abs(places[name][2] - y)) if free else None
        distance = abs(places[best][1] - x) + abs(places[best][2] - y) if free else float("inf")
        if distance > REACH_UM:
            message = f"{args.map}:{number}: nearest free {kind} is {distance:.0f} um away, beyond {REACH_UM:.0f} um"
            if not args.count:
                sys.exit(f"spare_map: {message}")
            print(f"MISS {message}")
            misses += 1
            for pin, source in pins.items():
                if pin in ("X", "Y", "Q"):
                    internal_at[source] = (x, y)
            continue
        taken.append(best)
        cluster = cluster_of[best]
        print(f"spare {best} ({places[best][0]}, cluster {cluster} {region_of[cluster]}) "
              f"for line {number}, {distance:.0f} um from its pins")
        if register:
            print(f"register {best} {register}")
        for pin, source in pins.items():
            if source in ("HI", "LO"):
                edits.append(["connect", best, pin, "tie", f"spare_{cluster}_{source.lower()}"])
            elif "/" in source and pin not in ("X", "Y"):
                edits.append(["connect", best, pin, "net", net_of(source)[0]])
            elif "/" in source:
                instance, out_pin = source.rsplit("/", 1)
                if find(instance) not in cuts:
                    sys.exit(f"spare_map: {args.map}:{number}: {source} is driven by a cell that is not cut")
                cut_outputs.add((find(instance), out_pin))
                edits.append(["disconnect", find(instance), out_pin])
                edits.append(["connect", best, pin, "net", net_of(source)[0]])
            elif pin == "Q":
                internal_at[source] = places[best][1:]
                internal_net[source] = ("net", pin_net[(best, "Q")])
            elif pin in ("X", "Y"):
                internal_at[source] = places[best][1:]
                edits.append(["connect", best, pin, "new", source])
            else:
                edits.append(["connect", best, pin, *internal_net.get(source, ("new", source))])

    # A gate may read a flop's output before the flop's own line: its input then joins the
    # net that the flop's Q keeps, never a new net of that name.
    for edit in edits:
        if edit[0] == "connect" and edit[3] == "new" and edit[4] in internal_net:
            edit[3:] = list(internal_net[edit[4]])

    for reference, source, number in moves:
        if source not in internal_at:
            sys.exit(f"spare_map: {args.map}:{number}: no gate of the map drives {source}")
        instance, pin = reference.rsplit("/", 1)
        edits.append(["connect", find(instance), pin, *internal_net.get(source, ("new", source))])

    # CUT CELLS
    # A cut cell's inputs move to a cluster's LO tie only where one stands close by. A
    # longer tie route would be one more changed net, possibly on a held layer, while
    # inputs left on their nets load their drivers exactly as signed off.
    ties = {name: places[name][1:] for name, cluster in cluster_of.items() if name.endswith("_tie")}
    for cell in cuts:
        x, y = places[cell][1:]
        tie = min(ties, key=lambda name: abs(ties[name][0] - x) + abs(ties[name][1] - y))
        distance = abs(ties[tie][0] - x) + abs(ties[tie][1] - y)
        if distance <= TIE_REACH_UM:
            edits.append(["cut", cell, f"spare_{cluster_of[tie]}_lo"])
            print(f"cut {cell} ({places[cell][0]}), inputs to spare_{cluster_of[tie]}_lo {distance:.0f} um away")
        else:
            edits.append(["cut", cell, ""])
            print(f"cut {cell} ({places[cell][0]}), inputs stay on their nets, the nearest tie is {distance:.0f} um away")

    kinds = Counter(re.sub(r"^sky130_fd_sc_hd__", "", spares[name]) for name in taken)
    print(f"spares taken: {len(taken)} ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"cells cut: {len(cuts)}")
    if args.taken:
        with open(args.taken, "w") as out:
            for name in sorted(used | set(taken)):
                out.write(name + "\n")
    if args.count:
        print(f"{'MISS' if misses else 'PASS'} count: {misses} gates of the map find no free spare within reach")
        sys.exit(1 if misses else 0)
    with open(args.out, "w") as out:
        out.write(f"# Written by eco/spare_map.py from {args.map}\n")
        out.write("set eco_edits {\n")
        for edit in edits:
            out.write("  {" + " ".join("{" + word + "}" for word in edit) + "}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
