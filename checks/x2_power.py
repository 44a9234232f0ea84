#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import sys
import tomllib

NETS = ("VPWR", "VGND")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
MIN_ANNOTATED = 0.95


def fail(message):
    print(f"FAIL  x2-power-estimate: {message}")
    sys.exit(1)


# PREPARE
# Feed points come from the floorplan's own list. A side keeps the points at the
# smallest (west) or largest (east) x of the net.
def prepare(args):
    sources = tomllib.loads(pathlib.Path(args.sources).read_text())
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for net in NETS:
        points = sources.get("sources", {}).get(net)
        if not points:
            fail(f"no feed points for {net} in {args.sources}")
        west = min(x for _, x, _ in points)
        east = max(x for _, x, _ in points)
        kept = [(x, y) for _, x, y in points
                if ("west" in args.sides and x == west) or ("east" in args.sides and x == east)]
        if not kept:
            fail(f"no feed point of {net} on the sides {' '.join(args.sides)}")
        volts = args.supply if net == "VPWR" else 0.0
        lines = [f"{x:.3f}, {y:.3f}, {args.source_size}, {volts}" for x, y in kept]
        (out / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
        print(f"{net}: {len(kept)} of {len(points)} feed points ({' '.join(args.sides)})")

    macro_mw = limits.get("power", {}).get("macro_mw", {})
    if len(macro_mw) != 1:
        fail(f"{args.limits} names {len(macro_mw)} macros under [power] macro_mw, not one")
    master, extra_mw = next(iter(macro_mw.items()))
    if args.macro_mw is not None:
        extra_mw = args.macro_mw
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        fail(f"no ir_drop_pct in {args.limits}")
    (out / "settings.tcl").write_text(
        f"set macro_master {master}\n"
        f"set macro_extra_mw {extra_mw}\n"
        f"set supply_v {args.supply}\n")
    (out / "limits.txt").write_text(f"macro_extra_mw {extra_mw}\nir_drop_pct {limit}\nsupply_v {args.supply}\n")
    print(f"{master}: {extra_mw} mW added to each instance, IR limit {limit}% of {args.supply} V")


# BENCH
def bench(args):
    text = pathlib.Path(args.log).read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if args.status != 0 or not verdicts or verdicts[-1] != "BENCH PASS" or re.search(r"BENCH FAIL|^ERROR", text, re.M):
        errors = [line for line in lines if line.startswith("ERROR")][:5]
        fail(f"workload run exit {args.status}, {verdicts[-1] if verdicts else 'no verdict'}: " + "; ".join(errors))
    cycles = re.search(r"^FIGURE process_cycles (\d+)", text, re.M)
    if not cycles:
        fail(f"no process_cycles figure in {args.log}")
    print(f"workload run: BENCH PASS, process_cycles {cycles[1]}")


# VERDICT
def worst_point(path, net, supply):
    worst = None
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VPWR" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    return worst


def verdict(args):
    text = pathlib.Path(args.log).read_text(errors="replace")
    settings = dict(line.split() for line in pathlib.Path(args.out, "limits.txt").read_text().splitlines())
    extra_mw = float(settings["macro_extra_mw"])
    limit = float(settings["ir_drop_pct"])
    supply = float(settings["supply_v"])
    bench_text = pathlib.Path(args.bench_log).read_text(errors="replace")
    cycles = int(re.search(r"^FIGURE process_cycles (\d+)", bench_text, re.M)[1])

    for crash in ("[ERROR", "Error:", "Segmentation", "Aborted"):
        if crash in text:
            fail(f"the timing session reports '{crash}', see {args.log}")
    if args.status != 0:
        fail(f"the timing session ended with exit {args.status}, see {args.log}")

    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not missing:
        fail("no activity annotation figures")
    pins = int(annotated[1]) + int(missing[1])
    share = int(annotated[1]) / pins if pins else 0.0
    if share < MIN_ANNOTATED:
        fail(f"the dump gives the activity of {share:.1%} of {pins} pins, under {MIN_ANNOTATED:.0%}")

    groups = {}
    for name in GROUPS:
        match = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%", text, re.M)
        if not match:
            fail(f"no {name} row in the power report")
        groups[name] = [float(value) * 1e3 for value in match.groups()]

    macro_rows = re.findall(r"^macro (\S+) liberty_mw (\S+) grid_mw (\S+)", text, re.M)
    count = re.search(r"^macro count (\d+)", text, re.M)
    if not count or int(count[1]) != args.macros or len(macro_rows) != args.macros:
        fail(f"{len(macro_rows)} macros given grid power, expected {args.macros}")

    total = groups["Total"][3] + args.macros * extra_mw
    macros = groups["Macro"][3] + args.macros * extra_mw
    clock = groups["Clock"][3]
    other = total - macros - clock
    energy_nj = total * cycles * args.period_ns * 1e-3

    rows = [
        ("total_power_mw", f"{total:.2f}"),
        ("macro_power_mw", f"{macros:.2f}"),
        ("macro_liberty_mw", f"{groups['Macro'][3]:.2f}"),
        ("macro_estimate_mw", f"{args.macros * extra_mw:.2f}"),
        ("clock_power_mw", f"{clock:.2f}"),
        ("other_power_mw", f"{other:.2f}"),
        ("sequential_power_mw", f"{groups['Sequential'][3]:.2f}"),
        ("combinational_power_mw", f"{groups['Combinational'][3]:.2f}"),
        ("leakage_power_mw", f"{groups['Total'][2]:.3f}"),
        ("process_cycles", str(cycles)),
        ("energy_per_region_nj", f"{energy_nj:.1f}"),
        ("annotated_pins", f"{annotated[1]} of {pins}"),
    ]

    failures = []
    reports = re.findall(r"Net\s+:\s+(\S+).*?Total power\s+:\s+(\S+) W.*?Worstcase IR drop:\s+(\S+) V",
                         text, re.S)
    for net in NETS:
        report = [row for row in reports if row[0] == net]
        voltages = pathlib.Path(args.out, f"{net}.voltage.csv")
        if not report or not voltages.is_file():
            fail(f"no IR report or voltage file for {net}")
        grid_mw = float(report[-1][1]) * 1e3
        if abs(grid_mw - total) > 0.02 * total:
            fail(f"{net} analysis took {grid_mw:.1f} mW, not the estimate's {total:.1f} mW")
        drop, instance, x, y = worst_point(voltages, net, supply)
        drop_mv = drop * 1e3
        percent = 100.0 * drop / supply
        rows += [
            (f"ir_drop_{net}_mv", f"{drop_mv:.2f}"),
            (f"ir_drop_{net}_pct", f"{percent:.3f}"),
            (f"ir_worst_{net}", f"{instance} at ({x:.1f}, {y:.1f}) um"),
        ]
        if percent > limit:
            failures.append(f"{net} drops {drop_mv:.2f} mV, {percent:.3f}% of {supply} V, over {limit}%")

    table = "\n".join(f"{name}\t{value}" for name, value in rows) + "\n"
    pathlib.Path(args.out, "estimate.tsv").write_text(table)
    print(table, end="")
    if failures:
        fail("; ".join(failures))
    print(f"PASS  x2-power-estimate: {total:.2f} mW, IR "
          + ", ".join(f"{net} {dict(rows)[f'ir_drop_{net}_pct']}%" for net in NETS) + f" within {limit}%")


def main():
    parser = argparse.ArgumentParser(description="own power and static IR estimate of the double-rate derivative")
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("prepare")
    step.add_argument("--sources", required=True)
    step.add_argument("--limits", required=True)
    step.add_argument("--sides", nargs="+", choices=("east", "west"), required=True)
    step.add_argument("--supply", type=float, required=True)
    step.add_argument("--source-size", type=float, default=1.6, help="feed point size in um, the strap width")
    step.add_argument("--macro-mw", type=float, help="in place of the limits' estimate per macro")
    step.add_argument("--out", required=True)
    step.set_defaults(run=prepare)

    step = steps.add_parser("bench")
    step.add_argument("--log", required=True)
    step.add_argument("--status", type=int, required=True)
    step.set_defaults(run=bench)

    step = steps.add_parser("verdict")
    step.add_argument("--log", required=True)
    step.add_argument("--status", type=int, required=True)
    step.add_argument("--bench-log", required=True)
    step.add_argument("--macros", type=int, required=True)
    step.add_argument("--period-ns", type=float, required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=verdict)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
