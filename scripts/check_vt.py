#!/usr/bin/env python3
"""SLVT share of the logic cells of the engine, the top level and the whole block.

The top's netlist holds the engines as macros, so the engine's cells are
weighted by the number of engine instances found in it. Filler, decap and tap
cells are physical only and are not counted; every other standard cell is.
Masters that are not standard cells (the memories) are listed, not counted.
The check fails when the whole block's share exceeds the limit, or when a
netlist holds no logic cell or the top holds no engine instance.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(", re.M)
STD_CELL = re.compile(r"^[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def count(path, engine_module=None):
    """Return (cells per flavour, physical cells left out, engine instances, other masters)."""
    flavours, physical, engines, others = {}, 0, 0, {}
    with open(path) as handle:
        text = handle.read()
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        if engine_module is not None and master == engine_module:
            engines += 1
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        match = STD_CELL.match(master)
        if match:
            flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
        else:
            others[master] = others.get(master, 0) + 1
    return flavours, physical, engines, others


def share(flavours):
    total = sum(flavours.values())
    return total, flavours.get("SL", 0), 100.0 * flavours.get("SL", 0) / total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", required=True, help="engine final netlist")
    parser.add_argument("--top", required=True, help="top final netlist, engines as macros")
    parser.add_argument("--engine-module", default="dedup_engine")
    parser.add_argument("--engines", type=int, default=4, help="engine instances the top must hold")
    parser.add_argument("--max-percent", type=float, default=35.0)
    args = parser.parse_args()

    engine, engine_physical, _, engine_others = count(args.engine)
    top, top_physical, instances, top_others = count(args.top, args.engine_module)
    if not engine or not top:
        print(f"VT CHECK FAILED: no logic cells found in {args.engine if not engine else args.top}")
        return 1
    if instances != args.engines:
        print(f"VT CHECK FAILED: {instances} instances of {args.engine_module} in {args.top}, "
              f"expected {args.engines}")
        return 1

    for name, others in (("engine", engine_others), ("top", top_others)):
        if others:
            print(f"{name}: not standard cells, not counted: "
                  + " ".join(f"{key}={value}" for key, value in sorted(others.items())))
    whole = {key: top.get(key, 0) + instances * engine.get(key, 0) for key in set(top) | set(engine)}
    for name, flavours, physical in (("engine", engine, engine_physical), ("top", top, top_physical)):
        total, slvt, percent = share(flavours)
        detail = " ".join(f"{key}={value}" for key, value in sorted(flavours.items()))
        print(f"{name}: {detail} logic={total} slvt={slvt} ({percent:.1f}%); "
              f"filler, decap and tap cells left out: {physical}")
    total, slvt, percent = share(whole)
    print(f"whole block ({instances} engines and the top): logic={total} slvt={slvt}")
    print(f"slvt share {percent:.1f}%, limit {args.max_percent:.1f}%")
    if percent > args.max_percent:
        print("VT CHECK FAILED")
        return 1
    print("VT CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
