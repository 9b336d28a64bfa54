#!/usr/bin/env python3
"""Fail on a router violation or negative slack of a flow stage that signoff/pending does not list."""

import argparse
import pathlib
import re
import sys


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_number(path, pattern):
    if not path.exists():
        raise ValueError(f"missing report {path}")
    match = re.search(pattern, path.read_text())
    if not match:
        raise ValueError(f"no figure in {path}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--stage", default="route")
    parser.add_argument("--pending", default="signoff/pending", type=pathlib.Path)
    parser.add_argument("--setup-report", type=pathlib.Path)
    parser.add_argument("--hold-report", type=pathlib.Path)
    parser.add_argument("--clock-slew-report", type=pathlib.Path,
                        help="clock_slew_typical.rpt of the level's views (worst clock pin slew at TT)")
    # Sign-off holds every clock pin to 60 ps at the typical corner. Its
    # extraction read 2.1 ps more than the flow's at the same pin on
    # 99d5903's ECO engine (64.4 against 62.3 ps), so the flow keeps 3 ps.
    parser.add_argument("--clock-slew-limit", type=float, default=57.0,
                        help="ps at TT; sign-off's 60 ps less 3 ps for its extraction")
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    reports = args.reports
    figures = {}
    try:
        setup = args.setup_report or reports / f"{args.stage}_wns.rpt"
        hold = args.hold_report or reports / f"{args.stage}_hold.rpt"
        figures["setup"] = read_number(setup, r"worst slack max (-?[\d.]+)")
        figures["hold"] = read_number(hold, r"worst slack min (-?[\d.]+)")
        if args.stage == "route":
            drc = reports / "drc.rpt"
            if not drc.exists():
                raise ValueError(f"missing report {drc}")
            figures["drc"] = len(re.findall(r"violation type", drc.read_text()))
        if args.clock_slew_report:
            figures["clock-slew-margin"] = args.clock_slew_limit - read_number(
                args.clock_slew_report, r"worst slew (-?[\d.]+) ps")
    except ValueError as error:
        print(f"FLOW CHECK FAILED: {error}")
        return 1

    failures = []
    for item, value in figures.items():
        bad = value > 0 if item == "drc" else value < 0
        key = f"flow-{args.level}-{item}"
        if not bad:
            print(f"pass {key}: {value:g}")
        elif key in listed:
            print(f"open {key}: {value:g} (listed in {args.pending})")
        else:
            failures.append(f"{key}: {value:g}")

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("FLOW CHECK FAILED")
        return 1
    print("FLOW CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
