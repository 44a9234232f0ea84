#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import (GATE_CELL, OUTPUT_PINS, PHYSICAL_CELL, REGISTER_CELL, read_activity,
                             read_netlist, read_power, unit_of)

VOLTAGE = 1.8                           # tt_025C_1v80, the corner of the power table
BUFFER_CELL = re.compile(r"__(buf|clkbuf|clkinv|clkinvlp|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\dn?|dlxbn)_\d+$")
INVERTER_CELL = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
DELAY_CELL = re.compile(r"__(clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
FLOW_PREFIX = re.compile(r"^(rebuffer|load_slew|hold|split|max_cap|wire|remap|sram_pin|antbuf|input|output|"
                         r"clone|gate_clone|scan_en_tree)")

# Clock cells by name, checked in order.
CLOCK_CLASSES = [
    ("root and trunk", r"^clock_trunk_"),
    ("tap", r"^clock_tap_\d+_buffer$"),
    ("tap padding", r"^clock_tap_\d+_delay"),
    ("branch padding", r"^clock_(routed_)?balance"),
    ("leaf", r"^clkbuf_leaf_"),
    ("tree", r"^clkbuf_\d+_"),
    ("SRAM clock copy", r"^sram_clock_"),
]

GATE_CLASSES = [
    ("SRAM gates", r"^g_bank\[\d\]\.u_bank\.g_macro_gates\."),
    ("channel gates", r"g_channel\[\d+\]\."),
    ("ingress gates", r"^u_ingress\."),
    ("run_max gates", r"^u_run_max\."),
]


def fail(message):
    sys.exit(f"clock_power: {message}")


def plain(name):
    return name.replace("\\", "")


def read_liberty(path, caps):
    """Input pin capacitance in pF by (cell, pin); a bus gives its members' value."""
    cell = None
    group = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)', line)
            if match:
                group = re.sub(r"\[.*$", "", match.group(2))
                continue
            match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", line)
            if match and cell and group:
                caps.setdefault((cell, group), float(match.group(1)))
    if not caps:
        fail(f"no pin capacitance in {path}")


def read_spef(path):
    """Total capacitance in pF of every net with parasitics."""
    names = {}
    totals = {}
    scale = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = plain(fields[1])
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                if len(fields) != 3:
                    fail(f"unparsed line in {path}: {line.strip()!r}")
                totals[names.get(fields[1], plain(fields[1]))] = float(fields[2])
    if scale is None or not totals:
        fail(f"no capacitance units or nets in {path}")
    return {net: cap * scale for net, cap in totals.items()}


def read_lengths(path):
    lengths = {}
    with open(path) as handle:
        if handle.readline().split() != ["net", "wire_um"]:
            fail(f"unexpected header in {path}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"unparsed line in {path}: {line!r}")
            lengths[plain(fields[0])] = float(fields[1])
    return lengths


def read_components(path):
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(plain(line.split()[1]))
    if not names:
        fail(f"no components in {path}")
    return names


def classify(name, table):
    for label, pattern in table:
        if re.search(pattern, name):
            return label
    return None


def gate_leaves_count(gate, output_net, sinks, leaf_nets, clock_cells, instances):
    count = 0
    frontier = [output_net(gate)]
    while frontier:
        net = frontier.pop()
        count += sum(1 for sink, pin in sinks.get(net, []) if REGISTER_CELL.search(instances[sink][0]))
        frontier.extend(output_net(sink) for sink, pin in sinks.get(net, []) if clock_cells.get(sink) == "buffer")
    return count


def main():
    parser = argparse.ArgumentParser(description="Clock network and flow buffer power of a sign-off run")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="layout/final.v of the same run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--spef", required=True, help="the run's SPEF at the power table's corner")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of that corner")
    parser.add_argument("--lengths", required=True, help="routed wire per net, from scripts/net_lengths.py")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="DEF of a flow stage, in flow order, to date the flow's buffers")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    for path in [args.instances, args.netlist, args.activity, args.spef, args.lengths, *args.liberty]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    stages = []
    for item in args.stage:
        name, _, path = item.partition("=")
        if not path or not os.path.isfile(path):
            fail(f"missing stage DEF {item}")
        stages.append((name, read_components(path)))

    instances = read_netlist(args.netlist)
    cells = {}
    power = read_power(args.instances, cells)
    activity = read_activity(args.activity)
    caps = {}
    for path in args.liberty:
        read_liberty(path, caps)
    wire_caps = read_spef(args.spef)
    lengths = read_lengths(args.lengths)
    for name in power:
        if name not in instances:
            if not PHYSICAL_CELL.search(cells[name]):
                fail(f"{name} of the power table is not in the netlist")
            instances[name] = (cells[name], {})
    clock_rate = activity.get("clk")
    if not clock_rate:
        fail("no activity on clk")

    # CONNECTIVITY
    drivers = {}
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            net = plain(net)
            if pin in OUTPUT_PINS or pin.startswith("dout"):
                drivers[net] = (name, pin)
            else:
                sinks[net].append((name, pin))

    def pin_cap(name, pin):
        cell = instances[name][0]
        key = (cell, re.sub(r"\[\d+\]$", "", pin))
        if key not in caps:
            fail(f"no Liberty capacitance for {cell}/{pin}")
        return caps[key]

    def net_power(net):
        """Switching power in W of a net, split into wire and pins, from its driver's activity."""
        if net in drivers:
            name, pin = drivers[net]
            density = activity.get(f"{name}.{pin}")
        else:
            density = activity.get(net)
        if density is None:
            fail(f"no activity on the driver of {net}")
        if net not in wire_caps:
            fail(f"net {net} is not in the SPEF")
        pins = sum(pin_cap(name, pin) for name, pin in sinks.get(net, []))
        factor = 0.5 * VOLTAGE * VOLTAGE * density * 1e-12
        return wire_caps[net] * factor, pins * factor

    def output_net(name):
        for pin in ("X", "Y", "GCLK"):
            if pin in instances[name][1]:
                return plain(instances[name][1][pin])
        return None

    def input_pin(name):
        pins = instances[name][1]
        for pin in ("A", "CLK"):
            if pin in pins:
                return pin, plain(pins[pin])
        return None, None

    def register_or_macro(name):
        cell = instances[name][0]
        return bool(REGISTER_CELL.search(cell)) or cell.startswith("sky130_sram_")

    # CLOCK NETWORK
    # Every buffer and inverter on a clock net is followed, whatever its name, so copies
    # made by the repairs show up beside the tree builder's cells.
    clock_nets = set()
    clock_cells = {}
    parent = {}
    frontier = [("clk", None)]
    while frontier:
        net, above = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in sinks.get(net, []):
            cell = instances[name][0]
            if GATE_CELL.search(cell) and pin == "CLK":
                clock_cells[name] = "gate"
            elif BUFFER_CELL.search(cell) and pin == "A":
                clock_cells[name] = "buffer"
            else:
                continue
            parent[name] = above
            frontier.append((output_net(name), name))

    def below_gate(name):
        while name is not None:
            if clock_cells[name] == "gate":
                return True
            name = parent[name]
        return False

    groups = collections.defaultdict(lambda: collections.Counter())
    leaf_nets = set()
    for net in clock_nets:
        if any(register_or_macro(name) and re.match(r"(CLK|clk\d)$", pin) for name, pin in sinks.get(net, [])):
            leaf_nets.add(net)

    for name, role in clock_cells.items():
        internal, switching, leakage, total = power[name]
        if role == "gate":
            label = "gate: " + (classify(plain(name), GATE_CLASSES) or "other gates")
        else:
            label = classify(name, CLOCK_CLASSES)
            if label is None:
                prefix = FLOW_PREFIX.match(name)
                label = "copy: " + (prefix.group(1) if prefix else "other")
            if label in ("tree", "leaf"):
                label += " below gates" if below_gate(name) else " on the free clock"
        net = output_net(name)
        wire, pins = net_power(net)
        entry = groups[label]
        entry["cells"] += 1
        entry["internal"] += internal
        entry["switching"] += switching
        entry["leakage"] += leakage
        entry["total"] += total
        entry["wire"] += wire
        entry["pins"] += pins
        if net in leaf_nets:
            entry["leaf_cells"] += 1

    clock_total = sum(power[name][3] for name in clock_cells)
    wire_total = sum(groups[label]["wire"] for label in groups)
    pin_total = sum(groups[label]["pins"] for label in groups)
    switching_total = sum(power[name][1] for name in clock_cells)
    # The split must rebuild the power table's switching power, or the caps or activities are not the ones it used.
    if abs(wire_total + pin_total - switching_total) > 0.03 * switching_total:
        fail(f"clock switching from caps {1e3 * (wire_total + pin_total):.3f} mW against "
             f"{1e3 * switching_total:.3f} mW in the power table")

    # LEAF WIRING
    leaf = collections.Counter()
    leaf_sizes = collections.defaultdict(list)
    for net in leaf_nets:
        wire, pins = net_power(net)
        factor = pins / max(sum(pin_cap(n, p) for n, p in sinks[net]), 1e-30)
        register_pins = sum(pin_cap(n, p) for n, p in sinks[net] if REGISTER_CELL.search(instances[n][0]))
        macro_pins = sum(pin_cap(n, p) for n, p in sinks[net] if instances[n][0].startswith("sky130_sram_"))
        driver = drivers[net][0] if net in drivers else "clk"
        kind = "gate" if driver in clock_cells and clock_cells[driver] == "gate" else "buffer"
        leaf[f"{kind} nets"] += 1
        leaf[f"{kind} wire"] += wire
        leaf[f"{kind} register pins"] += register_pins * factor
        leaf[f"{kind} macro pins"] += macro_pins * factor
        leaf[f"{kind} other pins"] += pins - (register_pins + macro_pins) * factor
        leaf[f"{kind} wire_um"] += lengths.get(net, 0.0)
        leaf[f"{kind} sinks"] += len(sinks[net])
        if kind == "buffer":
            internal = power[driver][0]
            leaf["buffer internal"] += internal
            leaf_sizes["gated" if below_gate(driver) else "free"].append(
                (net, len(sinks[net]), lengths.get(net, 0.0), internal, wire, pins))

    # LEAVES PER GATE
    gate_leaves = collections.defaultdict(lambda: collections.Counter())
    for name, role in clock_cells.items():
        if role != "gate" or classify(plain(name), GATE_CLASSES) == "SRAM gates":
            continue
        label = classify(plain(name), GATE_CLASSES) or "other gates"
        frontier = [output_net(name)]
        while frontier:
            net = frontier.pop()
            registers = sum(1 for sink, pin in sinks.get(net, []) if REGISTER_CELL.search(instances[sink][0]))
            if net in leaf_nets:
                gate_leaves[label]["leaves"] += 1
                gate_leaves[label]["registers"] += registers
            for sink, pin in sinks.get(net, []):
                if clock_cells.get(sink) == "buffer":
                    gate_leaves[label]["buffers"] += 1
                    gate_leaves[label]["buffer_mw"] += power[sink][3] * 1e3
                    frontier.append(output_net(sink))
        gate_leaves[label]["gates"] += 1
        gate_leaves[label]["fewest_leaves"] += -(-gate_leaves_count(name, output_net, sinks, leaf_nets,
                                                                     clock_cells, instances) // 36)

    # PADDING INPUTS
    padding_input = collections.Counter()
    for name, role in clock_cells.items():
        label = classify(name, CLOCK_CLASSES)
        if label in ("tap padding", "branch padding"):
            density = activity.get(f"{name}.A")
            if density is None:
                fail(f"no activity on {name}.A")
            padding_input[label] += 0.5 * VOLTAGE * VOLTAGE * density * pin_cap(name, "A") * 1e-9

    # FLOW BUFFERS
    def cone_unit(name):
        votes = collections.Counter()
        seen = {name}
        frontier = [name]
        while frontier and len(seen) < 4000:
            current = frontier.pop()
            for pin, net in instances[current][1].items():
                if pin not in OUTPUT_PINS:
                    continue
                net = plain(net)
                for sink, sink_pin in sinks.get(net, []):
                    cell = instances[sink][0]
                    if REGISTER_CELL.search(cell):
                        votes[unit_of(sink) or "other registers"] += 1
                    elif cell.startswith("sky130_sram_"):
                        votes["SRAM pins"] += 1
                    elif GATE_CELL.search(cell):
                        votes["clock gate enables"] += 1
                    elif sink not in seen and not PHYSICAL_CELL.search(cell):
                        seen.add(sink)
                        frontier.append(sink)
                if net.startswith("out_") or net == "in_ready" or net.startswith("scan_out"):
                    votes["egress ports"] += 1
        return votes.most_common(1)[0][0] if votes else "unconnected"

    flow = collections.defaultdict(lambda: collections.Counter())
    flow_units = collections.defaultdict(lambda: collections.Counter())
    flow_rows = []
    for name, (cell, pins) in instances.items():
        prefix = FLOW_PREFIX.match(name)
        delay = DELAY_CELL.search(cell) and name not in clock_cells
        if not prefix and not delay:
            continue
        group = prefix.group(1) if prefix else "delay cells"
        if name in power and cell == "sky130_fd_sc_hd__conb_1":
            continue
        internal, switching, leakage, total = power[name]
        pin, net_in = input_pin(name)
        own_input = 0.0
        if pin is not None:
            density = activity.get(f"{name}.{pin}")
            if density is None:
                fail(f"no activity on {name}.{pin}")
            own_input = 0.5 * VOLTAGE * VOLTAGE * density * pin_cap(name, pin) * 1e-12
        net_out = output_net(name)
        fanout = len(sinks.get(net_out, [])) if net_out else 0
        born = "synthesis"
        for stage, names in stages:
            if name in names:
                born = stage
                break
        on_clock = net_in in clock_nets if net_in else False
        unit = "clock network" if on_clock else cone_unit(name)
        entry = flow[group]
        entry["cells"] += 1
        entry["inverters"] += 1 if INVERTER_CELL.search(cell) else 0
        entry["inverter_total"] += total if INVERTER_CELL.search(cell) else 0.0
        entry["clock"] += 1 if on_clock else 0
        entry["internal"] += internal
        entry["switching"] += switching
        entry["leakage"] += leakage
        entry["total"] += total
        entry["own"] += internal + leakage + own_input
        entry["input"] += own_input
        entry["fanout"] += fanout
        entry["wire_um"] += lengths.get(net_out, 0.0) if net_out else 0.0
        entry[f"born {born}"] += 1
        entry[f"born {born} mw"] += total
        flow_units[group][unit] += total
        flow_rows.append((name, cell, group, unit, born, fanout, lengths.get(net_out, 0.0) if net_out else 0.0,
                          internal, switching, leakage, own_input))

    def mw(value):
        return round(value * 1e3, 4)

    result = {
        "clock_total_mw": mw(clock_total),
        "clock_cells": len(clock_cells),
        "clock_switching_table_mw": mw(switching_total),
        "clock_switching_caps_mw": mw(wire_total + pin_total),
        "clock_groups": {label: {key: (value if key in ("cells", "leaf_cells") else mw(value))
                                 for key, value in entry.items()} for label, entry in sorted(groups.items())},
        "leaf_wiring": {key: (value if key.endswith(("nets", "sinks", "wire_um")) else mw(value))
                        for key, value in sorted(leaf.items())},
        "leaves": {kind: {"count": len(rows), "sinks": sum(row[1] for row in rows),
                          "wire_um": round(sum(row[2] for row in rows), 1),
                          "internal_mw": mw(sum(row[3] for row in rows)),
                          "wire_mw": mw(sum(row[4] for row in rows)),
                          "pins_mw": mw(sum(row[5] for row in rows)),
                          "under_8_sinks": sum(1 for row in rows if row[1] < 8)}
                   for kind, rows in leaf_sizes.items()},
        "gate_leaves": {label: dict(entry) for label, entry in sorted(gate_leaves.items())},
        "padding_input_mw": dict(padding_input),
        "flow_buffers": {group: {key: (value if key in ("cells", "inverters", "clock", "fanout") or
                                       (key.startswith("born") and not key.endswith("mw")) else
                                       round(value, 1) if key == "wire_um" else mw(value))
                                 for key, value in sorted(entry.items())}
                         for group, entry in sorted(flow.items())},
        "flow_units_mw": {group: {unit: mw(value) for unit, value in units.most_common(8)}
                          for group, units in sorted(flow_units.items())},
    }
    json.dump(result, open(args.json, "w"), indent=1)
    with open(os.path.splitext(args.json)[0] + ".tsv", "w") as handle:
        handle.write("instance\tcell\tgroup\tunit\tstage\tfanout\twire_um\tinternal_w\tswitching_w\tleakage_w\tinput_w\n")
        for row in sorted(flow_rows):
            handle.write("\t".join(str(value) for value in row) + "\n")

    print(f"clock network {1e3 * clock_total:.3f} mW in {len(clock_cells)} cells, switching {1e3 * switching_total:.3f} mW "
          f"(from caps {1e3 * (wire_total + pin_total):.3f} mW: wire {1e3 * wire_total:.3f}, pins {1e3 * pin_total:.3f})")
    for label, entry in sorted(groups.items(), key=lambda item: -item[1]["total"]):
        print(f"  {label:<28}{entry['cells']:>6}{1e3 * entry['internal']:>9.3f}{1e3 * entry['switching']:>9.3f}"
              f"{1e3 * entry['total']:>9.3f}  wire {1e3 * entry['wire']:.3f} pins {1e3 * entry['pins']:.3f}")
    for group, entry in sorted(flow.items(), key=lambda item: -item[1]["total"]):
        print(f"  {group:<14}{entry['cells']:>6}{1e3 * entry['total']:>9.3f} own {1e3 * entry['own']:.3f} "
              f"load {1e3 * entry['switching']:.3f} on clock {entry['clock']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
