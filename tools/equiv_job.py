#!/usr/bin/env python3
"""Reference, job file and eqcheck run for the equivalence of a netlist with the RTL."""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CELL_LIBS = [
    "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
    "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
]
MACRO_LIBS = ["fakeram7_256x32.lib", "fakeram_256x128.lib"]
# Findings of gatesyn ref that call for golden_x: dont_care.
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def list_sources(file_list):
    sources = []
    for line in open(file_list):
        line = re.sub(r"//.*$", "", line).strip()
        if not line or line.startswith("#"):
            continue
        nested = re.match(r"^-f\s+(\S+)$", line)
        if nested:
            sources += list_sources(nested.group(1))
        elif "tb/models/" not in line:
            sources.append(line)
    return sources


# eqcheck reads plain Liberty, so the kit's compressed files are unpacked.
def copy_lib(source, folder):
    name = os.path.basename(source)
    if name.endswith(".gz"):
        target = os.path.join(folder, name[:-3])
        with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        target = os.path.join(folder, name)
        shutil.copyfile(source, target)
    return target


# The netlist copy loses the ports that the reference lost: each leaves the
# module's port list and its declaration becomes a wire, unless it is
# declared as one already. Taps, fillers and decaps have no Liberty
# function and go too.
PHYSICAL_CELL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\n", re.M)


def copy_netlist(source, target, top, removed, renamed=()):
    text = open(source).read()
    # A register built from a spare cell takes the name that synthesis gave
    # it, so that it is paired with its reference register.
    for pair in renamed:
        old, _, new = pair.partition("=")
        pattern = re.compile(r"(?<=\s)" + re.escape(old) + r"(?=\s*\()")
        escaped = "\\" + new + " "
        text, count = pattern.subn(lambda match: escaped, text)
        if count != 1:
            sys.exit(f"equiv: {old} found {count} times in {source}")
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv: no module {top} in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [port for port in removed if port not in ports]
    if missing:
        sys.exit(f"equiv: {source} has no port {', '.join(missing)}")
    kept = [port for port in ports if port not in removed]
    body = text[header.end():]
    body = PHYSICAL_CELL.sub("", body)
    for port in removed:
        declaration = re.compile(r"\boutput\b(\s*(\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;")
        if not declaration.search(body):
            sys.exit(f"equiv: no output declaration of {port} in {source}")
        declared = re.search(r"\bwire\b\s*(\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;", body)
        body = declaration.sub("" if declared else r"wire\1" + port + ";", body, count=1)
    with open(target, "w") as handle:
        handle.write(text[:header.start()])
        handle.write(f"module {top}(" + ", ".join(kept) + ");")
        handle.write(body)


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True, help="RTL file list")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="stages of synthesis, as hints")
    parser.add_argument("--dir", required=True, help="working folder, made anew")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--rename", action="append", default=[], help="OLD=NEW, an instance of the netlist renamed")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[], help="further Liberty, such as a black box's view")
    parser.add_argument("--vt", action="append", default=[], help="thresholds of the netlist's cells")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    work = os.path.realpath(args.dir)
    inputs = os.path.join(work, "in")
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(inputs)

    # libraries
    vts = args.vt or ["LVT", "SLVT"]
    libs = [copy_lib(os.path.join(LIB_DIR, name.format(vt=vt)), inputs) for vt in vts for name in CELL_LIBS]
    libs += [copy_lib(os.path.join(LIB_DIR, name), inputs) for name in MACRO_LIBS]
    libs += [copy_lib(lib, inputs) for lib in args.lib]
    ref_libs = [libs[0]] + libs[len(vts) * len(CELL_LIBS):]

    # reference
    reference = os.path.join(inputs, "ref.v")
    findings = os.path.join(work, "findings.txt")
    command = ["gatesyn", "ref", "--top", args.top, "-o", reference, "--findings", findings]
    for lib in ref_libs:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += list_sources(args.files)
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT) != 0:
            sys.exit(f"equiv: reference failed, see {work}/ref.log")
    kinds = {line.split()[0] for line in open(findings) if line.strip()}
    if "stop" in kinds:
        sys.exit(f"equiv: reference refused, see {findings}")

    # candidate and hints
    copy_netlist(args.netlist, os.path.join(inputs, "net.v"), args.top, args.remove_port, args.rename)
    hints = []
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "st"))
        hints = ["in/st"]

    # job
    relative = [os.path.relpath(lib, work) for lib in libs]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(relative)}",
        "mode: replace",
        "golden_x: " + ("dont_care" if kinds & DONT_CARE_KINDS else "free"),
        "coarse_cells: true",
        f"clock: {yaml_list(args.clock)}",
    ]
    # Crossings between the clocks are left to the synchronizer rules of sign-off.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        pairs = ", ".join(item.replace("=", ": ") for item in args.constant)
        lines.append(f"constants: {{{pairs}}}")
    if hints:
        lines.append(f"hints: {yaml_list(hints)}")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'equiv.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # run
    # Only exit 0 is a proof. A search cut off by its budget ends as 2, and
    # the time-out here catches a run that overshoots the budget.
    try:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, timeout=args.budget + 300,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except subprocess.TimeoutExpired:
        sys.exit(f"equiv: {args.top} ran past {args.budget + 300} s")
    with open(os.path.join(work, "run.log"), "w") as handle:
        handle.write(result.stdout)
    verdict = [line for line in result.stdout.splitlines() if "Verdict" in line]
    print(verdict[-1] if verdict else result.stdout[-2000:])
    if result.returncode != 0:
        print(f"equiv: {args.top} failed with exit {result.returncode}, see {work}/run.log")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
