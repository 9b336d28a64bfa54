#!/usr/bin/env python3
"""Write the ECO's design descriptions and sign-off configurations.

Usage: eco_config.py

Each ECO file is the frozen one with its sources moved to the patched copy
under build/eco/src, its layout files moved to the ECO's build folders, its
bench runs taken from eco/bench_runs.json, and a [frozen] table added. Run
it after any change to a frozen configuration, and commit what it writes.
"""
import json
import pathlib
import re

SRC = "build/eco/src/"
HEADER = "# Written by scripts/eco_config.py from {frozen}; do not edit.\n"


def design(level):
    frozen = json.loads(pathlib.Path(f"designs/{level}.json").read_text())
    runs = json.loads(pathlib.Path("eco/bench_runs.json").read_text())
    eco = dict(frozen)
    eco["files"] = [SRC + name for name in frozen["files"]]
    bench = dict(frozen["bench"])
    bench["files"] = [SRC + name for name in bench["files"]]
    bench["inc"] = [SRC + name for name in bench["inc"]]
    bench["plusargs"] = runs["plusargs"]
    eco["bench"] = bench
    pathlib.Path(f"designs/{level}_eco.json").write_text(json.dumps(eco, indent=2) + "\n")


def replace(text, old, new):
    if old not in text:
        raise SystemExit(f"eco_config: '{old}' not found")
    return text.replace(old, new)


def engine_config():
    text = pathlib.Path("signoff/dedup_engine.toml").read_text()
    text = replace(text, 'design = "designs/dedup_engine.json"',
                   'name = "dedup_engine-eco"\ndesign = "designs/dedup_engine_eco.json"')
    text = replace(text, 'synth = "build/dedup_engine/synth/netlist.v"',
                   'synth = "build/dedup_engine_eco/synth/netlist.v"')
    text = replace(text, 'def = "build/dedup_engine/final/final.def"',
                   'def = "build/dedup_engine_eco/final/final.def"')
    text = replace(text, 'gds = "build/dedup_engine/final/final.gds"',
                   'gds = "build/dedup_engine_eco/final/final.gds"')
    text = re.sub(r'model = \["tb/models/', f'model = ["{SRC}tb/models/', text)
    text += pathlib.Path("eco/dedup_engine_eco.toml").read_text()
    pathlib.Path("signoff/dedup_engine_eco.toml").write_text(
        HEADER.format(frozen="signoff/dedup_engine.toml and eco/dedup_engine_eco.toml") + text)


def top_config():
    text = pathlib.Path("signoff/dedup_top.toml").read_text()
    text = replace(text, 'design = "designs/dedup_top.json"',
                   'name = "dedup_top-eco"\ndesign = "designs/dedup_top_eco.json"')
    text = replace(text, 'def = "build/dedup_top/final/final.def"',
                   'def = "build/dedup_top_eco/final/final.def"')
    text = replace(text, 'gds = "build/dedup_top/final/final.gds"',
                   'gds = "build/dedup_top_eco/final/final.gds"')
    text = replace(text, 'lef = "build/dedup_engine/views/dedup_engine.lef"',
                   'lef = "build/dedup_engine_eco/views/dedup_engine.lef"')
    text = replace(text, 'gds = "build/dedup_engine/final/final.gds"',
                   'gds = "build/dedup_engine_eco/final/final.gds"\n'
                   'report = "build/signoff/dedup_engine_eco/report.json"')
    text = text.replace("build/dedup_engine/views/dedup_engine_", "build/dedup_engine_eco/views/dedup_engine_")
    text = re.sub(r'model = \["tb/models/', f'model = ["{SRC}tb/models/', text)
    text += pathlib.Path("eco/dedup_top_eco.toml").read_text()
    pathlib.Path("signoff/dedup_top_eco.toml").write_text(
        HEADER.format(frozen="signoff/dedup_top.toml and eco/dedup_top_eco.toml") + text)


if __name__ == "__main__":
    for level in ("dedup_engine", "dedup_top"):
        design(level)
    engine_config()
    top_config()
