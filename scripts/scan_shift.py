#!/usr/bin/env python3
"""Cell models, file list and chain lengths for the scan shift simulation of a placed netlist."""

import argparse
import json
import os
import re
import sys

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = ["tb/models/fakeram7_256x32.sv", "tb/models/fakeram_256x128.sv"]
LOG_LINE = re.compile(r"^scan: (\S+) chain (\d+): (\d+) flops")


def chains_from_json(path):
    chains = {}
    for chain in json.load(open(path)):
        if "index" in chain:
            index = int(chain["index"])
        else:
            numbers = re.findall(r"\d+", str(chain["name"]))
            if not numbers:
                sys.exit(f"scan_shift: no chain index in {chain['name']!r} of {path}")
            index = int(numbers[-1])
        chains[index] = int(chain["length"])
    return chains


def chains_from_log(path):
    chains = {}
    for line in open(path):
        match = LOG_LINE.match(line)
        if match:
            chains[int(match.group(2))] = int(match.group(3))
    return chains


# The kit has RVT models only. Its cells behave alike at every threshold,
# so the models are copied under the names of the thresholds in use.
def write_models(netlist_text, model_dir, out_dir):
    suffixes = sorted(set(re.findall(r"_ASAP7_75t_(R|L|SL)\b", netlist_text)))
    paths = []
    for suffix in suffixes:
        for name in MODEL_FILES:
            text = open(os.path.join(model_dir, name)).read()
            if suffix != suffixes[0]:
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            path = os.path.join(out_dir, f"{suffix}_{name}")
            with open(path, "w") as handle:
                handle.write(text)
            paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="chain report (JSON), used where it exists")
    parser.add_argument("--log", help="log of the stitch, used where the report is missing")
    parser.add_argument("--chains", type=int, required=True, help="scan_in ports of the level")
    parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.report and os.path.exists(args.report):
        chains = chains_from_json(args.report)
        source = args.report
    elif args.log and os.path.exists(args.log):
        chains = chains_from_log(args.log)
        source = args.log
    else:
        sys.exit("scan_shift: neither chain report nor stitch log found")
    if sorted(chains) != list(range(args.chains)):
        sys.exit(f"scan_shift: {source} gives chains {sorted(chains)}, expected 0 to {args.chains - 1}")

    model_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    cell_dir = os.path.join(args.out, "cells")
    os.makedirs(cell_dir, exist_ok=True)
    netlist_text = open(args.netlist).read()
    models = write_models(netlist_text, model_dir, cell_dir)

    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in models:
            handle.write(f"-v {path}\n")
        for path in MACRO_MODELS:
            handle.write(f"-v {path}\n")
        handle.write("rtl/dedup_pkg.sv\n")
        handle.write(f"{args.netlist}\n")
        handle.write(f"{args.bench}\n")
        for index in sorted(chains):
            handle.write(f"+length{index}={chains[index]}\n")

    lengths = [chains[index] for index in sorted(chains)]
    print(f"scan_shift: {len(lengths)} chains from {source}, {min(lengths)} to {max(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
