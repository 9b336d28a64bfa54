#!/usr/bin/env python3
"""Hold a placed DEF to the floorplan and scan targets of its level."""

import argparse
import fnmatch
import json
import re
import sys


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    block = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not block:
        raise ValueError("no COMPONENTS section")
    for entry in block.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
        elif entry.strip().startswith("-"):
            name = entry.split()[1]
            components[name.replace("\\", "")] = (entry.split()[2], None, None, None)

    pins = {}
    block = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not block:
        raise ValueError("no PINS section")
    for entry in block.group(1).split(";\n"):
        name = re.search(r"- (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name and place:
            pins[name.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
        elif name and "+ USE POWER" not in entry and "+ USE GROUND" not in entry:
            pins[name.group(1).replace("\\", "")] = None
    return die, components, pins


def edge_of(point, die, tolerance):
    x, y = point
    if abs(y - die[1]) <= tolerance:
        return "south"
    if abs(y - die[3]) <= tolerance:
        return "north"
    if abs(x - die[0]) <= tolerance:
        return "west"
    if abs(x - die[2]) <= tolerance:
        return "east"
    return "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--scan-report")
    args = parser.parse_args()

    targets = json.load(open(args.targets))
    die, components, pins = parse_def(args.def_file)
    width = die[2] - die[0]
    height = die[3] - die[1]
    failures = []
    print(f"die {width:.2f} x {height:.2f} um")

    # outline
    ratio = width / height
    low, high = targets.get("aspect", [0, 1e9])
    if not low <= ratio <= high:
        failures.append(f"aspect {ratio:.2f} outside {low} to {high}")

    # pin sides
    tolerance = targets.get("edge_tolerance_um", 1.0)
    for rule in targets["pins"]:
        matched = [name for name in pins if fnmatch.fnmatchcase(name, rule["name"])]
        if not matched:
            failures.append(f"pin rule {rule['name']} matches no pin")
        for name in matched:
            if pins[name] is None:
                failures.append(f"pin {name} is not placed")
                continue
            side = edge_of(pins[name], die, tolerance)
            if side != rule["edge"]:
                failures.append(f"pin {name} on {side}, expected {rule['edge']}")
                continue
            span = rule.get("span")
            if span:
                along = pins[name][0] - die[0] if side in ("north", "south") else pins[name][1] - die[1]
                fraction = along / (width if side in ("north", "south") else height)
                if not span[0] <= fraction <= span[1]:
                    failures.append(f"pin {name} at {fraction:.2f} of its edge, expected {span[0]} to {span[1]}")

    # macros
    for rule in targets["macros"]:
        matched = [(name, value) for name, value in components.items()
                   if fnmatch.fnmatchcase(value[0], rule["master"])]
        if len(matched) != rule["count"]:
            failures.append(f"{len(matched)} instances of {rule['master']}, expected {rule['count']}")
        for name, (master, x, y, orient) in matched:
            if x is None:
                failures.append(f"macro {name} is not placed")
                continue
            allowed = rule["orient"].get(name, rule["orient"].get("*"))
            if allowed is None:
                failures.append(f"macro {name} has no orientation rule")
                continue
            if isinstance(allowed, str):
                allowed = [allowed]
            if orient not in allowed:
                failures.append(f"macro {name} in {orient}, expected {allowed}")

    # placement of all cells
    unplaced = [name for name, value in components.items() if value[1] is None]
    if unplaced:
        failures.append(f"{len(unplaced)} unplaced components, e.g. {unplaced[0]}")

    # channels between partitions
    for rule in targets.get("channels", []):
        first = components.get(rule["between"][0])
        second = components.get(rule["between"][1])
        if not first or not second:
            failures.append(f"channel rule names a missing instance: {rule['between']}")
            continue
        gap = abs(second[1] - first[1]) - rule["width_um"]
        if gap > rule["max_um"]:
            failures.append(f"channel {rule['between']} is {gap:.2f} um, at most {rule['max_um']}")

    # scan chains
    if "scan" in targets:
        if not args.scan_report:
            failures.append("scan targets given but no scan report")
        else:
            chains = json.load(open(args.scan_report))
            if len(chains) != targets["scan"]["chains"]:
                failures.append(f"{len(chains)} scan chains, expected {targets['scan']['chains']}")
            for chain in chains:
                if chain["length"] > targets["scan"]["max_length"]:
                    failures.append(f"chain {chain['name']} has {chain['length']} flops")
                if len(set(chain["clocks"])) != 1:
                    failures.append(f"chain {chain['name']} mixes clocks {sorted(set(chain['clocks']))}")

    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} problems")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
