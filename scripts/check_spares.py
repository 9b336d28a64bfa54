#!/usr/bin/env python3
"""Hold the spare cell groups of a DEF to the level's spares.json."""

import argparse
import json
import math
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIE)|^fakeram")


def read_lef_pins(paths):
    pins = {}
    sizes = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins, sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not block:
        sys.exit(f"check_spares: {path} has no COMPONENTS section")
    components = {}
    for entry in block.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        location = (int(place.group(2)) / units, int(place.group(3)) / units) if place else None
        components[words[1].replace("\\", "")] = (words[2], location)

    block = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not block:
        sys.exit(f"check_spares: {path} has no PINS section")
    output_pins = {}
    for entry in block.group(1).split(";"):
        entry = entry.strip()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if entry.startswith("-") and "DIRECTION OUTPUT" in entry and place:
            output_pins[entry.split()[1].replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)

    block = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not block:
        sys.exit(f"check_spares: {path} has no NETS section")
    connections = {}
    net_pins = {}
    for entry in block.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1].replace("\\", "")
        head = entry.split("+")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        net_pins[name] = pins
        for inst, pin in pins:
            connections[(inst, pin)] = name
    return components, connections, net_pins, output_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--registers-from", help="DEF whose registers set the groups, such as the frozen "
                        "layout that an ECO started from")
    parser.add_argument("--used", help="gate table of a metal fix (flow/metal/gates.tsv): the pins it names must "
                        "be on its nets, and every other spare pin stays tied or open")
    parser.add_argument("--clock-tree", action="store_true",
                        help="spare flops must be clocked by a tree buffer, as after the tree step")
    args = parser.parse_args()

    config = json.load(open(args.config))
    lef_pins, sizes = read_lef_pins(args.lef)
    components, connections, net_pins, output_pins = read_def(args.def_file)
    failures = []

    # spare pins that a metal fix uses
    used = {}
    if args.used:
        for line in open(args.used):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] in ("move", "pin"):
                continue
            pins = {}
            for word in words[1:]:
                match = re.match(r"^(\w+)=(\S+)$", word)
                if not match:
                    break
                pins[match.group(1)] = match.group(2)
            if not words[0].startswith("spare_") or not pins:
                sys.exit(f"check_spares: unreadable line in {args.used}: {line.strip()}")
            used[words[0]] = pins
        for name, pins in used.items():
            if name not in components:
                failures.append(f"{name}: used by the fix, not in the DEF")
                continue
            for pin, net in pins.items():
                if connections.get((name, pin)) != net:
                    failures.append(f"{name}/{pin}: on {connections.get((name, pin))}, the fix names {net}")

    # expected groups from the registers of each unit
    registers = {}
    places = {}
    if args.registers_from:
        counted, _, _, output_pins = read_def(args.registers_from)
    else:
        counted = components
    for name, (master, location) in counted.items():
        if name.startswith("spare_") or location is None:
            continue
        clocked = "CLK" in lef_pins.get(master, {})
        for unit in config["units"]:
            if "registers" in unit and clocked and re.search(unit["registers"], name):
                registers[unit["name"]] = registers.get(unit["name"], 0) + 1
                places.setdefault(unit["name"], []).append(location)
                break
    for name, location in output_pins.items():
        for unit in config["units"]:
            if "output_ports" in unit and re.search(unit["output_ports"], name):
                registers[unit["name"]] = registers.get(unit["name"], 0) + 1
                places.setdefault(unit["name"], []).append(location)
                break
    expected = {}
    for unit in config["units"]:
        count = registers.get(unit["name"], 0)
        if not count:
            failures.append(f"unit {unit['name']}: no registers")
            continue
        xs = [x for x, _ in places[unit["name"]]]
        ys = [y for _, y in places[unit["name"]]]
        length = max(max(xs) - min(xs), max(ys) - min(ys))
        groups = max(1, math.ceil(count / config["registers_per_group"]), math.ceil(length / config["span_um"]))
        for index in range(groups):
            expected[f"{unit['name']}_{index}"] = unit

    # spares as placed
    cells = dict(zip(config["cells"][0::2], config["cells"][1::2]))
    pattern = re.compile(r"^spare_(.+)_(tie|[A-Za-z0-9]+x\w*?)_(\d+)$")
    found = {}
    for name, (master, location) in components.items():
        if not name.startswith("spare_"):
            continue
        match = pattern.match(name)
        if not match:
            failures.append(f"{name}: not a spare group name")
            continue
        found.setdefault(match.group(1), []).append((name, master, location))
    for group in sorted(set(found) - set(expected)):
        failures.append(f"group {group}: not expected from the units' registers")

    centres = []
    inputs_per_group = sum(number * len([pin for pin, direction in lef_pins[cell].items()
                                         if direction == "INPUT" and pin != "CLK"])
                           for cell, number in cells.items())
    ties_per_group = math.ceil(inputs_per_group / config["loads_per_tie"])
    spare_count = 0
    spare_area = 0.0
    for group in sorted(expected):
        members = found.get(group, [])
        if not members:
            failures.append(f"group {group}: missing")
            continue
        masters = {}
        for name, master, location in members:
            masters[master] = masters.get(master, 0) + 1
            spare_count += 1
            spare_area += sizes.get(master, 0.0)
            if location is None:
                failures.append(f"{name}: not placed")
        wanted = dict(cells)
        wanted[config["tie_cell"]] = ties_per_group
        if masters != wanted:
            failures.append(f"group {group}: cells {masters}, expected {wanted}")
        places = [location for _, _, location in members if location]
        if not places:
            continue
        centre = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        centres.append(centre)
        spread = max(math.dist(centre, place) for place in places)
        if spread > config["group_radius_um"]:
            failures.append(f"group {group}: cells up to {spread:.1f} um from its centre "
                            f"(at most {config['group_radius_um']})")

        # ties, open outputs and clocks
        for name, master, _ in members:
            if master == config["tie_cell"]:
                continue
            for pin, direction in lef_pins[master].items():
                net = connections.get((name, pin))
                if pin in used.get(name, {}):
                    if direction == "OUTPUT" and len(net_pins.get(net, [])) < 2:
                        failures.append(f"{name}/{pin}: used by the fix, drives nothing")
                    continue
                if direction == "OUTPUT":
                    loads = [item for item in net_pins.get(net, []) if item != (name, pin)] if net else []
                    if loads:
                        failures.append(f"{name}/{pin}: output drives {len(loads)} pins")
                elif pin == "CLK":
                    drivers = [inst for inst, other in net_pins.get(net, [])
                               if other in ("Y", "GCLK") and inst != name] if net else []
                    if net is None or (net.startswith("spare_")):
                        failures.append(f"{name}/CLK: not on a clock net")
                    elif args.clock_tree and not drivers:
                        failures.append(f"{name}/CLK: net {net} has no tree buffer")
                else:
                    drivers = [inst for inst, other in net_pins.get(net, []) if other == "L"] if net else []
                    if not drivers or not drivers[0].startswith(f"spare_{group}_tie_"):
                        failures.append(f"{name}/{pin}: not tied low by its group's tie cell")

    # distance from the logic to the nearest group
    logic = [(name, location) for name, (master, location) in components.items()
             if location and not name.startswith("spare_") and not PHYSICAL.match(master)
             and master in lef_pins and not name.startswith("PHY_")]
    worst = (0.0, None)
    distances = []
    for name, location in logic:
        nearest = min((math.dist(location, centre) for centre in centres), default=math.inf)
        distances.append(nearest)
        if nearest > worst[0]:
            worst = (nearest, name)
    distances.sort()
    logic_area = sum(sizes.get(components[name][0], 0.0) for name, _ in logic)
    if worst[0] > config["max_distance_um"]:
        failures.append(f"{worst[1]} lies {worst[0]:.1f} um from the nearest group "
                        f"(at most {config['max_distance_um']})")

    print(f"check_spares: {len(found)} groups of {len(expected)} expected, {spare_count} spare cells "
          f"({100.0 * spare_count / max(1, len(logic) + spare_count):.2f}% of the cells), "
          f"{spare_area:.1f} um2 ({100.0 * spare_area / max(1e-9, logic_area + spare_area):.2f}% of the cell area)")
    if distances:
        print(f"check_spares: distance to the nearest group, median {distances[len(distances) // 2]:.1f} um, "
              f"99% {distances[int(0.99 * (len(distances) - 1))]:.1f} um, largest {worst[0]:.1f} um ({worst[1]})")
    if used:
        groups_used = {}
        for name in used:
            match = pattern.match(name)
            if match:
                groups_used.setdefault(match.group(1), []).append(name)
        for group, names in sorted(groups_used.items()):
            print(f"check_spares: fix uses {len(names)} of the {len(found.get(group, [])) - ties_per_group} "
                  f"cells of group {group}")
        print(f"check_spares: fix uses {len(used)} spare cells in {len(groups_used)} groups")
    for unit in config["units"]:
        print(f"check_spares: {unit['name']}: {registers.get(unit['name'], 0)} registers, "
              f"{sum(1 for group in expected if expected[group] is unit)} groups")
    if failures:
        for failure in failures[:30]:
            print(f"check_spares: FAIL {failure}")
        sys.exit(f"check_spares: {len(failures)} failures")
    print("check_spares: pass")


if __name__ == "__main__":
    main()
