#!/usr/bin/env python3
"""Collect the hand-off views of one design (frozen or ECO) into a folder.

Usage: handoff.py --out DIR --engine DIR --engine-views DIR --top DIR --top-views DIR --top-gds GDS
                  --flat DIR

Every file is copied under its hand-off name, and MANIFEST.sha256 lists
each with its SHA-256. A missing input fails, so a hand-off is never
partial.
"""
import argparse
import hashlib
import pathlib
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    for name in ("out", "engine", "engine-views", "top", "top-views", "top-gds", "flat"):
        parser.add_argument("--" + name, required=True)
    args = parser.parse_args()

    engine = pathlib.Path(args.engine)
    engine_views = pathlib.Path(args.engine_views)
    top = pathlib.Path(args.top)
    top_views = pathlib.Path(args.top_views)
    flat = pathlib.Path(args.flat) / "reports"

    files = {
        "gds/dedup_top.gds": pathlib.Path(args.top_gds),
        "gds/dedup_engine.gds": engine / "final/final.gds",
        "lef/dedup_engine.lef": engine_views / "dedup_engine.lef",
        "lef/dedup_top.lef": top_views / "dedup_top.lef",
        "netlist/dedup_engine.v": engine / "final/final.v",
        "netlist/dedup_top.v": top / "final/final.v",
        "spef/dedup_engine.spef": engine / "final/final.spef",
        "spef/dedup_top.spef": top / "final/final.spef",
        "sdc/dedup_engine.func.sdc": pathlib.Path("constraints/dedup_engine.func.sdc"),
        "sdc/dedup_engine.shift.sdc": pathlib.Path("constraints/dedup_engine.shift.sdc"),
        "sdc/dedup_top.func.sdc": pathlib.Path("constraints/dedup_top.func.sdc"),
        "sdc/dedup_top.shift.sdc": pathlib.Path("constraints/dedup_top.shift.sdc"),
        "doc/engine_budgets.rst": pathlib.Path("doc/engine_budgets.rst"),
        "doc/integration.rst": pathlib.Path("doc/integration.rst"),
        "doc/interface.rst": pathlib.Path("doc/interface.rst"),
    }
    for corner in ("slow", "typical", "fast"):
        files[f"lib/dedup_engine_{corner}.lib"] = engine_views / f"dedup_engine_{corner}.lib"
        files[f"lib/dedup_top_{corner}.lib"] = top_views / f"dedup_top_{corner}.lib"
    for name in ("setup.rpt", "hold.rpt", "setup_paths_SS.rpt", "hold_paths_FF.rpt", "tns_SS.rpt", "tns_FF.rpt",
                 "boundary_skew_SS.rpt", "boundary_skew_FF.rpt",
                 "boundary_setup_to_engines_SS.rpt", "boundary_setup_from_engines_SS.rpt",
                 "boundary_hold_to_engines_FF.rpt", "boundary_hold_from_engines_FF.rpt"):
        files[f"flat_timing/{name}"] = flat / name

    missing = [str(source) for source in files.values() if not source.is_file()]
    if missing:
        sys.exit("handoff: missing " + ", ".join(missing))

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    lines = []
    for name, source in sorted(files.items()):
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        digest = hashlib.sha256(target.read_bytes()).hexdigest()
        lines.append(f"{digest}  {name}")
    (out / "MANIFEST.sha256").write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(files)} files in {out}")


if __name__ == "__main__":
    main()
