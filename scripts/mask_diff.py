#!/usr/bin/env python3
"""List the GDS layers on which two layouts of one block differ.

Usage: mask_diff.py OLD.gds NEW.gds [--top NAME] [--report FILE]

Each layer of the top cell is flattened in both files and the two are
compared by XOR. A layer is named after the kit's layer properties. The
script fails if the files have no common top cell or no layer at all.
"""
import argparse
import os
import re
import sys

import klayout.db as db


def layer_names():
    names = {}
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
    if not os.path.exists(path):
        return names
    text = open(path).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        if name and source:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name.group(1)).strip()
            names[(int(source.group(1)), int(source.group(2)))] = re.sub(r"\s+", " ", label)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top")
    parser.add_argument("--report")
    args = parser.parse_args()

    layouts = []
    for path in (args.old, args.new):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = []
    for layout, path in zip(layouts, (args.old, args.new)):
        top = layout.cell(args.top) if args.top else layout.top_cell()
        if top is None:
            sys.exit(f"mask_diff: no top cell {args.top or ''} in {path}")
        tops.append(top)
    if tops[0].name != tops[1].name:
        sys.exit(f"mask_diff: top cells differ ({tops[0].name}, {tops[1].name})")

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    if not keys:
        sys.exit("mask_diff: no layers")

    names = layer_names()
    store = db.DeepShapeStore()
    lines = []
    differ = []
    for key in sorted(keys):
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        xor = regions[0] ^ regions[1]
        area = xor.area() * layouts[0].dbu ** 2
        name = names.get(key, "")
        state = "differs" if not xor.is_empty() else "same"
        if state == "differs":
            differ.append(name or f"{key[0]}/{key[1]}")
        lines.append(f"{key[0]:>4}/{key[1]:<3} {name:<12} {state:<8} xor area {area:.4f} um2")
    lines.append(f"layers that differ: {', '.join(differ) if differ else 'none'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(f"# {args.old} against {args.new}, top cell {tops[0].name}\n" + text)


if __name__ == "__main__":
    main()
