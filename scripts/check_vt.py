#!/usr/bin/env python3
"""Count the SLVT share of the standard cells in one or more netlists."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(L|R|SL|SRAM))\s+\\?\S+\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--max-percent", type=float, default=35.0)
    args = parser.parse_args()

    counts = {}
    for path in args.netlists:
        text = open(path).read()
        found = CELL.findall(text)
        if not found:
            print(f"VT CHECK FAILED: no standard cells found in {path}")
            return 1
        for _, flavour in found:
            counts[flavour] = counts.get(flavour, 0) + 1

    total = sum(counts.values())
    share = 100.0 * counts.get("SL", 0) / total
    print(" ".join(f"{flavour}={count}" for flavour, count in sorted(counts.items())) + f" total={total}")
    print(f"slvt share {share:.1f}%, limit {args.max_percent:.1f}%")
    if share > args.max_percent:
        print("VT CHECK FAILED")
        return 1
    print("VT CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
