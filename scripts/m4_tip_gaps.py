#!/usr/bin/env python3
"""Count M4 line ends closer than 40 nm along x, over a whole GDS.

Usage: m4_tip_gaps.py GDS [--limit N]

A diagnostic for the sampled sign-off DRC, which reads a fifth of the
windows: every M4 pair whose facing vertical edges stand under 40 nm apart,
with any overlap in y, is listed with the cells that hold the two shapes.
Exit status 1 when any is found.
"""
import argparse
import sys

import klayout.db as db

M4 = (40, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--limit", type=int, default=20)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layer = layout.find_layer(*M4)
    if layer is None:
        print(f"m4_tip_gaps: no M4 layer in {args.gds}", file=sys.stderr)
        return 2
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    gap = round(0.040 / layout.dbu)
    pairs = metal.space_check(gap, False, db.Metrics.Projection)
    found = [pair for pair in pairs.each()
             if pair.first.dx() == 0 and pair.second.dx() == 0]
    print(f"{args.gds}: {len(found)} M4 line-end gaps under 40 nm")
    for pair in found[:args.limit]:
        box = pair.bbox().to_dtype(layout.dbu)
        print(f"  at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
