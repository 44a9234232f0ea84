#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent


def read_mutants(path):
    mutants = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"x2_mutants: {path} line {number} has {len(fields)} columns, not 4")
        mutants.append(dict(zip(("name", "file", "text", "replacement"), fields)))
    names = [mutant["name"] for mutant in mutants]
    if not mutants or len(set(names)) != len(names):
        sys.exit(f"x2_mutants: {path} lists no mutant or one name twice")
    return mutants


def prepare(mutant, rtl, design, runs, folder):
    """Copy the RTL with the mutant's one substitution, and a design description that reads it."""
    shutil.rmtree(folder, ignore_errors=True)
    copy = folder / "rtl"
    shutil.copytree(rtl, copy)
    if mutant is not None:
        target = copy / mutant["file"]
        if not target.is_file():
            return f"no file {mutant['file']} in {rtl}"
        text = target.read_text()
        count = text.count(mutant["text"])
        if count != 1:
            return f"'{mutant['text']}' occurs {count} times in {mutant['file']}, not once"
        target.write_text(text.replace(mutant["text"], mutant["replacement"]))

    description = json.loads(design.read_text())
    files = []
    for name in description["files"]:
        path = pathlib.Path(name)
        if path.parent != pathlib.Path(rtl):
            return f"design file {name} is not in {rtl}"
        files.append(str(copy / path.name))
    description["files"] = files
    description["bench"]["plusargs"] = runs
    (folder / "design.json").write_text(json.dumps(description, indent=2) + "\n")
    return None


def run_bench(folder, top, timeout):
    environment = dict(os.environ, DESIGN=str(folder / "design.json"), BENCH_BUILD=str(folder / "bench"),
                       BENCH_TOP=top, JOBS="1")
    log = folder / "bench.log"
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["bash", "tb/run_bench.sh"], cwd=REPOSITORY, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "timeout", []
    lines = log.read_text().splitlines()
    if any(line.startswith("build failed") for line in lines):
        return "build", []
    failed = [line.split()[1] for line in lines if line.startswith("FAIL  ")]
    passed = [line.split()[1] for line in lines if line.startswith("PASS  ")]
    if not failed and not passed:
        return "no runs", []
    return ("fail" if failed or status != 0 else "pass"), failed


def main():
    parser = argparse.ArgumentParser(description="Run the derivative's bench on mutants of its RTL.")
    parser.add_argument("--list", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--design", required=True, help="the rate bench's design description")
    parser.add_argument("--top", default="swe_radon_x2_tb")
    parser.add_argument("--run", action="append", default=[], help="one run, such as '+test=rate_x2'")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one mutant's build and runs")
    parser.add_argument("--prepare", metavar="NAME", help="only write the RTL copy of this mutant")
    args = parser.parse_args()

    mutants = read_mutants(args.list)
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design = pathlib.Path(args.design)

    if args.prepare:
        chosen = [mutant for mutant in mutants if mutant["name"] == args.prepare]
        if not chosen:
            sys.exit(f"x2_mutants: no mutant {args.prepare} in {args.list}")
        problem = prepare(chosen[0], args.rtl, design, args.run, out / args.prepare)
        if problem:
            sys.exit(f"x2_mutants: {args.prepare}: {problem}")
        print(f"x2_mutants: {out / args.prepare / 'rtl'}")
        return 0
    start = time.time()

    if not args.run:
        sys.exit("x2_mutants: no runs given")

    # REFERENCE
    # Every chosen run must pass on the RTL as it is, or no mutant result means anything.
    problem = prepare(None, args.rtl, design, args.run, out / "reference")
    if problem:
        sys.exit(f"x2_mutants: reference: {problem}")
    verdict, failed = run_bench(out / "reference", args.top, args.timeout)
    if verdict != "pass":
        sys.exit(f"x2_mutants: the runs do not pass on the RTL ({verdict} {' '.join(failed)}), "
                 f"see {out / 'reference' / 'bench.log'}")

    # MUTANTS
    def judge(mutant):
        folder = out / mutant["name"]
        problem = prepare(mutant, args.rtl, design, args.run, folder)
        if problem:
            return mutant, "error", problem
        verdict, failed = run_bench(folder, args.top, args.timeout)
        if verdict == "fail":
            return mutant, "killed", " ".join(failed)
        if verdict == "timeout":
            return mutant, "killed", f"no end within {args.timeout} s"
        if verdict == "pass":
            return mutant, "survived", "every run passes"
        return mutant, "error", f"{verdict}, see {folder / 'bench.log'}"

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(judge, mutants))

    rows = ["name,file,verdict,detail"]
    for mutant, verdict, detail in results:
        print(f"{verdict:9s} {mutant['name']:16s} {mutant['file']:16s} {detail}")
        rows.append(f"{mutant['name']},{mutant['file']},{verdict},\"{detail}\"")
    (out / "results.csv").write_text("\n".join(rows) + "\n")

    killed = sum(1 for _, verdict, _ in results if verdict == "killed")
    print(f"x2-mutants: {killed} of {len(results)} killed by {' '.join(args.run)} "
          f"in {time.time() - start:.0f} s")
    return 0 if killed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
