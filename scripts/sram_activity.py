#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BANKS = 8
PORTS = 2
PHASES = ["ingress", "wait", "processing", "output", "idle"]
TIMEOUT_STATUS = 124

PREFIX = "sram-activity "
TOTAL = re.compile(r"^sram-activity total edges=(\d+) output_in_ingress=(\d+)$")
PHASE = re.compile(r"^sram-activity phase=(\w+) edges=(\d+)$")
PORT = re.compile(r"^sram-activity bank=(\d+) port=(\d+) phase=(\w+) edges=(\d+) active=(\d+) "
                  r"writes=(\d+) toggles=(\d+)$")
BENCH_FAULT = re.compile(r"BENCH FAIL|%Error|%Fatal|Assertion failed|^ERROR|: error:")


def fail(message):
    print(f"FAIL  sram-activity: {message}")
    sys.exit(1)


# LOG
def read_log(path, status):
    if not path.is_file():
        fail(f"no simulator log {path}")
    text = path.read_text(errors="replace")
    lines = text.splitlines()

    if status == TIMEOUT_STATUS:
        fail(f"the run timed out, see {path}")
    fault = next((line for line in lines if BENCH_FAULT.search(line)), None)
    if status != 0:
        fail(f"simulator exit {status}: {fault or (lines[-1] if lines else 'empty log')}, see {path}")
    if fault:
        fail(f"{fault.strip()}, see {path}")
    if "BENCH PASS" not in lines:
        fail(f"no BENCH PASS in {path}")
    return lines


def parse(lines):
    total = None
    overlap = None
    phase_edges = {}
    ports = {}
    for line in lines:
        if not line.startswith(PREFIX):
            continue
        if match := TOTAL.match(line):
            if total is not None:
                fail("two total lines")
            total, overlap = int(match[1]), int(match[2])
        elif match := PHASE.match(line):
            name = match[1]
            if name not in PHASES or name in phase_edges:
                fail(f"unknown or repeated phase line: {line}")
            phase_edges[name] = int(match[2])
        elif match := PORT.match(line):
            bank, port, phase = int(match[1]), int(match[2]), match[3]
            key = (bank, port, phase)
            if bank >= BANKS or port >= PORTS or phase not in PHASES or key in ports:
                fail(f"unknown or repeated port line: {line}")
            ports[key] = {"edges": int(match[4]), "active": int(match[5]),
                          "writes": int(match[6]), "toggles": int(match[7])}
        else:
            fail(f"unparsed monitor line: {line}")
    return total, overlap, phase_edges, ports


# CHECKS
def check(total, phase_edges, ports):
    if total is None:
        fail("no total line from the monitor")
    if total == 0:
        fail("the monitor counted no edge")
    missing = [name for name in PHASES if name not in phase_edges]
    if missing:
        fail(f"no phase line for {', '.join(missing)}")
    if sum(phase_edges.values()) != total:
        fail(f"phase edges add up to {sum(phase_edges.values())}, not the total of {total}")

    for bank in range(BANKS):
        for port in range(PORTS):
            for phase in PHASES:
                count = ports.get((bank, port, phase))
                where = f"bank {bank} port {port} {phase}"
                if count is None:
                    fail(f"no monitor line for {where}")
                if count["edges"] != phase_edges[phase]:
                    fail(f"{where}: {count['edges']} edges, the phase has {phase_edges[phase]}")
                if count["active"] > count["edges"] or count["toggles"] > count["edges"]:
                    fail(f"{where}: more active edges or toggles than edges")
                if count["writes"] > count["active"]:
                    fail(f"{where}: more writes than active edges")
                if port == 1 and count["writes"] != 0:
                    fail(f"{where}: writes on the read-only port")


# SIGN-OFF DUTY
def read_duty(path):
    if not path.is_file():
        fail(f"no activity file {path}")
    pattern = re.compile(r'g_bank\\\[(\d)\\\]\.u_bank\.u_macro\.csb([01])\)" \{(\S+) (\S+)\}')
    duty = {}
    for line in path.read_text().splitlines():
        if match := pattern.search(line):
            duty[(int(match[1]), int(match[2]))] = 1.0 - float(match[4])
    if len(duty) != BANKS * PORTS:
        fail(f"{len(duty)} csb pins in {path}, expected {BANKS * PORTS}")
    return duty


# REPORT
def report(total, overlap, phase_edges, ports, tsv, duty, tolerance):
    print(f"{'phase':<12}{'edges':>8}{'share':>9}")
    for phase in PHASES:
        print(f"{phase:<12}{phase_edges[phase]:>8}{phase_edges[phase] / total:>9.4f}")
    print(f"{'total':<12}{total:>8}")
    print(f"result beat edges inside ingress, counted there: {overlap}")
    print()

    header = f"{'bank':>4}{'port':>5}" + "".join(f"{phase:>11}" for phase in PHASES) + f"{'overall':>9}{'writes':>8}"
    if duty:
        header += f"{'sign-off':>10}{'diff':>9}"
    print(header)

    rows = []
    worst = 0.0
    for bank in range(BANKS):
        for port in range(PORTS):
            counts = [ports[(bank, port, phase)] for phase in PHASES]
            active = sum(count["active"] for count in counts)
            writes = sum(count["writes"] for count in counts)
            toggles = sum(count["toggles"] for count in counts)
            fractions = [count["active"] / count["edges"] if count["edges"] else 0.0 for count in counts]
            overall = active / total
            line = f"{bank:>4}{port:>5}" + "".join(f"{value:>11.4f}" for value in fractions)
            line += f"{overall:>9.4f}{writes:>8}"
            if duty:
                difference = overall - duty[(bank, port)]
                worst = max(worst, abs(difference))
                line += f"{duty[(bank, port)]:>10.4f}{difference:>+9.4f}"
            print(line)

            for phase, count, fraction in zip(PHASES, counts, fractions):
                rows.append((bank, port, phase, count["edges"], count["active"], fraction,
                             count["writes"], count["active"] - count["writes"], count["toggles"]))
            rows.append((bank, port, "all", total, active, overall, writes, active - writes, toggles))

    tsv.parent.mkdir(parents=True, exist_ok=True)
    with open(tsv, "w") as out:
        out.write("bank\tport\tphase\tedges\tactive_edges\tfraction\twrites\treads\ttoggles\n")
        for row in rows:
            out.write("\t".join(f"{value:.6f}" if isinstance(value, float) else str(value) for value in row) + "\n")

    print()
    if duty and worst > tolerance:
        fail(f"active fraction differs from the sign-off duty by {worst:.4f}, more than {tolerance}")
    verdict = f"{total} edges, {BANKS * PORTS} ports, table in {tsv}"
    if duty:
        verdict += f", largest difference from the sign-off duty {worst:.4f}"
    print(f"PASS  sram-activity: {verdict}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulator run")
    parser.add_argument("--tsv", type=Path, required=True)
    parser.add_argument("--signoff-activity", type=Path, help="activity file of a gate-level run to compare with")
    parser.add_argument("--tolerance", type=float, default=0.005)
    args = parser.parse_args()

    lines = read_log(args.log, args.status)
    total, overlap, phase_edges, ports = parse(lines)
    check(total, phase_edges, ports)
    duty = read_duty(args.signoff_activity) if args.signoff_activity else None
    report(total, overlap, phase_edges, ports, args.tsv, duty, args.tolerance)


if __name__ == "__main__":
    main()
