#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

BENCH_TOP = "swe_radon_tb"
BENCH_FILES = ["tb/swe_radon_tb.sv", "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "checks/sram_gate_check.sv",
               "checks/previous_sample_check.sv"]
PERIOD_NS = 12
BUILD_SECONDS = 900
RUN_SECONDS = 300

# The baseline also runs the cut packets and the input resets, which restart a packet.
BASELINE_RUNS = ["+test=malformed +seed=1", "+test=reset_in", "+test=reset_min +seed=1"]

ASSERTION = re.compile(r"%Error: (\S+):(\d+): Assertion failed in (\S+?):? ")


@dataclass
class Case:
    name: str
    runs: list
    file: str = ""
    old: str = ""
    new: str = ""
    block: str = ""
    checker: str = ""
    problem: str = ""
    build_seconds: float = 0.0
    results: list = field(default_factory=list)


# MUTANTS
# Each one loads a held register, clocks an SRAM port or writes a bank on other edges or
# with other values than it must, and the named block's assertion must fire. The peak
# case needs a best speed at a table end, which only the edges case gives, because a
# start at an edge speed ends the search at once. The ingress-resume and ingress-reset
# cases carry the beat count over a header after a cut displacement packet and over an
# input reset, which only the loaded flags' clear at a header and at reset can see.
MUTANTS = [
    Case("bank-write", ["+test=random +seed=1"], "swe_bank.sv",
         ".enable    (write_enable),",
         ".enable    (write_enable && !write_mask[3]),",
         "g_write_gate"),
    Case("ingress-beat", ["+test=random +seed=1"], "swe_ingress.sv",
         ".enable    (in_ready && (state == PAYLOAD) && is_displacement),",
         ".enable    (in_ready && (state == PAYLOAD) && is_displacement && !in_last),",
         "g_held_check"),
    Case("ingress-word", ["+test=random +seed=1"], "swe_ingress.sv",
         ".enable    (pair_valid && (pair_word == 2'(word))),",
         ".enable    (pair_valid && (pair_word == 2'(word + 1))),",
         "u_previous_sample_check", "previous_sample_check.sv"),
    Case("ingress-every", ["+test=random +seed=1"], "swe_ingress.sv",
         ".enable    (pair_valid && (pair_word == 2'(word))),",
         ".enable    (pair_valid),",
         "u_previous_sample_check", "previous_sample_check.sv"),
    Case("ingress-first", ["+test=random +seed=1"], "swe_ingress.sv",
         "assign write_enable[BANK] = (pair_valid && (pair_time != 7'd0)) || pair_second;",
         "assign write_enable[BANK] = pair_valid || pair_second;",
         "u_previous_sample_check", "previous_sample_check.sv"),
    Case("ingress-index", ["+test=random +seed=1"], "swe_ingress.sv",
         "previous_pairs[pair_word][SAMPLE_WIDTH * half +: SAMPLE_WIDTH];",
         "previous_pairs[~pair_word][SAMPLE_WIDTH * half +: SAMPLE_WIDTH];",
         "u_previous_sample_check", "previous_sample_check.sv"),
    Case("ingress-address", ["+test=random +seed=1"], "swe_ingress.sv",
         ": {pair_word, pair_time - 7'd1};",
         ": {pair_word, pair_time};",
         "u_previous_sample_check", "previous_sample_check.sv"),
    Case("ingress-resume", ["+test=malformed +seed=1"], "swe_ingress.sv",
         "is_displacement <= in_data[31:28] == TYPE_DISPLACEMENT;\n          beat <= '0;",
         "is_displacement <= in_data[31:28] == TYPE_DISPLACEMENT;\n          beat <= is_displacement ? beat : '0;",
         "u_previous_sample_check", "previous_sample_check.sv"),
    Case("ingress-reset", ["+test=reset_in"], "swe_ingress.sv",
         "      state <= HEADER;\n      is_slope <= 1'b0;\n      is_range <= 1'b0;\n"
         "      is_displacement <= 1'b0;\n      beat <= '0;\n    end else if (transfer) begin",
         "    end else if (transfer) begin",
         "u_previous_sample_check", "previous_sample_check.sv"),
    Case("addr-slope", ["+test=random +seed=1"], "swe_addr_gen.sv",
         "slope_change <= start || ((state == ISSUE) && phase_last && line_last);",
         "slope_change <= (state == ISSUE) && phase_last && line_last;",
         "g_held_check"),
    Case("addr-hop", ["+test=random +seed=1"], "swe_addr_gen.sv",
         "hop_slope_load <= slope_change;",
         "hop_slope_load <= slope_change && centre_valid;",
         "g_hop_gate"),
    Case("peak-search", ["+test=edges"], "swe_peak.sv",
         "assign search_enable = start || (state != IDLE);",
         "assign search_enable = state != IDLE;",
         "g_search_gate"),
    Case("sram-write", ["+test=workload"], "swe_bank.sv",
         ".enable    (!select0_n || (history0 == 2'b10)),",
         ".enable    ((!select0_n && write0_n) || (history0 == 2'b10)),",
         "u_sram_gate_check", "sram_gate_check.sv"),
    Case("sram-read", ["+test=random +seed=1"], "swe_bank.sv",
         ".enable    (!select1_n || (history1 == 2'b10)),",
         ".enable    ((!select1_n && !address1[0]) || (history1 == 2'b10)),",
         "u_sram_gate_check", "sram_gate_check.sv"),
    Case("sram-open", ["+test=random +seed=1"], "swe_bank.sv",
         ".enable    (!select1_n || (history1 == 2'b10)),",
         ".enable    (1'b1),",
         "u_sram_gate_check", "sram_gate_check.sv"),
    Case("sram-rest", ["+test=workload"], "swe_bank.sv",
         ".enable    (!select1_n || (history1 == 2'b10)),",
         ".enable    (!select1_n || (history1 == 2'b10 && !reset_n)),",
         "u_sram_gate_check", "sram_gate_check.sv"),
    Case("sram-reset", ["+test=random +seed=1"], "swe_bank.sv",
         "history1 <= 2'b10;",
         "history1 <= 2'b00;",
         "u_sram_gate_check", "sram_gate_check.sv"),
    Case("sram-data", ["+test=random +seed=1"], "swe_bank.sv",
         ".din0   (data0),",
         ".din0   (data0 ^ 32'd1),",
         "u_sram_gate_check", "sram_gate_check.sv"),
]


def run_name(run):
    return run.lstrip("+").replace(" +", ",")


# SOURCES
def prepare(case, source, folder, design):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(source, folder / "rtl")

    if case.file:
        target = folder / "rtl" / case.file
        if not target.is_file():
            return f"no {case.file} in {source}"
        text = target.read_text()
        count = text.count(case.old)
        if count != 1:
            return f"old text found {count} times in {case.file}: {case.old}"
        target.write_text(text.replace(case.old, case.new))

    files = []
    for path in design["files"]:
        if not path.startswith("rtl/"):
            return f"design.json file outside rtl/: {path}"
        copy = folder / path
        if not copy.is_file():
            return f"no {path} in {source}"
        files.append(str(copy))
    return files


# BUILD
def build(case, files, folder, repo, kit, jobs):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-DSWE_LOW_POWER",
               "--top-module", BENCH_TOP, "--Mdir", str(folder / "obj"),
               "--build-jobs", str(jobs), "-o", BENCH_TOP]
    command += files + BENCH_FILES + [str(kit / "primitives.v"), str(kit / "sky130_fd_sc_hd.v")]

    start = time.monotonic()
    log_path = folder / "build.log"
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, cwd=repo, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=BUILD_SECONDS).returncode
        except subprocess.TimeoutExpired:
            case.problem = f"build timed out after {BUILD_SECONDS} s"
            return
    case.build_seconds = time.monotonic() - start
    if status != 0:
        errors = [line for line in log_path.read_text().splitlines() if "%Error" in line]
        case.problem = f"build failed: {errors[0] if errors else 'exit ' + str(status)}"


# RUNS
def simulate(case, run, folder, repo):
    log_path = folder / f"{run_name(run)}.log"
    command = [str(folder / "obj" / BENCH_TOP)] + run.split() + [f"+period_ns={PERIOD_NS}"]
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, cwd=repo, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.monotonic() - start
    return run, status, seconds, log_path.read_text(errors="replace")


def verdict(case, run, status, text):
    if status is None:
        return False, f"timed out after {RUN_SECONDS} s"

    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    last = lines[-1] if lines else ""
    fired = ASSERTION.search(text)
    location = ""
    if fired:
        location = f"{Path(fired.group(1)).name}:{fired.group(2)} in {fired.group(3)}"

    if not case.file:
        if fired:
            return False, f"assertion failed at {location}"
        clean = not re.search(r"BENCH FAIL|%Error|%Fatal", text)
        if status == 0 and last == "BENCH PASS" and clean:
            return True, "BENCH PASS, no assertion failed"
        return False, f"no BENCH PASS (exit {status}): {last}"

    if fired:
        name = Path(fired.group(1)).name
        if name == (case.checker or case.file) and f".{case.block}" in fired.group(3):
            return True, f"assertion failed at {location}"
        return False, f"assertion failed at {location}, expected {case.checker or case.file} {case.block}"
    if "BENCH FAIL" in text:
        return False, "BENCH FAIL but no assertion failed"
    return False, f"mutant not detected, run ended with: {last}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--repo", type=Path, default=Path(__file__).resolve().parent.parent)
    parser.add_argument("--rtl", type=Path, help="RTL folder to copy, rtl/ of the repository by default")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--pdk", type=Path, default=Path("/opt/pdk"))
    parser.add_argument("--build-jobs", type=int, default=4)
    parser.add_argument("--case", action="append", help="run only this case (baseline or a mutant)")
    args = parser.parse_args()

    repo = args.repo.resolve()
    source = (args.rtl or repo / "rtl").resolve()
    out = args.out.resolve()
    kit = args.pdk / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    design = json.loads((repo / "design.json").read_text())
    workers = max(1, min(4, args.build_jobs))

    mutants = [case for case in MUTANTS if not args.case or case.name in args.case]
    baseline_runs = sorted({run for case in MUTANTS for run in case.runs} | set(BASELINE_RUNS))
    cases = [Case("baseline", baseline_runs)] if not args.case or "baseline" in args.case else []
    cases += mutants
    unknown = set(args.case or []) - {case.name for case in MUTANTS} - {"baseline"}
    if unknown or not cases:
        sys.exit(f"FAIL  held-check: unknown case {', '.join(sorted(unknown)) or 'list'}")

    # TOOLS
    missing = []
    if not shutil.which("verilator"):
        missing.append("verilator")
    for path in [kit / "primitives.v", kit / "sky130_fd_sc_hd.v"] + [repo / f for f in BENCH_FILES]:
        if not path.is_file():
            missing.append(str(path))
    if missing:
        for case in cases:
            case.problem = f"missing {', '.join(missing)}"

    # BUILDS
    # Builds go one at a time because each already uses the build jobs.
    start = time.monotonic()
    for case in cases:
        if case.problem:
            continue
        folder = out / case.name
        files = prepare(case, source, folder, design)
        if isinstance(files, str):
            case.problem = files
            continue
        build(case, files, folder, repo, kit, args.build_jobs)

    # BENCH RUNS
    with ThreadPoolExecutor(max_workers=workers) as pool:
        pending = [(case, pool.submit(simulate, case, run, out / case.name, repo))
                   for case in cases if not case.problem for run in case.runs]
        for case, future in pending:
            run, status, seconds, text = future.result()
            passed, message = verdict(case, run, status, text)
            case.results.append((run, passed, seconds, message))

    # REPORT
    failed = 0
    for case in cases:
        if case.problem:
            failed += 1
            print(f"FAIL  {case.name:<15} {'-':<22} {case.problem}")
            continue
        for run, passed, seconds, message in case.results:
            failed += not passed
            label = "PASS" if passed else "FAIL"
            print(f"{label}  {case.name:<15} {run_name(run):<22} build {case.build_seconds:5.1f} s, "
                  f"run {seconds:5.1f} s  {message}")
    print(f"held-check took {time.monotonic() - start:.1f} s, {failed} failed, logs in {out}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
