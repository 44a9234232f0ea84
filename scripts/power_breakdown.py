#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
CLOCK_CELL = re.compile(r"__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+)_\d+$")
GATE_CELL = re.compile(r"__sdlclkp_\d+$")
REGISTER_CELL = re.compile(r"__(sdfxtp|sedfxtp|sdfrtp|sdfstp|sdfxbp|dfxtp|dfrtp|dfstp|edfxtp)_\d+$")
PHYSICAL_CELL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_\d+$")

# Flop units by name, checked in order.
UNITS = [
    ("ingress tables", r"^u_ingress\.(g_staged|active_table)"),
    ("ingress", r"^u_ingress\."),
    ("sequencer", r"^u_addr_gen\.(state|delay|speed|start_time|phase)"),
    ("slope broadcast", r"^u_addr_gen\.((centre|hop)_(slope|base|phase|valid|enable|flags)|g_slope_gate\.|g_channel\[\d+\]\.g_hop_gate\.)"),
    ("lane tags", r"^u_addr_gen\."),
    ("SRAM clock gates", r"^g_bank\[\d\]\.u_bank\.g_macro_gates\."),
    ("bank pins", r"^g_bank\[\d\]\.u_bank\.(address\d|data0|mask0|select\d_n|write0_n)"),
    ("read capture", r"^g_bank\[\d\]\.u_bank\.(read\d_data|g_capture_gates\.read\d_done)"),
    ("lanes", r"^g_bank\[\d\]\.g_port\[\d\]\.g_lane\."),
    ("adder tree", r"^u_line_sum\."),
    ("profile", r"^u_run_max\.g_entry"),
    ("running maximum", r"^u_run_max\."),
    ("peak search", r"^u_peak\."),
    ("egress", r"^u_egress\."),
    ("reset", r"^u_reset_sync\."),
    ("spare cells", r"^spare_"),
]


def unit_of(name):
    bare = name.lstrip("\\")
    for unit, pattern in UNITS:
        if re.match(pattern, bare):
            return unit
    return None


def read_netlist(path):
    """{instance: (cell, {pin: net})} of a flat netlist."""
    text = open(path).read()
    body = text.split(";")
    instances = {}
    head = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]*)\s*\)", re.S)
    for statement in body:
        match = head.match(statement)
        if not match:
            continue
        connections = {}
        for name, net in pin.findall(match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                for index, member in enumerate(reversed([n.strip() for n in net[1:-1].split(",")])):
                    connections[f"{name}[{index}]"] = member
            elif net:
                connections[name] = net
        instances[match.group(2).strip().lstrip("\\")] = (match.group(1), connections)
    return instances


def read_power(path, cells):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: unexpected header in {path}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: unparsed line in {path}: {line!r}")
            power[fields[0]] = tuple(float(value) for value in fields[2:6])
            cells[fields[0]] = fields[1]
    return power


def read_activity(path):
    """{instance.pin: transitions per second}."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set "):
                continue
            match = pattern.match(line.strip())
            if not match:
                sys.exit(f"power_breakdown: unparsed activity line: {line.strip()!r}")
            name = match.group(1).replace("\\", "")
            activity[name] = float(match.group(2))
    return activity


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit and cell kind")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="layout/final.v of the same run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--macro-mw", type=float, required=True, help="estimate added per SRAM")
    parser.add_argument("--name", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    power_cells = {}
    power = read_power(args.instances, power_cells)
    activity = read_activity(args.activity)
    report = json.load(open(args.report))
    figures = report.get("figures", {})
    # Fill, tap and diode cells are in the layout but not in its netlist.
    missing = [name for name in power if name not in instances and not PHYSICAL_CELL.search(power_cells[name])]
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")
    for name in power:
        if name not in instances:
            instances[name] = (power_cells[name], {})
    clock_rate = activity.get("clk")
    if not clock_rate:
        sys.exit("power_breakdown: no activity on clk")
    cycles = clock_rate / 2.0

    # CONNECTIVITY
    drivers = {}
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            output = pin in OUTPUT_PINS or pin.startswith("dout")
            if output:
                drivers[net] = name
            else:
                sinks[net].append((name, pin))

    def kind(cell):
        if cell.startswith("sky130_sram_"):
            return "macro"
        if PHYSICAL_CELL.search(cell):
            return "physical"
        if GATE_CELL.search(cell):
            return "gate"
        if REGISTER_CELL.search(cell):
            return "register"
        return "logic"

    # CLOCK NETWORK
    clock_nets = set()
    frontier = ["clk"]
    clock_cells = set()
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in sinks.get(net, []):
            cell, pins = instances[name]
            if kind(cell) == "gate" and pin == "CLK":
                clock_cells.add(name)
                frontier.append(pins["GCLK"])
            elif kind(cell) == "logic" and (CLOCK_CELL.search(cell) or name.startswith("clkbuf") or name.startswith("sram_clock")):
                clock_cells.add(name)
                for out in ("X", "Y"):
                    if out in pins:
                        frontier.append(pins[out])

    # UNITS OF REGISTERS AND FORWARD CONES OF LOGIC
    register_unit = {}
    for name, (cell, pins) in instances.items():
        if kind(cell) == "register":
            unit = unit_of(name)
            if unit is None:
                sys.exit(f"power_breakdown: register {name} is in no unit")
            register_unit[name] = unit

    cone_cache = {}

    def cone_unit(name):
        """Unit of the registers or macro pins that a logic cell drives first."""
        if name in cone_cache:
            return cone_cache[name]
        votes = collections.Counter()
        seen = {name}
        frontier = [name]
        steps = 0
        while frontier and steps < 4000:
            current = frontier.pop()
            steps += 1
            cell, pins = instances[current]
            for pin, net in pins.items():
                if not (pin in OUTPUT_PINS):
                    continue
                for sink, sink_pin in sinks.get(net, []):
                    sink_cell = instances[sink][0]
                    sink_kind = kind(sink_cell)
                    if sink_kind == "register":
                        votes[register_unit[sink]] += 1
                    elif sink_kind == "macro":
                        votes["SRAM pin drive" if not sink_pin.startswith("clk") else "clock"] += 1
                    elif sink_kind == "gate":
                        votes["clock gate enables"] += 1
                    elif sink_kind == "logic" and sink not in seen:
                        seen.add(sink)
                        frontier.append(sink)
                if net.startswith("out_") or net == "in_ready" or net.startswith("scan_out"):
                    votes["egress"] += 1
        unit = votes.most_common(1)[0][0] if votes else "unconnected"
        cone_cache[name] = unit
        return unit

    # GROUPS
    by_group = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    by_kind = collections.defaultdict(lambda: [0, 0.0])

    def add(table, key, values, count=1):
        entry = table[key]
        entry[0] += count
        for index, value in enumerate(values):
            entry[1 + index] += value

    scan_en_cells = set()
    for name, (cell, pins) in instances.items():
        if name not in power:
            sys.exit(f"power_breakdown: {name} is not in the power table")
        values = power[name]
        cell_kind = kind(cell)
        if cell_kind == "physical":
            group = "physical"
            unit = "physical"
        elif cell_kind == "macro":
            group = "SRAM Liberty"
            unit = "SRAM Liberty"
        elif name in clock_cells:
            group = "clock gates" if cell_kind == "gate" else "clock buffers"
            unit = "clock network"
        elif cell_kind == "register":
            group = "registers"
            unit = register_unit[name]
        else:
            group = "logic"
            unit = cone_unit(name)
        add(by_group, group, values)
        by_unit[unit][0] += 1
        by_unit[unit][1] += values[3]
        if group == "registers":
            add(by_unit, f"{unit} (registers)", (values[3],))
        by_kind[re.sub(r"^sky130_fd_sc_hd__", "", re.sub(r"_\d+$", "", cell))][0] += 1
        by_kind[re.sub(r"^sky130_fd_sc_hd__", "", re.sub(r"_\d+$", "", cell))][1] += values[3]

    # CLOCK GATES
    gates = []
    for name in sorted(clock_cells):
        cell, pins = instances[name]
        if kind(cell) != "gate":
            continue
        leaves = 0
        frontier = [pins["GCLK"]]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, sink_pin in sinks.get(net, []):
                sink_cell, sink_pins = instances[sink]
                if kind(sink_cell) == "register":
                    leaves += 1
                elif sink in clock_cells and kind(sink_cell) != "gate":
                    frontier.extend(sink_pins.get(out) for out in ("X", "Y") if out in sink_pins)
        open_rate = activity.get(f"{name}.GCLK")
        if open_rate is None:
            sys.exit(f"power_breakdown: no activity on {name}.GCLK")
        gates.append({"gate": name, "registers": leaves, "open": open_rate / clock_rate})

    # REGISTERS THAT RELOAD THEIR VALUE
    reloads = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, unit in register_unit.items():
        clock_activity = activity.get(f"{name}.CLK")
        q_activity = activity.get(f"{name}.Q")
        if clock_activity is None or q_activity is None:
            sys.exit(f"power_breakdown: no activity on the pins of {name}")
        entry = reloads[unit]
        entry[0] += 1
        if clock_activity > 0.9 * clock_rate:
            entry[1] += 1
            # A register that is clocked every cycle and changes on fewer than 5% of them.
            if q_activity < 0.05 * cycles:
                entry[2] += 1

    total_cells = sum(values[3] for values in power.values()) * 1e3
    macros = sum(1 for cell, _ in instances.values() if kind(cell) == "macro")
    result = {
        "name": args.name,
        "power_mw": figures.get("power_mw"),
        "figures": {key: figures.get(key) for key in (
            "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
            "internal_power_mw", "switching_power_mw", "leakage_power_mw")},
        "table_mw": total_cells,
        "macro_estimate_mw": macros * args.macro_mw,
        "cycles_per_second": cycles,
        "groups": {key: {"cells": value[0], "internal_mw": value[1] * 1e3, "switching_mw": value[2] * 1e3,
                         "leakage_mw": value[3] * 1e3, "total_mw": value[4] * 1e3}
                   for key, value in sorted(by_group.items())},
        "units": {key: {"cells": value[0], "total_mw": value[1] * 1e3} for key, value in sorted(by_unit.items())},
        "kinds": {key: {"cells": value[0], "total_mw": value[1] * 1e3}
                  for key, value in sorted(by_kind.items(), key=lambda item: -item[1][1])},
        "gates": gates,
        "registers": {key: {"registers": value[0], "every_cycle": value[1], "reloading": value[2]}
                      for key, value in sorted(reloads.items())},
    }
    if result["power_mw"] is not None and abs(total_cells + result["macro_estimate_mw"] - result["power_mw"]) > 0.01:
        sys.exit(f"power_breakdown: table {total_cells:.3f} mW plus estimates {result['macro_estimate_mw']:.1f} mW "
                 f"is not the run's {result['power_mw']:.3f} mW")
    json.dump(result, open(args.json, "w"), indent=1)
    print(f"{args.name}: {total_cells:.3f} mW in the table, {result['macro_estimate_mw']:.1f} mW of SRAM estimates")
    for key, value in result["groups"].items():
        print(f"  {key:<22}{value['cells']:>8}{value['total_mw']:>10.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
