#!/usr/bin/env python3
import argparse
import fnmatch
import json
import sys

# GATES OF THE LOW-POWER REVISION
# Each bound is the largest open share that the interface allows on a workload of
# full regions: a region takes 2,049 beats and at least 16,384 cycles of processing,
# so beats fill at most 11.2% of the cycles. A bank writes once for every four beats,
# and so does a pair load. A word of a pair keeps its previous sample once for every
# sixteen beats (128 of at least 18,433 cycles, 0.69%). The sequencer starts a region
# and moves through 64 speeds in 16,384 cycles. The running maximum works on every
# second edge of a line.
# Port 1 of an SRAM reads only while a region is processed, 16,419 of at least 18,468
# cycles. Port 0 has no bound below the whole run, since each write may close apart.
GATES = [
    ("bank write data", "g_bank[[]*[]].u_bank.g_write_gate.u_gate.u_cell", 8, 0.03),
    ("ingress beat", "u_ingress.g_beat_gate.u_gate.u_cell", 1, 0.12),
    ("ingress pair", "u_ingress.g_pair[[]*[]].g_pair_gate.u_gate.u_cell", 4, 0.03),
    ("previous sample", "u_ingress.g_pair[[]*[]].g_previous.g_word[[]*[]].u_gate.u_cell", 16, 0.007),
    ("centre slope", "u_addr_gen.g_slope_gate.u_gate.u_cell", 1, 0.005),
    ("channel slope", "u_addr_gen.g_channel[[]*[]].g_hop_gate.u_gate.u_cell", 9, 0.005),
    ("peak search", "u_peak.g_search_gate.u_gate.u_cell", 1, 0.002),
    ("held sum", "u_run_max.g_gates.u_held_gate.u_cell", 1, 0.5),
    ("maximum", "u_run_max.g_gates.u_maximum_gate.u_cell", 1, 0.5),
    ("line time", "u_run_max.g_gates.u_line_gate.u_cell", 1, 0.5),
    ("speed", "u_run_max.g_gates.u_speed_gate.u_cell", 1, 0.005),
    ("profile copy", "u_run_max.g_gates.u_copy_gate.u_cell", 1, 0.005),
    ("argmax", "u_run_max.g_gates.u_best_gate.u_cell", 1, 0.005),
    ("SRAM port 1", "g_bank[[]*[]].u_bank.g_macro_gates.u_gate1.u_cell", 8, 0.890),
]


def main():
    parser = argparse.ArgumentParser(description="Open share of the low-power revision's clock gates")
    parser.add_argument("breakdown", help="power breakdown of the revision's sign-off run (power.json)")
    args = parser.parse_args()

    try:
        with open(args.breakdown) as handle:
            gates = json.load(handle)["gates"]
    except (OSError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL gate duty: {args.breakdown} cannot be read ({error})")
        return 1

    failures = 0
    for group, pattern, count, bound in GATES:
        found = [gate for gate in gates if fnmatch.fnmatchcase(gate["gate"], pattern)]
        if len(found) != count:
            print(f"FAIL {group}: {len(found)} gates match {pattern}, expected {count}")
            failures += 1
            continue
        worst = max(found, key=lambda gate: gate["open"])
        verdict = "pass" if worst["open"] <= bound else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {group}: {count} gates, {sum(gate['registers'] for gate in found)} registers, "
              f"open at most {100 * worst['open']:.3f}% ({worst['gate']}), bound {100 * bound:.1f}%")
    print("FAIL gate duty" if failures else "PASS gate duty")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
