#!/usr/bin/env python3
"""Supply bump pads of the top as sign-off feed points, read from the M9 straps of a DEF.

Usage: bumps.py DEF [PITCH_UM]

The pads of each net stand PITCH_UM apart (50 by default) in both
directions, and VSS pads half a pitch east of VDD pads, so that the two
nets alternate along each row. A pad is 16 um square and joins every M9
strap of its net under it, so it is fed at each such strap at its centre
row and 6 um above and below. The lines printed are the [power] sources of
the sign-off configuration.
"""
import re
import sys


def straps(path):
    """{net: sorted x of its M9 straps, in um}, and the die's width and height in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    found = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        for match in re.finditer(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) -?\d+ \) \( \1 -?\d+ \)", block):
            found.setdefault(net, set()).add(int(match.group(1)) / units)
    return {net: sorted(xs) for net, xs in found.items()}, ((die[2] - die[0]) / units, (die[3] - die[1]) / units)


PAD = 16.0
PAD_ROWS = (-6.0, 0.0, 6.0)


def main(argv):
    if len(argv) < 2:
        print(__doc__, file=sys.stderr)
        return 2
    pitch = float(argv[2]) if len(argv) > 2 else 50.0
    nets, (width, height) = straps(argv[1])
    if not {"VDD", "VSS"} <= set(nets):
        print("bumps.py: no M9 straps of VDD and VSS", file=sys.stderr)
        return 1
    rows = []
    y = pitch / 2
    while y < height:
        rows.append(y)
        y += pitch
    for net, first in (("VDD", pitch / 4), ("VSS", 3 * pitch / 4)):
        points = []
        x = first
        while x < width:
            under = [strap for strap in nets[net] if abs(strap - x) <= PAD / 2]
            if not under:
                print(f"bumps.py: the {net} pad at x {x:.1f} covers no strap of its net", file=sys.stderr)
                return 1
            for y in rows:
                points += [f'["M9", {strap:.3f}, {y + row:.3f}]' for strap in under for row in PAD_ROWS]
            x += pitch
        print(f"sources.{net} = [{', '.join(points)}]")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
