#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

SCAN_CELL = re.compile(r"^\s*sky130_fd_sc_hd__s\w*df\w*_\d+\s", re.MULTILINE)
X_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def remove_output(text, top, port):
    header = re.search(rf"module\s+{top}\s*\((.*?)\);", text, re.DOTALL)
    if not header:
        sys.exit(f"eqcheck_job: no module {top} in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"eqcheck_job: {top} has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    # The word-level reference declares every port a second time as a wire.
    declared = re.search(rf"^\s*wire(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", text, re.MULTILINE)
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;\n?",
                          "" if declared else rf"\1wire\2{port};\n", text, count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


# An unused spare flop reads its cluster's tie and feeds only the next flop's scan input,
# which the proof holds unread with the scan enable at 0. It has no partner in the
# reference, so the copy of the netlist drives its output low in its place.
SPARE_FLOP = re.compile(r"^\s*sky130_fd_sc_hd__s\w*df\w*_\d+\s+(spare_\d+_\w+)\s*\((.*?)\);\n",
                        re.MULTILINE | re.DOTALL)


def drop_unused_spare_flops(text):
    dropped = 0

    def replace(match):
        nonlocal dropped
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(2)))
        if not re.fullmatch(r"spare_\d+_lo", pins.get("D", "")):
            return match.group(0)
        dropped += 1
        return f"  assign {pins['Q']} = 1'b0;\n" if pins.get("Q") else ""

    text = SPARE_FLOP.sub(replace, text)
    return text, dropped


# A spare flop taken into use holds a register of the reference under a spare's name. The
# copy gives it the register's name, so that the proof pairs the two; a wrong pair fails.
# The word-level reference pairs by the whole instance name, so the name is taken from it.
def register_name(register, reference):
    if reference is None:
        return f"{register}$_DFF_PP0_"
    match = re.search(rf"^\s*sky130_fd_sc_hd__\w+\s+\\({re.escape(register)}\$_\w+)\s", reference, re.MULTILINE)
    if not match:
        sys.exit(f"eqcheck_job: no register {register} in the word-level reference")
    return match.group(1)


def rename_registers(text, pairs, reference=None):
    for pair in pairs:
        instance, register = pair.split("=", 1)
        name = register_name(register, reference)
        text, count = re.subn(rf"^(\s*sky130_fd_sc_hd__\w+\s+){re.escape(instance)}(\s*\()",
                              lambda match: f"{match.group(1)}\\{name} {match.group(2)}",
                              text, count=1, flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"eqcheck_job: no instance {instance} to rename")
    return text


def main():
    parser = argparse.ArgumentParser(description="Lay out an eqcheck job")
    parser.add_argument("rtl", nargs="+")
    parser.add_argument("--template", required=True, type=pathlib.Path)
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--define", action="append", default=[], help="a macro that the RTL is read with")
    parser.add_argument("--job", required=True, type=pathlib.Path, help="folder of the job, a real path")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--stages", required=True, type=pathlib.Path)
    parser.add_argument("--lib", action="append", required=True, type=pathlib.Path)
    parser.add_argument("--scan", choices=("auto", "yes", "no"), default="auto")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-output", default="scan_out")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, default=3600, help="seconds")
    parser.add_argument("--rename", action="append", default=[], help="INSTANCE=REGISTER of a spare flop")
    parser.add_argument("--words", type=pathlib.Path, help="word-level reference of synthesis, in place of the RTL's")
    args = parser.parse_args()

    job = args.job.resolve()
    inputs = job / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    words = None
    if args.words:
        if not args.words.is_file():
            sys.exit(f"eqcheck_job: no word-level reference {args.words}")
        words = args.words.read_text()

    netlist = args.netlist.read_text()
    scan = {"yes": True, "no": False}.get(args.scan, bool(SCAN_CELL.search(netlist)))
    spares = 0
    if scan:
        netlist = remove_output(netlist, args.top, args.scan_output)
        netlist, spares = drop_unused_spare_flops(netlist)
        if words is not None:
            words = remove_output(words, args.top, args.scan_output)
    netlist = rename_registers(netlist, args.rename, words)
    (inputs / "net.v").write_text(netlist)
    if words is not None:
        (inputs / "words.v").write_text(words)

    reference = [args.synth, "ref", "--top", args.top, "--threads", str(args.threads),
                 "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings")]
    for parameter in args.parameter:
        reference += ["-G", parameter]
    for define in args.define:
        reference += ["-D", define]
    for lib in args.lib:
        reference += ["--lib", str(lib)]
    if scan:
        reference += ["--remove-port", args.scan_output]
    subprocess.run(reference + args.rtl, check=True)

    if (inputs / "stages").exists():
        shutil.rmtree(inputs / "stages")
    shutil.copytree(args.stages.resolve(), inputs / "stages")

    libraries = []
    for lib in args.lib:
        copy = inputs / lib.name
        shutil.copyfile(lib.resolve(), copy)
        libraries.append(f"'in/{lib.name}'")

    findings = inputs / "ref.findings"
    kinds = set()
    if findings.is_file():
        kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    loose = sorted(kinds & set(X_FINDINGS))

    text = args.template.read_text()
    text = text.replace("@TOP@", args.top)
    text = text.replace("@GOLDEN@", "ref.v" if words is None else "words.v")
    text = text.replace("@COARSE@", "true" if words is None else "words")
    text = text.replace("@LIBERTY@", "[" + ", ".join(libraries) + "]")
    text = text.replace("@CONSTANTS@", f"constants: {{{args.scan_enable}: 0}}\n" if scan else "")
    text = text.replace("@THREADS@", str(args.threads))
    text = text.replace("@BUDGET@", str(args.budget))
    if "@" in text:
        sys.exit("eqcheck_job: the template has a field left")
    (job / "job.yaml").write_text(text)

    print(f"eqcheck_job: {job / 'job.yaml'}, reference {'RTL' if words is None else 'word-level'}, "
          f"scan {'stitched' if scan else 'absent'}, "
          f"registers paired, unused spare flops tied low: {spares}, renamed: {len(args.rename)}, "
          f"x in the reference: {', '.join(loose) if loose else 'none'}")


if __name__ == "__main__":
    main()
