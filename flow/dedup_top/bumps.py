#!/usr/bin/env python3
"""Supply bumps of the top as sign-off feed points, read from the M9 straps of a DEF.

Usage: bumps.py DEF [PITCH_UM]

The bumps of each net stand PITCH_UM apart (50 by default) in both
directions: on every other M9 strap of the net, and along each strap at
that pitch from half a pitch in. The lines printed are the [power] sources
of the sign-off configuration.
"""
import re
import sys


def straps(path):
    """{net: sorted x of its M9 straps, in um}, and the die height in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    found = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        for match in re.finditer(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) -?\d+ \) \( \1 -?\d+ \)", block):
            found.setdefault(net, set()).add(int(match.group(1)) / units)
    return {net: sorted(xs) for net, xs in found.items()}, (die[3] - die[1]) / units


def main(argv):
    if len(argv) < 2:
        print(__doc__, file=sys.stderr)
        return 2
    pitch = float(argv[2]) if len(argv) > 2 else 50.0
    nets, height = straps(argv[1])
    if not {"VDD", "VSS"} <= set(nets):
        print("bumps.py: no M9 straps of VDD and VSS", file=sys.stderr)
        return 1
    rows = []
    y = pitch / 2
    while y < height:
        rows.append(y)
        y += pitch
    for net in ("VDD", "VSS"):
        points = [f'["M9", {x:.3f}, {y:.3f}]' for x in nets[net][::2] for y in rows]
        print(f"sources.{net} = [{', '.join(points)}]")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
