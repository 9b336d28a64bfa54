#!/usr/bin/env python3
"""Collect one design's hand-off set (frozen or ECO), check that it stands alone, and seal it."""
import argparse
import hashlib
import os
import pathlib
import re
import shutil
import sys

LEVELS = ("dedup_engine", "dedup_top")
MODES = ("func", "shift")
VIEW_CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}

# An absolute path, or a step out of the set. Hierarchical names such as
# u_engine_0/core_clk and the comments of Liberty files do not match.
ABSOLUTE = re.compile(rb"/[\w.+-]+(?:/[\w.+-]+)+")
UPWARD = re.compile(rb"\.\./[\w.+/-]*")
OPENING = set(b" \t\n\r\"'`{(=:,;")
# Tcl commands that make a constraint file read another file
READS = re.compile(r"^\s*(source|include|read_\w+|open|exec|load)\b(.*)$", re.MULTILINE)
KIT = "$FLOW_HOME/"


def kit_list(level, recorded, engine_views):
    """The Liberty list of one level: kit files by $FLOW_HOME, the engine's views by their name in the set."""
    flow_home = pathlib.Path(os.environ["FLOW_HOME"]).resolve()
    views = {}
    if engine_views is not None:
        for corner, name in VIEW_CORNERS.items():
            views[(engine_views / f"dedup_engine_{name}.lib").resolve()] = f"lib/dedup_engine_{name}.lib"
    lines = [
        f"# Liberty files that time {level}, by corner, in the order they are read.",
        "# $FLOW_HOME is the flow folder of OpenROAD-flow-scripts, whose platforms/asap7 holds the ASAP7 kit.",
        "# A name without it is a file of this set.",
    ]
    for line in recorded.read_text().splitlines():
        corner, name = line.split()
        path = pathlib.Path(name).resolve()
        if path in views:
            lines.append(f"{corner} {views[path]}")
        elif path.is_relative_to(flow_home / "platforms/asap7"):
            lines.append(f"{corner} {KIT}{path.relative_to(flow_home)}")
        else:
            sys.exit(f"handoff: {level} reads {name}, which is neither a kit file nor a file of the set")
    return "\n".join(lines) + "\n"


def collect(args):
    engine = pathlib.Path(args.engine)
    engine_views = pathlib.Path(args.engine_views)
    top = pathlib.Path(args.top)
    top_views = pathlib.Path(args.top_views)
    flat = pathlib.Path(args.flat) / "reports"
    written = pathlib.Path(args.sdc)

    files = {
        "gds/dedup_top.gds": pathlib.Path(args.top_gds),
        "gds/dedup_engine.gds": engine / "final/final.gds",
        "lef/dedup_engine.lef": engine_views / "dedup_engine.lef",
        "lef/dedup_top.lef": top_views / "dedup_top.lef",
        "netlist/dedup_engine.v": engine / "final/final.v",
        "netlist/dedup_top.v": top / "final/final.v",
        "spef/dedup_engine.spef": engine / "final/final.spef",
        "spef/dedup_top.spef": top / "final/final.spef",
        "doc/engine_budgets.rst": pathlib.Path("doc/engine_budgets.rst"),
        "doc/integration.rst": pathlib.Path("doc/integration.rst"),
        "doc/interface.rst": pathlib.Path("doc/interface.rst"),
    }
    for level in LEVELS:
        for mode in MODES:
            files[f"sdc/{level}.{mode}.sdc"] = written / f"{level}.{mode}.sdc"
    for corner in ("slow", "typical", "fast"):
        files[f"lib/dedup_engine_{corner}.lib"] = engine_views / f"dedup_engine_{corner}.lib"
        files[f"lib/dedup_top_{corner}.lib"] = top_views / f"dedup_top_{corner}.lib"
    for extra in args.extra or []:
        name, _, source = extra.partition("=")
        files[name] = pathlib.Path(source)
    for name in ("setup.rpt", "hold.rpt", "setup_paths_SS.rpt", "hold_paths_FF.rpt", "tns_SS.rpt", "tns_FF.rpt",
                 "boundary_skew_SS.rpt", "boundary_skew_FF.rpt",
                 "boundary_setup_to_engines_SS.rpt", "boundary_setup_from_engines_SS.rpt",
                 "boundary_hold_to_engines_FF.rpt", "boundary_hold_from_engines_FF.rpt",
                 "interface_latency_SS.rpt", "interface_latency_FF.rpt"):
        files[f"flat_timing/{name}"] = flat / name

    recorded = {level: written / f"{level}.libs" for level in LEVELS}
    missing = [str(source) for source in list(files.values()) + list(recorded.values()) if not source.is_file()]
    if missing:
        sys.exit("handoff: missing " + ", ".join(missing))

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    for name, source in sorted(files.items()):
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
    for level in LEVELS:
        views = engine_views if level == "dedup_top" else None
        (out / f"lib/{level}_libraries.txt").write_text(kit_list(level, recorded[level], views))
    print(f"handoff: {len(files) + len(LEVELS)} files in {out}")


def outside_names(path, root):
    """Every name of a file outside the set that the file holds, as (line, text)."""
    data = path.read_bytes()
    found = []
    for pattern, opening in ((ABSOLUTE, OPENING), (UPWARD, OPENING | {ord("/")})):
        for match in pattern.finditer(data):
            start = match.start()
            if start == 0 or data[start - 1] in opening:
                found.append((data.count(b"\n", 0, start) + 1, match.group().decode("latin-1")))
    if path.suffix == ".sdc":
        text = data.decode("latin-1")
        flagged = {number for number, _ in found}
        for match in READS.finditer(text):
            words = match.group(2).split()
            named = words[-1].strip("{}\"[]") if words else ""
            number = text.count("\n", 0, match.start()) + 1
            if number not in flagged and not (named and (root / named).is_file()):
                found.append((number, match.group(0).strip()))
    if path.name.endswith("_libraries.txt"):
        for number, line in enumerate(data.decode("latin-1").splitlines(), 1):
            words = line.split()
            if len(words) == 2 and not line.startswith("#"):
                name = words[1]
                if not name.startswith(KIT) and not (root / name).is_file():
                    found.append((number, name))
    return sorted(set(found))


def seal(args):
    out = pathlib.Path(args.out)
    if not out.is_dir():
        sys.exit(f"handoff: no set at {out}")
    (out / "MANIFEST.sha256").unlink(missing_ok=True)
    names = sorted(path for path in out.rglob("*") if path.is_file())
    faults = []
    for path in names:
        for number, text in outside_names(path, out):
            faults.append(f"{path.relative_to(out)}:{number}: {text}")
    if faults:
        print("\n".join(faults[:20]))
        sys.exit(f"handoff: {len(faults)} names of files outside the set in {out}")
    lines = [f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path.relative_to(out)}" for path in names]
    (out / "MANIFEST.sha256").write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(names)} files sealed in {out}, none names a file outside it")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    gather = commands.add_parser("collect")
    for name in ("out", "engine", "engine-views", "top", "top-views", "top-gds", "flat", "sdc"):
        gather.add_argument("--" + name, required=True)
    gather.add_argument("--extra", action="append", help="NAME=FILE, a further file of the set")
    closing = commands.add_parser("seal")
    closing.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "collect":
        collect(args)
    else:
        seal(args)


if __name__ == "__main__":
    main()
