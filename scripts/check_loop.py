#!/usr/bin/env python3
"""Hold the boundary loop's setup slack to a target.

Usage: check_loop.py REPORT --min PS

REPORT is a layout stage's boundary_loop.rpt (paths to and from the
u_chunker.u_boundary registers, slow corner, extracted wires). The worst
slack of every endpoint row must be at least PS picoseconds. A report with
no endpoint row, or a row that cannot be read, fails.
"""
import argparse
import pathlib
import re
import sys

ROW = re.compile(r"^(\S+)\s+\((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--min", type=float, required=True)
    args = parser.parse_args()

    rows = []
    for line in pathlib.Path(args.report).read_text().splitlines():
        if "(MET)" in line or "(VIOLATED)" in line:
            match = ROW.match(line.strip())
            if not match:
                sys.exit(f"check_loop: unparsed line '{line.strip()}'")
            rows.append((float(match.group(5)), match.group(1)))
    if not rows:
        sys.exit(f"check_loop: no endpoint in {args.report}")
    slack, endpoint = min(rows)
    print(f"check_loop: worst {slack:.1f} ps at {endpoint}, target at least {args.min:.1f} ps")
    if slack < args.min:
        sys.exit("check_loop: FAIL")
    print("check_loop: pass")


if __name__ == "__main__":
    main()
