#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import fnmatch
import os
import re
import sys

SOUTH = ["in_*", "clk", "rst_n", "scan_en", "test_mode", "scan_in*"]
NORTH = ["out_*", "scan_out*"]
BUFFER = re.compile(r"__(buf|clkbuf|clkdlybuf|dlygate)")
INVERTER = re.compile(r"__(inv|clkinv)_")
SCAN_FLOP = re.compile(r"__s(e?)df")
DEF_ORIENT = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
              "FN": "MY", "FW": "MXR90", "FS": "MX", "FE": "MYR90"}


# READERS
def read_settings(paths):
    settings = {}
    for line in (line for path in paths for line in open(path)):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2).strip("{}")
            try:
                value = float(value)
            except ValueError:
                pass
            settings[match.group(1)] = value
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or (words[0] == "SITE" and name is None):
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [part.strip() for part in match.group(2).split(";") if part.strip()]
    return found


def read_def(path):
    text = open(path).read()
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [tuple(int(v) for v in row) for row in rows]
    found = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name not in found:
            raise SystemExit(f"floorplan: {path} has no {name} section")

    design["components"] = {}
    for statement in found["COMPONENTS"]:
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if not match:
            raise SystemExit(f"floorplan: unplaced or unread component: {statement[:80]}")
        name, master, _, x, y, orient = match.groups()
        design["components"][name] = {"master": master, "x": int(x), "y": int(y), "orient": orient}

    design["pins"] = {}
    for statement in found["PINS"]:
        name = statement.split()[1]
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        placed = re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not placed or not layers:
            raise SystemExit(f"floorplan: pin {name} is not placed")
        x, y = (int(v) for v in placed[-1])
        shapes = [(layer, x + int(a), y + int(b), x + int(c), y + int(d)) for layer, a, b, c, d in layers]
        design["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    design["nets"] = {}
    for statement in found["NETS"]:
        name = statement.split()[1]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        routed = re.findall(r"(?:ROUTED|NEW)\s+(met\d|li1)", statement)
        design["nets"][name] = {"members": members, "layers": set(routed)}

    design["special"] = collections.defaultdict(list)
    for statement in found["SPECIALNETS"]:
        name = statement.split()[1]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            design["special"][name].append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))

    design["blockages"] = []
    for statement in found.get("BLOCKAGES", []):
        match = re.search(r"PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match:
            design["blockages"].append((match.group(1).strip(), *(int(v) for v in match.groups()[1:])))
    return design


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def skip(self, name, detail, reason):
        print(f"SKIP {name}: {detail}, not judged because {reason}")


def component_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if DEF_ORIENT[component["orient"]] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * units), component["y"] + round(height * units))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def bank_index(name):
    match = re.search(r"\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else -1


def trace_chains(design, settings):
    """Follow each chain from its scan input through SCD and Q, buffers and inverter pairs."""
    pin_net = {}
    loads = collections.defaultdict(list)
    for net, record in design["nets"].items():
        for component, pin in record["members"]:
            if component == "PIN":
                pin_net[pin] = net
            else:
                loads[net].append((component, pin))
    output_net = {}
    for net, record in design["nets"].items():
        for component, pin in record["members"]:
            if pin in ("Q", "X", "Y"):
                output_net[(component, pin)] = net

    components = design["components"]
    chains = []
    for chain in range(int(settings["scan_chains"])):
        start = f"{settings['scan_in_port']}[{chain}]"
        end = f"{settings['scan_out_port']}[{chain}]"
        net = pin_net.get(start)
        flops = []
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if any(member == ("PIN", end) for member in design["nets"][net]["members"]):
                break
            # Repair can hang several buffers on one output, and pairs of inverters, so
            # search the whole tree behind the net for the next scan input or the scan
            # output that it reaches without inversion.
            step = None
            frontier = [(net, False)]
            while frontier and step is None:
                current, inverted = frontier.pop(0)
                if current != net and not inverted and \
                        any(member == ("PIN", end) for member in design["nets"][current]["members"]):
                    step = ("net", current)
                    break
                for component, pin in loads[current]:
                    master = components[component]["master"]
                    if pin == "SCD" and SCAN_FLOP.search(master) and not inverted:
                        step = (component, "Q")
                        flops.append(component)
                        break
                    if pin == "A" and (BUFFER.search(master) or INVERTER.search(master)):
                        output = "Y" if INVERTER.search(master) else "X"
                        following = output_net.get((component, output))
                        if following is not None and following not in seen:
                            seen.add(following)
                            frontier.append((following, inverted != (output == "Y")))
            if step is None:
                net = None
            elif step[0] == "net":
                net = step[1]
            else:
                net = output_net.get(step)
        ended = net is not None and any(member == ("PIN", end) for member in design["nets"][net]["members"])
        chains.append({"flops": flops, "ended": ended})
    return chains


def first_stage(design, settings):
    """The flops whose D is driven by the reset port through buffers alone."""
    driver = {}
    for net, record in design["nets"].items():
        for component, pin in record["members"]:
            if component == "PIN" or pin in ("X", "Q"):
                driver[net] = (component, pin)
    net_of = {}
    for net, record in design["nets"].items():
        for component, pin in record["members"]:
            net_of[(component, pin)] = net
    stages = set()
    for name, component in design["components"].items():
        if not SCAN_FLOP.search(component["master"]):
            continue
        net = net_of.get((name, "D"))
        for _ in range(8):
            source = driver.get(net)
            if source is None:
                break
            if source == ("PIN", settings["reset_port"]):
                stages.add(name)
                break
            if source[1] == "X" and BUFFER.search(design["components"][source[0]]["master"]):
                net = net_of.get((source[0], "A"))
            else:
                break
    return stages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="later files take precedence")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--routed", action="store_true",
                        help="a routed DEF: utilization and the scan enable tree are placement figures")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    report = Report()
    missing = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if missing:
        raise SystemExit(f"floorplan: masters missing from the LEF files: {missing[:5]}")

    # OUTLINE
    die = design["die"]
    row_height = round(masters[settings["site"]]["size"][1] * units)
    row_boxes = [(x, y, x + count * step, y + row_height) for x, y, count, _, step, _ in design["rows"]]
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes), max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units
    report.check("outline", 3.5 <= width / height <= 4.5,
                 f"core {width:.2f} x {height:.2f} um, aspect {width / height:.2f}")

    # UTILIZATION
    areas = collections.Counter()
    for component in design["components"].values():
        master = masters[component["master"]]
        kind = "macros" if master["class"].startswith("BLOCK") else "taps" if "WELLTAP" in master["class"] else "cells"
        areas[kind] += master["size"][0] * master["size"][1]
    utilization = 100 * sum(areas.values()) / core_area
    target = settings["utilization_target"]
    tolerance = settings["utilization_tolerance"]
    detail = (f"{utilization:.2f} % against {target:.1f} +- {tolerance:.1f} % "
              f"(cells {areas['cells']:.0f}, taps {areas['taps']:.0f}, macros {areas['macros']:.0f} um2)")
    if args.routed:
        report.skip("utilization", detail, "fill, the clock tree and repair follow placement")
    else:
        report.check("utilization", abs(utilization - target) <= tolerance, detail)

    # MACROS
    # Each row holds row_banks banks in index order west to east, the rows stand column
    # for column from south to north, and settings that name the rows' heights fix them.
    row_banks = int(settings["row_banks"])
    rows = int(settings["macro_rows"])
    macros = {name: c for name, c in design["components"].items() if c["master"] == settings["sram_master"]}
    orders = sorted(macros, key=bank_index)
    report.check("macro count", len(macros) == row_banks * rows and [bank_index(n) for n in orders] == list(range(len(macros))),
                 f"{len(macros)} instances of {settings['sram_master']}, {rows} rows of {row_banks} expected")
    orients = {DEF_ORIENT[c["orient"]] for c in macros.values()}
    report.check("macro orientation", orients == {settings["macro_orientation"]}, f"{sorted(orients)}")
    row_ys = [[macros[name]["y"] for name in orders[row * row_banks:(row + 1) * row_banks]] for row in range(rows)]
    wanted = [round(float(y) * units) for y in str(settings.get("macro_row_ys", "")).split()]
    in_rows = all(len(set(ys)) == 1 for ys in row_ys) and len(row_ys) == rows
    ys = [row[0] for row in row_ys if row] if in_rows else []
    in_rows = in_rows and ys == sorted(set(ys)) and (not wanted or ys == wanted)
    report.check("macro rows", in_rows, f"south edges at {[sorted({y / units for y in row}) for row in row_ys]} um"
                 + (f", set to {[y / units for y in wanted]} um" if wanted else ""))
    columns = [[macros[name]["x"] for name in orders[row * row_banks:(row + 1) * row_banks]] for row in range(rows)]
    ordered = all(xs == sorted(xs) for xs in columns) and all(xs == columns[0] for xs in columns)
    report.check("bank order", ordered, f"banks in index order west to east, rows column for column" if ordered else f"x {columns}")

    # KEEP-OUTS
    halo = round(settings["macro_halo"] * units)
    keepouts = []
    for name in orders:
        x1, y1, x2, y2 = component_box(macros[name], masters, units)
        keepouts.append((x1 - halo, y1 - halo, x2 + halo, y2 + halo))
    intruders = [name for name, c in design["components"].items() if name not in macros
                 and any(overlaps(component_box(c, masters, units), box) for box in keepouts)]
    report.check("macro halos", not intruders, f"{len(intruders)} cells inside a halo {intruders[:3]}")
    soft = [b for b in design["blockages"] if b[0] == "+ SOFT"]
    report.check("channel mouths", len(soft) >= 2 * (row_banks - 1) * rows,
                 f"{len(soft)} soft placement blockages, two for each of {(row_banks - 1) * rows} channels")

    # PINS
    sides = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        sides[name] = "south" if y1 <= die[1] else "north" if y2 >= die[3] else "east or west"
    wrong = []
    for name, side in sides.items():
        base = name.split("[")[0]
        expected = "south" if any(fnmatch.fnmatch(base, p) for p in SOUTH) else \
                   "north" if any(fnmatch.fnmatch(base, p) for p in NORTH) else "none"
        if side != expected:
            wrong.append(f"{name} on {side}")
    report.check("pin sides", not wrong and sides, f"{len(sides)} signal pins, misplaced {wrong[:4]}")
    supply_shapes = [s for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND") for s in pin["shapes"]]
    off_edge = [s for s in supply_shapes if s[0] != settings["power_layer"] or not (s[1] <= die[0] or s[3] >= die[2])]
    report.check("supply pins", supply_shapes and not off_edge,
                 f"{len(supply_shapes)} shapes on {settings['power_layer']} at the east and west edges, {len(off_edge)} elsewhere")

    # PINS OF AN EARLIER RELEASE
    # A grade that names an earlier release's pin shapes must have each signal pin's
    # shape exactly as recorded, and no signal pin that the record lacks.
    recorded_name = str(settings.get("pin_positions", "")).strip('"')
    if recorded_name:
        path = os.path.join(os.path.dirname(args.settings[0]), recorded_name)
        recorded = {}
        for line in open(path):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"floorplan: cannot read the line {line.strip()!r} of {path}")
            recorded[fields[0]] = (fields[1], *(round(float(v) * units) for v in fields[2:]))
        signal = {name: pin["shapes"] for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        moved = sorted(name for name in recorded if name in signal and signal[name] != [recorded[name]])
        unknown = sorted(set(recorded) - set(signal))
        unrecorded = sorted(set(signal) - set(recorded))
        report.check("pin positions", recorded and not moved and not unknown and not unrecorded,
                     f"{len(recorded)} recorded in {recorded_name}, {len(moved)} moved {moved[:4]}, "
                     f"{len(unknown)} not in the design {unknown[:4]}, {len(unrecorded)} not recorded {unrecorded[:4]}")
    else:
        report.skip("pin positions", "no recorded pin shapes named", "the grade places its own pins")

    # ROUTING LAYERS
    top_signal = settings["signal_layers"].split("-")[-1]
    high = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
            and any(int(s[0][3:]) > int(top_signal[3:]) for s in pin["shapes"] if s[0].startswith("met"))]
    high += [name for name, net in design["nets"].items()
             if any(layer.startswith("met") and int(layer[3:]) > int(top_signal[3:]) for layer in net["layers"])]
    report.check("signal layers", settings["signal_layers"] == "met1-met4" and not high,
                 f"signals on {settings['signal_layers']}, {len(high)} above it")
    foreign = [name for name, shapes in design["special"].items()
               if name not in (settings["power_net"], settings["ground_net"])
               and any(s[0] == settings["power_layer"] for s in shapes)]
    report.check("power layer", settings["power_layer"] == "met5" and not foreign,
                 f"{settings['power_layer']} holds only {settings['power_net']} and {settings['ground_net']}")

    # RING STRAPS
    centres = [float(v) for v in str(settings["ring_bar_centres"]).split()]
    nets = str(settings["ring_bar_nets"]).split()
    found = 0
    for macro_y in ys:
        for centre, net in zip(centres, nets):
            y = macro_y + round(centre * units)
            if any(s[0] == settings["power_layer"] and s[3] == y == s[5] and s[1] == round(settings["ring_strap_width"] * units)
                   and s[2] <= core[0] and s[4] >= core[2] for s in design["special"].get(net, [])):
                found += 1
    report.check("ring straps", found == 4 * rows and len(ys) == rows,
                 f"{found} of {4 * rows} full-row met5 straps on the macros' supply bars")

    # SCAN CHAINS
    chains = trace_chains(design, settings)
    lengths = [len(chain["flops"]) for chain in chains]
    scan_flops = {name for name, c in design["components"].items() if SCAN_FLOP.search(c["master"])}
    stitched = [flop for chain in chains for flop in chain["flops"]]
    report.check("chain count", len(chains) == 8 and all(c["ended"] for c in chains),
                 f"{sum(c['ended'] for c in chains)} of {len(chains)} chains reach their scan output")
    balanced = lengths and min(lengths) > 0 and max(lengths) - min(lengths) <= max(2, 0.02 * max(lengths))
    report.check("chain lengths", balanced, f"{lengths}")
    report.check("chain cover", len(set(stitched)) == len(stitched) == len(scan_flops),
                 f"{len(set(stitched))} of {len(scan_flops)} scan flops stitched once")
    stages = first_stage(design, settings)
    ends = [c["flops"][-1] for c in chains if c["flops"] and c["flops"][-1] in stages]
    report.check("chain ends", stages and not ends,
                 f"{len(stages)} flops sample {settings['reset_port']}, {len(ends)} end a chain")

    # SCAN ENABLE
    net_of = {}
    for net, record in design["nets"].items():
        for member in record["members"]:
            net_of[member] = net
    fanout = collections.Counter(net_of.get((flop, "SCE")) for flop in scan_flops)
    detail = f"{len(fanout)} nets drive the enables, at most {max(fanout.values())} each"
    if None in fanout:
        report.check("scan enable tree", False, detail + ", some enables undriven")
    elif args.routed:
        report.skip("scan enable tree", detail, "repair rebuilds the tree after placement")
    else:
        report.check("scan enable tree", max(fanout.values()) <= settings["scan_fanout"], detail)

    print(f"{'FAIL' if report.failures else 'PASS'} floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
