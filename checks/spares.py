#!/usr/bin/env python3
"""Finds every spare cell of the flow's listing in a routed DEF, unused and tied."""

import argparse
import re
import sys
from collections import Counter, defaultdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="the flow's spares.txt")
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings files")
    parser.add_argument("--taken", help="spares that a late change took into use, one a line")
    parser.add_argument("--near", nargs=2, type=float, action="append", default=[], metavar=("X", "Y"),
                        help="count the clusters within 300 um of this point")
    args = parser.parse_args()

    settings = "\n".join(open(path).read() for path in args.settings)
    match = re.search(r"set spare_cells \{([^}]*)\}", settings)
    if not match:
        sys.exit("FAIL spares: no spare_cells in the settings")
    kinds = match.group(1).split()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for found in re.finditer(r"- (\S+) (\S+)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        places[found.group(1)] = (found.group(2), int(found.group(3)) / units, int(found.group(4)) / units)
    pins = defaultdict(dict)
    nets_text = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in nets_text.split(";"):
        head = re.match(r"\s*- (\S+)", entry)
        if head:
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+ ROUTED")[0]):
                pins[inst][pin] = head.group(1)
    taken = set()
    if args.taken:
        taken = {line.strip() for line in open(args.taken) if line.strip()}

    # LISTING AGAINST SETTINGS
    failures = 0
    clusters = defaultdict(list)
    region_of = {}
    for line in open(args.spares):
        cluster, region, name, role = line.split()
        clusters[int(cluster)].append((name, role))
        region_of[int(cluster)] = region
    for cluster, members in sorted(clusters.items()):
        expected = sorted(["tie"] + kinds)
        listed = sorted(name.split("_", 2)[2] for name, _ in members)
        if listed != expected:
            print(f"FAIL cluster {cluster}: holds {listed}")
            failures += 1

    # EACH SPARE IN THE LAYOUT
    counts = Counter()
    for cluster, members in sorted(clusters.items()):
        low, high = f"spare_{cluster}_lo", f"spare_{cluster}_hi"
        for name, role in members:
            if name not in places:
                print(f"FAIL {name}: not in the layout")
                failures += 1
                continue
            master = places[name][0].replace("sky130_fd_sc_hd__", "")
            kind = name.split("_", 2)[2]
            if role != "tie" and re.sub(r"_\d+$", "", master) != re.sub(r"_\d+$", "", kind):
                print(f"FAIL {name}: is a {master}")
                failures += 1
            if name in taken or role == "tie":
                continue
            for pin, net in pins[name].items():
                if pin in ("VPWR", "VGND", "VPB", "VNB"):
                    continue
                if role == "flop":
                    wanted = {"D": [low], "RESET_B": [high]}.get(pin)
                    if pin in ("Q", "SCD", "SCE", "CLK") or wanted is None:
                        continue
                elif pin in ("X", "Y"):
                    continue
                else:
                    wanted = [low, high]
                if net not in wanted:
                    print(f"FAIL {name}: {pin} is on {net}, not on its cluster's tie")
                    failures += 1
            if role == "gate":
                output = pins[name].get("X") or pins[name].get("Y")
                readers = [inst for inst, pin_map in pins.items() if inst != name and output in pin_map.values()]
                if output is not None and readers:
                    print(f"FAIL {name}: unused, but its output {output} is read")
                    failures += 1
            counts[(master, region_of[cluster])] += 1

    # SUMMARY
    regions = sorted(set(region_of.values()))
    print(f"spares: {len(clusters)} clusters, {sum(counts.values())} unused spares, {len(taken)} taken")
    for master in sorted({master for master, _ in counts}):
        print(f"  {master:16s} " + " ".join(f"{region} {counts[(master, region)]:3d}" for region in regions))
    centres = {}
    for cluster, members in clusters.items():
        points = [places[name][1:] for name, _ in members if name in places]
        centres[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for x, y in args.near:
        near = sorted((abs(cx - x) + abs(cy - y), cluster) for cluster, (cx, cy) in centres.items())
        within = [(distance, cluster) for distance, cluster in near if distance <= 300.0]
        print(f"near ({x:.0f}, {y:.0f}): {len(within)} clusters within 300 um: "
              + ", ".join(f"{cluster} {region_of[cluster]} {distance:.0f} um" for distance, cluster in within))
    if failures:
        print(f"FAIL spares: {failures} failed")
        sys.exit(1)
    print("PASS spares: every listed spare is in the layout, and every unused one is tied")


if __name__ == "__main__":
    main()
