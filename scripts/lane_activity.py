#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

import numpy

from power_breakdown import OUTPUT_PINS, read_activity, read_netlist, read_power

FIELDS = ["edges", "unknown", "chain", "word", "difference", "base_sample", "base_difference",
          "base_fraction", "partial", "value", "masked_word", "masked_difference", "held_word",
          "held_difference", "zeroed_fraction", "zeroed_partial", "held_fraction", "held_partial",
          "zeroed_chain", "sum", "held_base", "held_base_partial", "held_base_sum"]
LANE = re.compile(r"g_bank\[(\d)\]\.g_port\[(\d)\]\.g_lane")

LANE_REGISTER = re.compile(r"^g_bank\[(\d)\]\.g_port\[(\d)\]\.g_lane\.u_lane\.(\w+?)(\[\d+\])?\$")
CAPTURE_REGISTER = re.compile(r"^g_bank\[(\d)\]\.u_bank\.read(\d)_data\[\d+\]\$")
REGISTER_CELL = re.compile(r"__(sdfxtp|sedfxtp|sdfrtp|sdfstp|sdfxbp|dfxtp|dfrtp|dfstp|edfxtp)_\d+$")
CLOCK_CELL = re.compile(r"__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|sdlclkp)_\d+$")

# Register groups of a lane, and the stage that the logic in front of them belongs to.
GROUPS = {
    "capture": "word",
    "address_fraction": "fraction chain",
    "macro_fraction": "fraction chain",
    "capture_fraction": "fraction chain",
    "address_in_range": "fraction chain",
    "macro_in_range": "fraction chain",
    "capture_in_range": "fraction chain",
    "base_sample": "base_sample",
    "base_difference": "base_difference",
    "base_fraction": "base_fraction",
    "value": "value",
}


def register_group(name):
    bare = name.lstrip("\\")
    match = LANE_REGISTER.match(bare)
    if match:
        return (int(match.group(1)), int(match.group(2))), match.group(3)
    match = CAPTURE_REGISTER.match(bare)
    if match:
        return (int(match.group(1)), int(match.group(2))), "capture"
    return None



def read_log(path):
    """{(bank, port): {"in": {field: count}, "out": {...}}} from the monitor lines of a run."""
    lanes = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            if "lane-activity " not in line:
                continue
            text = line[line.index("lane-activity "):].split()
            pairs = dict(item.split("=", 1) for item in text[1:] if "=" in item)
            match = LANE.search(pairs.get("lane", ""))
            if not match or pairs.get("record") not in ("in", "out") or any(key not in pairs for key in FIELDS):
                sys.exit(f"lane_activity: unparsed monitor line: {line.strip()}")
            lane = (int(match.group(1)), int(match.group(2)))
            side = lanes.setdefault(lane, {}).setdefault(pairs["record"], {})
            if side:
                sys.exit(f"lane_activity: lane {lane} reported twice")
            for key in FIELDS:
                side[key] = int(pairs[key])
    return lanes


def estimate(folder, lanes, totals, json_path):
    paths = {key: os.path.join(folder, relative) for key, relative in (
        ("netlist", "layout/final.v"), ("power", "power/instances.tsv"), ("activity", "activity/activity.tcl"))}
    for key, path in paths.items():
        if not os.path.isfile(path):
            print(f"FAIL  lane-activity: no {key} file {path}")
            return 1
    instances = read_netlist(paths["netlist"])
    cells = {}
    power = read_power(paths["power"], cells)
    activity = read_activity(paths["activity"])
    cycles = activity["clk"] / 2.0

    # CONNECTIVITY
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                sinks[net].append((name, pin))

    # LANE REGISTERS
    groups = {}
    for name, (cell, pins) in instances.items():
        if REGISTER_CELL.search(cell):
            group = register_group(name)
            groups[name] = group if group else ("other", None)
    lane_registers = {name: group for name, group in groups.items() if group[0] != "other"}
    if len(lane_registers) != 16 * 82 + 16 * 32:
        print(f"FAIL  lane-activity: {len(lane_registers)} lane and capture registers, expected {16 * 114}")
        return 1

    # Clock pin and data parts of the register power, fitted per cell over every register.
    fits = {}
    for kind in ("sdfxtp_1", "sedfxtp_1"):
        rows = []
        targets = []
        for name in groups:
            if instances[name][0].endswith(f"__{kind}") and name in power:
                rows.append([activity.get(f"{name}.CLK", 0.0), activity.get(f"{name}.Q", 0.0)])
                targets.append(power[name][0])
        rows = numpy.array(rows)
        targets = numpy.array(targets)
        coefficients = numpy.linalg.lstsq(rows, targets, rcond=None)[0]
        error = float(numpy.sqrt(numpy.mean((rows @ coefficients - targets) ** 2)))
        leakage = float(numpy.mean([power[name][2] for name in groups if instances[name][0].endswith(f"__{kind}")]))
        fits[kind] = {"registers": len(targets), "clock_j": float(coefficients[0]), "q_j": float(coefficients[1]),
                      "rms_w": error, "mean_w": float(targets.mean()), "leakage_w": leakage}
    coefficients = (fits["sdfxtp_1"]["clock_j"], fits["sdfxtp_1"]["q_j"])

    # LOGIC CONES
    # A logic cell belongs to the stage of the registers it reaches first, when they all lie
    # in one lane. Cells that reach other registers too stay out of the lane figures.
    stage_of = {}
    for name, (cell, pins) in instances.items():
        if name in groups or CLOCK_CELL.search(cell) or cell.startswith("sky130_sram_") or name not in power:
            continue
        reached = set()
        seen = {name}
        frontier = [name]
        while frontier and len(seen) < 3000:
            current = frontier.pop()
            for pin, net in instances[current][1].items():
                if pin not in OUTPUT_PINS:
                    continue
                for sink, _ in sinks.get(net, []):
                    if sink in groups:
                        reached.add(groups[sink])
                    elif sink not in seen and not CLOCK_CELL.search(instances[sink][0]):
                        seen.add(sink)
                        frontier.append(sink)
        lanes_reached = {lane for lane, _ in reached}
        if len(lanes_reached) == 1 and "other" not in lanes_reached and not frontier:
            lane = next(iter(lanes_reached))
            stages = sorted({GROUPS[group] for _, group in reached})
            if stages == ["base_difference", "base_sample"]:
                stage_of[name] = (lane, "base operands")
            else:
                stage_of[name] = (lane, stages[0] if len(stages) == 1 else "shared")

    # STAGE TABLE
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (lane, stage) in stage_of.items():
        internal, switching, leakage, total = power[name]
        entry = table[f"logic {stage}"]
        entry["cells"] += 1
        entry["dynamic_mw"] += (internal + switching) * 1e3
        entry["leakage_mw"] += leakage * 1e3
    for name, (lane, group) in lane_registers.items():
        internal, switching, leakage, total = power[name]
        clock_rate = activity.get(f"{name}.CLK", 0.0)
        q_rate = activity.get(f"{name}.Q", 0.0)
        data = coefficients[1] * q_rate
        entry = table[f"registers {GROUPS[group]}"]
        entry["cells"] += 1
        entry["clock_mw"] += (internal - data) * 1e3
        entry["data_mw"] += (data + switching) * 1e3
        entry["leakage_mw"] += leakage * 1e3
        entry["q_toggles_per_second"] += q_rate
        entry["clock_toggles_per_second"] += clock_rate

    # Select pins of the partial products: the share of each cell's dynamic power that follows
    # its base_fraction input, by that pin's toggles against all its input toggles.
    select_mw = 0.0
    for name, (lane, group) in lane_registers.items():
        if group != "base_fraction":
            continue
        net = instances[name][1].get("Q")
        for sink, pin in sinks.get(net, []):
            if sink not in stage_of:
                continue
            inputs = [activity.get(f"{sink}.{other}", 0.0) for other in instances[sink][1] if other not in OUTPUT_PINS]
            share = activity.get(f"{sink}.{pin}", 0.0) / sum(inputs) if sum(inputs) > 0 else 0.0
            internal, switching, leakage, total = power[sink]
            select_mw += internal * share * 1e3

    # ENERGY PER TOGGLE OF THE CELLS THAT ISOLATION ADDS
    energy = {}
    for kind in ("and2_0", "and2_1", "nand2_1", "a21oi_1", "o21ai_0"):
        joules = []
        for name, (cell, pins) in instances.items():
            if cell.endswith(f"__{kind}") and name in power:
                rate = activity.get(f"{name}.X", activity.get(f"{name}.Y", 0.0))
                if rate > 0.01 * cycles:
                    joules.append((power[name][0] + power[name][1]) / rate)
        energy[kind] = float(numpy.median(joules)) if joules else None

    # RUN LENGTH
    # The sign-off run and the monitored run play the same workload, so the register toggles
    # must agree, and their ratio gives the length of the run in seconds.
    both = lambda side: totals["in"][side] + totals["out"][side]
    rtl_toggles = {"word": both("word"), "base_difference": both("base_difference"), "base_sample": both("base_sample"),
                   "base_fraction": both("base_fraction"), "value": both("value")}
    seconds = rtl_toggles["word"] / table["registers word"]["q_toggles_per_second"]
    agreement = {}
    for group, count in rtl_toggles.items():
        gate = table[f"registers {group}"]["q_toggles_per_second"] * seconds
        agreement[group] = gate / count if count else None
        if not count or abs(gate / count - 1.0) > 0.01:
            print(f"FAIL  lane-activity: {group} toggles {count} in the RTL run, {gate:.0f} in the sign-off run")
            return 1

    # ISOLATED FORMS
    # Dynamic power of a stage scales with the toggles of its operands. Added gates are charged
    # at the median energy per output toggle of the netlist's small AND gates, and an enable
    # register at the fitted clock and Q cost of the scan register with enable.
    def rate(count):
        return count / seconds

    def ratio(new, old):
        return (totals["in"][new] + totals["out"][new]) / (totals["in"][old] + totals["out"][old])

    gate_j = energy["and2_0"]
    lane_clock = table["registers value"]["clock_toggles_per_second"] / table["registers value"]["cells"]
    enable_clock_w = (fits["sedfxtp_1"]["clock_j"] - fits["sdfxtp_1"]["clock_j"]) * lane_clock
    enable_q_j = fits["sedfxtp_1"]["q_j"] - fits["sdfxtp_1"]["q_j"]
    subtractor = table["logic base_difference"]["dynamic_mw"]
    fraction_data = table["registers base_fraction"]["data_mw"]
    base_data = table["registers base_sample"]["data_mw"] + table["registers base_difference"]["data_mw"]
    adder = table["logic value"]["dynamic_mw"]
    lanes_count = len(lanes)
    variants = {
        "mask word": {
            "change_mw": subtractor * (ratio("masked_difference", "difference") - 1.0),
            "cost_mw": gate_j * rate(both("masked_word")) * 1e3,
            "cells": f"{32 * lanes_count} AND2",
        },
        "zero base_fraction": {
            "change_mw": (fraction_data + select_mw) * (ratio("zeroed_fraction", "base_fraction") - 1.0),
            "cost_mw": gate_j * rate(both("zeroed_fraction")) * 1e3,
            "cells": f"{6 * lanes_count} AND2",
        },
        "hold base_fraction, mux": {
            "change_mw": (fraction_data + select_mw) * (ratio("held_fraction", "base_fraction") - 1.0),
            "cost_mw": gate_j * rate(both("base_fraction")) * 1e3,
            "cells": f"{6 * lanes_count} MUX2",
        },
        "hold base_fraction, enable register": {
            "change_mw": (fraction_data + select_mw) * (ratio("held_fraction", "base_fraction") - 1.0),
            "cost_mw": (6 * lanes_count * enable_clock_w + enable_q_j * rate(both("held_fraction"))) * 1e3,
            "cells": f"{6 * lanes_count} enable registers",
        },
        "hold base operands, zero value": {
            "change_mw": base_data * (both("held_base") / (both("base_sample") + both("base_difference")) - 1.0)
                         + adder * (ratio("held_base_partial", "partial") - 1.0),
            "change_high_mw": base_data * (both("held_base") / (both("base_sample") + both("base_difference")) - 1.0)
                              + adder * (ratio("held_base_sum", "sum") - 1.0),
            "cost_mw": (gate_j * rate(both("value")) + lanes_count * fits["sdfxtp_1"]["clock_j"] * lane_clock) * 1e3,
            "cells": f"{22 * lanes_count} AND2, {33 * lanes_count} AND2 become MUX2, {lanes_count} registers",
        },
    }
    print(f"lane-activity: run of {seconds * 1e3:.4f} ms, sign-off toggles over RTL toggles "
          + ", ".join(f"{key} {value:.4f}" for key, value in agreement.items()))
    print(f"  {'form':<38}{'operands':>10}{'added':>9}{'net':>9}  cells")
    for key, value in variants.items():
        change = value["change_mw"]
        net = change + value["cost_mw"]
        value["net_mw"] = net
        extra = ""
        if "change_high_mw" in value:
            value["net_high_mw"] = value["change_high_mw"] + value["cost_mw"]
            extra = f" (adder by its sum, net {value['net_high_mw']:+.3f})"
        print(f"  {key:<38}{change:>+10.3f}{value['cost_mw']:>+9.3f}{net:>+9.3f}  {value['cells']}{extra}")

    result = {
        "cycles_per_second": cycles,
        "register_fit": fits,
        "stages": {key: dict(value) for key, value in sorted(table.items())},
        "select_pin_mw": select_mw,
        "energy_per_toggle_j": energy,
        "rtl_toggles": totals,
        "run_seconds": seconds,
        "agreement": agreement,
        "variants": variants,
    }
    if json_path:
        json.dump(result, open(json_path, "w"), indent=1)
    for kind, fit in fits.items():
        print(f"lane-activity: {kind} over {fit['registers']} registers, {fit['clock_j']:.3e} J per clock "
              f"transition, {fit['q_j']:.3e} J per Q transition, rms error {fit['rms_w'] * 1e6:.3f} uW "
              f"of {fit['mean_w'] * 1e6:.3f} uW")
    print(f"  {'stage':<44}{'cells':>6}{'clock':>9}{'data':>9}{'dynamic':>9}{'leak uW':>9}")
    for key, value in sorted(table.items()):
        print(f"  {key:<44}{int(value['cells']):>6}{value['clock_mw']:>9.3f}{value['data_mw']:>9.3f}"
              f"{value['dynamic_mw']:>9.3f}{value['leakage_mw'] * 1e3:>9.3f}")
    print(f"  select pins of the partial products: {select_mw:.3f} mW")
    print(f"  energy per output toggle: " + ", ".join(f"{key} {value:.3e} J" for key, value in energy.items() if value))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Lane operand toggles of a workload run, and their power")
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--signoff", help="sign-off folder of a laid-out revision")
    parser.add_argument("--json")
    args = parser.parse_args()

    if args.status != 0:
        print(f"FAIL  lane-activity: simulator exit {args.status}, see {args.log}")
        return 1
    with open(args.log, errors="replace") as handle:
        if not any(line.strip() == "BENCH PASS" for line in handle):
            print(f"FAIL  lane-activity: no BENCH PASS in {args.log}")
            return 1
    lanes = read_log(args.log)
    if not lanes:
        print("FAIL  lane-activity: no monitor lines in the log")
        return 1
    for lane, sides in sorted(lanes.items()):
        if set(sides) != {"in", "out"}:
            print(f"FAIL  lane-activity: lane {lane} lacks a side")
            return 1

    with open(args.tsv, "w") as handle:
        handle.write("\t".join(["bank", "port", "record"] + FIELDS) + "\n")
        for (bank, port), sides in sorted(lanes.items()):
            for record in ("in", "out"):
                handle.write("\t".join([str(bank), str(port), record] + [str(sides[record][key]) for key in FIELDS]) + "\n")

    totals = {record: {key: sum(sides[record][key] for sides in lanes.values()) for key in FIELDS}
              for record in ("in", "out")}
    print(f"lane-activity: {len(lanes)} lanes")
    print(f"  {'signal':<20}{'in':>12}{'out':>12}")
    for key in FIELDS:
        print(f"  {key:<20}{totals['in'][key]:>12}{totals['out'][key]:>12}")
    if args.signoff:
        return estimate(args.signoff, lanes, totals, args.json)
    return 0


if __name__ == "__main__":
    sys.exit(main())
