#!/usr/bin/env python3
"""Write the ECO's and the metal fix's design descriptions and sign-off configurations.

Usage: eco_config.py

Each ECO file is the frozen one with its sources moved to the patched copy
under build/eco/src, its layout files moved to the ECO's build folders, its
bench runs taken from eco/bench_runs.json, and a [frozen] table added. Each
metal file is the ECO's with the sources under build/metal/src, the layout
of build/dedup_engine_metal, the bench runs of eco/metal/bench_runs.json
and the tables of eco/metal/. Run it after any change to a frozen
configuration, and commit what it writes.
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


METAL_SRC = "build/metal/src/"
METAL_HEADER = "# Written by scripts/eco_config.py from {eco}; do not edit.\n"


def metal_design(level):
    eco = json.loads(pathlib.Path(f"designs/{level}_eco.json").read_text())
    text = json.dumps(eco, indent=2).replace(SRC, METAL_SRC)
    metal = json.loads(text)
    runs = pathlib.Path("eco/metal/bench_runs.json")
    if runs.exists():
        metal["bench"]["plusargs"] = json.loads(runs.read_text())["plusargs"]
    pathlib.Path(f"designs/{level}_metal.json").write_text(json.dumps(metal, indent=2) + "\n")


def without_header(path):
    return "".join(pathlib.Path(path).read_text().splitlines(True)[1:])


def metal_engine_config():
    text = without_header("signoff/dedup_engine_eco.toml")
    text = replace(text, 'name = "dedup_engine-eco"', 'name = "dedup_engine-metal"')
    text = replace(text, "designs/dedup_engine_eco.json", "designs/dedup_engine_metal.json")
    text = replace(text, 'synth = "build/dedup_engine_eco/synth/netlist.v"',
                   'synth = "build/dedup_engine_metal/synth/netlist.v"')
    text = replace(text, 'def = "build/dedup_engine_eco/final/final.def"',
                   'def = "build/dedup_engine_metal/final/final.def"')
    text = replace(text, 'gds = "build/dedup_engine_eco/final/final.gds"',
                   'gds = "build/dedup_engine_metal/final/final.gds"')
    text = text.replace(SRC, METAL_SRC)
    held = '"u_ring_node.u_config_link.held_value", "u_ring_node.u_config_link.held_answer"'
    text = replace(text, f"from = [{held}]", f"from = [{held}, \"spare_ring_node_0_SDFHx1_1\"]")
    core = 'to = ["u_ring_node.u_config_link.core_value", "u_ring_node.u_config_link.needs_config"]'
    text = replace(text, core, core[:-1] + ', "spare_index_shard_1_SDFHx1_0"]')
    frozen = re.search(r"# The ECO starts from.*?\nreason = [^\n]*\n", text, re.S)
    if not frozen:
        raise SystemExit("eco_config: no [frozen] table in the ECO engine's configuration")
    text = text[:frozen.start()] + pathlib.Path("eco/metal/dedup_engine_metal.toml").read_text() + text[frozen.end():]
    pathlib.Path("signoff/dedup_engine_metal.toml").write_text(
        METAL_HEADER.format(eco="signoff/dedup_engine_eco.toml and eco/metal/dedup_engine_metal.toml") + text)


def metal_top_config():
    text = without_header("signoff/dedup_top_eco.toml")
    text = replace(text, 'name = "dedup_top-eco"', 'name = "dedup_top-metal"')
    text = replace(text, "designs/dedup_top_eco.json", "designs/dedup_top_metal.json")
    text = text.replace("build/dedup_top_eco/", "build/dedup_top_metal/")
    text = text.replace("build/dedup_engine_eco/", "build/dedup_engine_metal/")
    text = text.replace("build/signoff/dedup_engine_eco/", "build/signoff/dedup_engine_metal/")
    text = text.replace(SRC, METAL_SRC)
    text = replace(text, "# The top's database is the frozen one; only the engine's GDS and views\n# are the ECO's.",
                   "# The top's database is the frozen one; only the engine's GDS and views\n# are the metal fix's.")
    text = replace(text, 'reason = "the ECO changes the engine master only, and the top database stays as frozen"',
                   'reason = "the metal fix changes the engine master only, and the top database stays as frozen"')
    pathlib.Path("signoff/dedup_top_metal.toml").write_text(
        METAL_HEADER.format(eco="signoff/dedup_top_eco.toml") + text)


if __name__ == "__main__":
    for level in ("dedup_engine", "dedup_top"):
        design(level)
    engine_config()
    top_config()
    for level in ("dedup_engine", "dedup_top"):
        metal_design(level)
    metal_engine_config()
    metal_top_config()
