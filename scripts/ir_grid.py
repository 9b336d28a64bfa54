#!/usr/bin/env python3
"""Static IR drop of a supply grid read from a DEF, from its bumps to every load."""
import argparse
import csv
import gzip
import json
import re
import sys
import time
import tomllib
from pathlib import Path

import numpy as np
from scipy import sparse
from scipy.sparse.csgraph import connected_components
from scipy.sparse.linalg import spsolve


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path.read_text()


# kit resistances

def routing_layers(tech_lef):
    """Routing layers in stack order with their minimum widths, and the cut layers."""
    routing, cuts = {}, []
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", tech_lef, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r"^\s*TYPE (\w+)", body, re.M)
        if not kind:
            continue
        if kind.group(1) == "ROUTING":
            routing[name] = float(re.search(r"^\s*WIDTH ([\d.]+)", body, re.M).group(1))
        elif kind.group(1) == "CUT":
            cuts.append(name)
    return routing, cuts


def kit_resistance(platform, overrides):
    """Ohms per square of each routing layer and ohms per cut of each via layer.

    The flow's set_layer_rc values come first. Layers they leave out take the
    extraction rules' value at minimum width. Both are in kilohms per um of a
    minimum-width wire.
    """
    platform = Path(platform)
    routing, cuts = routing_layers(read_text(platform / "lef" / "asap7_tech_1x_201209.lef"))
    setrc = read_text(platform / "setRC.tcl")
    rules = read_text(platform / "rcx_patterns.rules")
    sheet, per_cut, origin = {}, {}, {}
    for layer, value in re.findall(r"set_layer_rc -layer (\S+) -resistance (\S+)", setrc):
        sheet[layer] = float(value) * 1000 * routing[layer]
        origin[layer] = "setRC.tcl"
    for layer, value in re.findall(r"set_layer_rc -via (\S+) -resistance (\S+)", setrc):
        per_cut[layer] = float(value) * 1000
        origin[layer] = "setRC.tcl"
    names = list(routing)
    for number, width, value in re.findall(
            r"Metal (\d+) RESOVER 0\s*\nDIST count \d+ width ([\d.]+)\s*\n\S+ \S+ \S+ (\S+)", rules):
        layer = names[int(number) - 1]
        if layer not in sheet and abs(float(width) - routing[layer]) < 1e-6:
            sheet[layer] = float(value) * 1000 * routing[layer]
            origin[layer] = "rcx_patterns.rules"
    for item in overrides:
        layer, value = item.split("=")
        if layer in routing:
            sheet[layer] = float(value)
        else:
            per_cut[layer] = float(value)
        origin[layer] = "command line"
    return sheet, per_cut, origin, names, cuts


# DEF

def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        fail(f"DEF has no {name} section")
    end = text.index(f"\nEND {name}", start.end())
    return text[start.end():end]


def read_vias(text, routing, cuts):
    """{via: (bottom layer, cut layer, top layer, cuts, width of the cut array)} of the DEF's VIAS."""
    vias = {}
    for entry in section(text, "VIAS").split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = entry.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        if layers:
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            size = re.search(r"\+ CUTSIZE (\d+) (\d+)", entry)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", entry)
            span = columns * int(size.group(1)) + (columns - 1) * int(spacing.group(1)) if size and spacing else 0
            vias[name] = (layers.group(1), layers.group(2), layers.group(3), rows * columns, span)
            continue
        rects = re.findall(r"\+ RECT (\S+) ", entry)
        cut_rects = [layer for layer in rects if layer in cuts]
        metals = sorted({layer for layer in rects if layer in routing}, key=list(routing).index)
        if len(metals) != 2 or not cut_rects:
            fail(f"DEF via {name} is not understood")
        vias[name] = (metals[0], cut_rects[0], metals[1], len(cut_rects), 0)
    return vias


WIRE = re.compile(r"(?:\+ ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
VIA = re.compile(r"(?:\+ ROUTED|NEW) (\w+) 0 \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) (\w+)")


def read_special_net(text, net):
    """Wires (layer, width, shape, x1, y1, x2, y2) and vias (name, x, y) of one special net, in DEF units."""
    body = section(text, "SPECIALNETS")
    match = re.search(rf"^\s*- {net} .*?(?=^\s*- |\Z)", body, re.S | re.M)
    if not match:
        fail(f"DEF has no special net {net}")
    lines = match.group(0).strip().rstrip(";").splitlines()
    use = re.search(r"\+ USE (POWER|GROUND)", lines[0])
    if not use:
        fail(f"special net {net} has no USE POWER or GROUND")
    wires, vias = [], []
    for line in lines[1:]:
        line = line.strip().rstrip(";").strip()
        if not line:
            continue
        wire = WIRE.fullmatch(line)
        if wire:
            layer, width, shape, x1, y1, x2, y2 = wire.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            wires.append((layer, int(width), shape, int(x1), int(y1), int(x2), int(y2)))
            continue
        via = VIA.fullmatch(line)
        if via:
            vias.append((via.group(5), int(via.group(3)), int(via.group(4))))
            continue
        fail(f"unparsed line of special net {net}: {line}")
    return use.group(1), wires, vias


def read_components(text, names):
    """{name: (cell, x, y, orientation)} for the instances asked for; DEF escapes are dropped."""
    found = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
    for match in pattern.finditer(section(text, "COMPONENTS")):
        name = match.group(1).replace("\\", "")
        if name in names:
            found[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    missing = names - found.keys()
    if missing:
        fail(f"{len(missing)} loaded instances are not placed in the DEF, e.g. {sorted(missing)[0]}")
    return found


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", read_text(path), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def block_pins(lef_text, net):
    """Use of a block's supply pin, and its shapes (layer, x1, y1, x2, y2) in um."""
    match = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", lef_text, re.S | re.M)
    if not match:
        fail(f"block LEF has no pin {net}")
    use = re.search(r"^\s*USE (POWER|GROUND)", match.group(1), re.M)
    if not use:
        fail(f"block LEF pin {net} is not a supply")
    shapes, layer = [], None
    for line in match.group(1).splitlines():
        word = line.split()
        if word[:1] == ["LAYER"]:
            layer = word[1]
        elif word[:1] == ["RECT"]:
            shapes.append((layer, *map(float, word[1:5])))
    return use.group(1), shapes


def place(x, y, orientation, width, height):
    """Block coordinates to the die's, for a block whose box starts at the origin."""
    if orientation in ("FN", "S"):
        x = width - x
    if orientation in ("FS", "S"):
        y = height - y
    if orientation not in ("N", "FN", "FS", "S"):
        fail(f"orientation {orientation} is not handled")
    return x, y


# grid

class Grid:
    """Wires, points on them and resistors between points, for one net."""

    def __init__(self):
        self.wires = []
        self.keys = {}
        self.attach = []
        self.edges = []

    def add_wire(self, layer, x1, y1, x2, y2, width, ohms_per_um, kind):
        if x1 != x2 and y1 != y2:
            fail(f"{layer} wire ({x1}, {y1}) ({x2}, {y2}) is not straight")
        x1, x2 = sorted((x1, x2))
        y1, y2 = sorted((y1, y2))
        self.wires.append((layer, x1, y1, x2, y2, width, ohms_per_um, kind))

    def point(self, layer, x, y):
        key = (layer, x, y)
        if key not in self.keys:
            self.keys[key] = len(self.keys)
        return self.keys[key]

    def index(self):
        self.by_layer = {}
        for number, (layer, x1, y1, x2, y2, width, _, _) in enumerate(self.wires):
            self.by_layer.setdefault(layer, []).append(number)
        self.boxes = {}
        for layer, numbers in self.by_layer.items():
            table = np.array([self.wires[n][1:6] for n in numbers], dtype=float)
            half = table[:, 4] / 2
            self.boxes[layer] = (np.array(numbers), table[:, 0] - half, table[:, 1] - half,
                                 table[:, 2] + half, table[:, 3] + half)

    def containing(self, layer, x, y):
        if layer not in self.boxes:
            return []
        numbers, x1, y1, x2, y2 = self.boxes[layer]
        return numbers[(x1 <= x) & (x <= x2) & (y1 <= y) & (y <= y2)]

    def land(self, layer, x, y):
        """Point on every wire of the layer that holds (x, y); None if there is none."""
        wires = self.containing(layer, x, y)
        node = self.point(layer, x, y)
        for wire in wires:
            self.attach.append((wire, node, x, y))
        return node if len(wires) else None

    def join_overlaps(self):
        """A shared point where two wires of one layer touch."""
        for layer, (numbers, x1, y1, x2, y2) in self.boxes.items():
            for i in range(len(numbers) - 1):
                left = np.maximum(x1[i], x1[i + 1:])
                right = np.minimum(x2[i], x2[i + 1:])
                bottom = np.maximum(y1[i], y1[i + 1:])
                top = np.minimum(y2[i], y2[i + 1:])
                for j in np.nonzero((left <= right) & (bottom <= top))[0]:
                    x = int(round((left[j] + right[j]) / 2))
                    y = int(round((bottom[j] + top[j]) / 2))
                    node = self.point(layer, x, y)
                    self.attach.append((numbers[i], node, x, y))
                    self.attach.append((numbers[i + 1 + j], node, x, y))

    def wire_resistors(self, units):
        """Resistors between neighbouring points along each wire."""
        for number, (layer, x1, y1, x2, y2, width, ohms_per_um, kind) in enumerate(self.wires):
            self.point(layer, x1, y1)
            self.point(layer, x2, y2)
            self.attach.append((number, self.keys[(layer, x1, y1)], x1, y1))
            self.attach.append((number, self.keys[(layer, x2, y2)], x2, y2))
        table = np.array(self.attach, dtype=np.int64)
        wire, node = table[:, 0], table[:, 1]
        horizontal = np.array([w[2] == w[4] and w[1] != w[3] for w in self.wires])
        along = np.where(horizontal[wire], table[:, 2], table[:, 3])
        order = np.lexsort((along, wire))
        wire, node, along = wire[order], node[order], along[order]
        same = wire[1:] == wire[:-1]
        ohms_per_um = np.array([w[6] for w in self.wires])
        length = (along[1:] - along[:-1]) / units
        # Points that share a place on a wire are tied by a milliohm.
        ohms = np.maximum(length * ohms_per_um[wire[1:]], 1e-3)
        keep = same & (node[1:] != node[:-1])
        self.edges.append((node[:-1][keep], node[1:][keep], ohms[keep]))

    def resistor(self, first, second, ohms):
        self.edges.append((np.array([first]), np.array([second]), np.array([ohms])))


def network(grid, sources, loads):
    """Conductance matrix, and the points joined to a bump that are not bumps."""
    count = len(grid.keys)
    first = np.concatenate([e[0] for e in grid.edges])
    second = np.concatenate([e[1] for e in grid.edges])
    conductance = 1.0 / np.concatenate([e[2] for e in grid.edges])
    matrix = sparse.coo_matrix((np.concatenate([-conductance, -conductance, conductance, conductance]),
                                (np.concatenate([first, second, first, second]),
                                 np.concatenate([second, first, first, second]))), shape=(count, count)).tocsr()

    # points cut off from every bump
    links = sparse.coo_matrix((np.ones(len(first)), (first, second)), shape=(count, count))
    _, part = connected_components(links, directed=False)
    fed = np.zeros(count, bool)
    fed[np.isin(part, np.unique(part[sources]))] = True
    current = np.zeros(count)
    np.add.at(current, loads, 1.0)
    cut_off = np.nonzero(~fed & (current != 0))[0]
    if len(cut_off):
        fail(f"{len(cut_off)} loads are not connected to any bump")

    fixed = np.zeros(count, bool)
    fixed[sources] = True
    free = np.nonzero(fed & ~fixed)[0]
    return matrix, free


def analyse(grid, sources, load_nodes, load_amps):
    """Drop in volts at every point, and the current that the bumps deliver."""
    matrix, free = network(grid, sources, load_nodes)
    current = np.zeros(len(grid.keys))
    np.add.at(current, load_nodes, load_amps)
    reduced = matrix[free][:, free].tocsc()
    drop = np.zeros(len(grid.keys))
    drop[free] = spsolve(reduced, current[free])
    residual = np.linalg.norm(reduced @ drop[free] - current[free]) / max(np.linalg.norm(current[free]), 1e-30)
    if not np.all(np.isfinite(drop)) or residual > 1e-8:
        fail(f"the solve did not converge (relative residual {residual:.2e})")
    delivered = -(matrix @ drop)[sources].sum()
    if abs(delivered - load_amps.sum()) > 1e-6 * max(load_amps.sum(), 1e-9):
        fail(f"bumps deliver {delivered:.6f} A for {load_amps.sum():.6f} A of load")
    return drop, delivered


# supply

def liberty_voltage(path):
    """nom_voltage of a Liberty file, from its library header."""
    path = Path(path)
    if not path.is_file():
        fail(f"missing Liberty file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*nom_voltage\s*:\s*([-+.\deE]+)\s*;", line)
            if match:
                return float(match.group(1))
            if re.match(r"\s*cell\s*\(", line):
                break
    fail(f"{path} states no nom_voltage")


def run_supply(run):
    """Supply of the corner that a run's power step read: the nominal voltage of its Liberty files.

    Every file must state the same voltage, so a run that mixed corners fails.
    """
    script = read_text(Path(run) / "power" / "power.tcl")
    match = re.search(r"^set ::so::libs \[list (.*)\]\s*$", script, re.M)
    libraries = re.findall(r'"([^"]+)"', match.group(1)) if match else []
    if not libraries:
        fail(f"{run}/power/power.tcl names no Liberty files")
    voltages = {}
    for path in libraries:
        voltages.setdefault(liberty_voltage(path), []).append(Path(path).name)
    if len(voltages) != 1:
        fail(f"{run}/power/power.tcl reads Liberty at " +
             ", ".join(f"{volts} V ({names[0]})" for volts, names in sorted(voltages.items())))
    corner = None
    report = Path(run) / "report.json"
    if report.is_file():
        for item in json.loads(report.read_text()).get("checks", {}).get("power", {}).get("items", []):
            found = re.search(r"\bcorner (\S+)", item.get("text", ""))
            if item.get("name") == "total" and found:
                corner = found.group(1)
    return next(iter(voltages)), len(libraries), corner


# loads

def run_power(run, supply_names):
    """Watts of each instance, with the macro power that the run adds spread over the blocks."""
    table = Path(run) / "power" / "instances.tsv"
    report = json.loads(read_text(Path(run) / "report.json"))
    figures = report["figures"]
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"{run}/report.json has no {key}")
    watts, cells = {}, {}
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            watts[row["instance"]] = float(row["total_w"])
            cells[row["instance"]] = row["cell"]
    added = figures["power_mw"] / 1000 - sum(watts.values())
    if abs(added - figures["macro_power_mw"] / 1000) > 1e-3 * max(figures["power_mw"] / 1000, 1e-9):
        fail(f"{table} and report.json differ by {added * 1000:.3f} mW, not the macro power")
    if abs(added) < 1e-9:
        added = 0.0
    blocks = [name for name, cell in cells.items() if cell in supply_names]
    if added > 1e-9 and not blocks:
        fail(f"{run} adds {added * 1000:.3f} mW of macro power and no block is placed")
    for name in blocks:
        watts[name] += added / len(blocks)
    return watts, cells, figures["power_mw"] / 1000


def block_run(run, net, pin_layer, kind, supply):
    """Shares of a block's current through its pins, and its own worst drop in %."""
    shares = {}
    with open(Path(run) / "ir" / f"{net}.current.csv") as handle:
        reader = csv.reader(handle)
        next(reader)
        for layer0, x0, y0, layer1, x1, y1, amps in reader:
            if (layer0 == pin_layer) != (layer1 == pin_layer):
                x, y = (x0, y0) if layer0 == pin_layer else (x1, y1)
                shares[(float(x), float(y))] = shares.get((float(x), float(y)), 0.0) + float(amps)
    total = sum(shares.values())
    if not shares or total <= 0:
        fail(f"{run}/ir/{net}.current.csv shows no current through {pin_layer}")
    with open(Path(run) / "ir" / f"{net}.voltage.csv") as handle:
        reader = csv.DictReader(handle)
        volts = [float(row["Voltage"]) for row in reader]
    if not volts:
        fail(f"{run}/ir/{net}.voltage.csv is empty")
    own = (supply - min(volts)) if kind == "POWER" else max(volts)
    report = json.loads(read_text(Path(run) / "report.json"))["figures"]
    return {place: amps / total for place, amps in shares.items()}, 100 * own / supply, report


# check of one net

def check_net(args, text, net, sheet, per_cut, routing, vias, components, sizes, blocks, watts):
    kind, wires, placed = read_special_net(text, net)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    grid = Grid()

    def ohms_per_um(layer, width):
        if layer not in sheet:
            fail(f"no sheet resistance for {layer}")
        return sheet[layer] / (width / units)

    # rails: each M1 rail lies under an M2 rail of the same extent, joined
    # by a via array along its whole length, so the pair is one conductor
    uppers = {(w[3], w[4], w[5], w[6]): w for w in wires if w[2] == "FOLLOWPIN" and w[0] == routing[1]}
    lower = [w for w in wires if w[2] == "FOLLOWPIN" and w[0] == routing[0]]
    rail_vias = {}
    for name, x, y in placed:
        if vias[name][0] == routing[0]:
            rail_vias[(x, y)] = name
    for wire in lower:
        key = wire[3:]
        upper = uppers.get(key)
        middle = ((wire[3] + wire[5]) // 2, wire[4])
        if upper is None or middle not in rail_vias:
            fail(f"{routing[0]} rail at ({wire[3]}, {wire[4]}) has no {routing[1]} rail and via array over it")
        span = vias[rail_vias[middle]][4]
        if span < 0.95 * (wire[5] - wire[3]):
            fail(f"{routing[0]} rail at ({wire[3]}, {wire[4]}) is joined over {span} of {wire[5] - wire[3]} units")
    if len(lower) != len(uppers):
        fail(f"{len(uppers)} {routing[1]} rails for {len(lower)} {routing[0]} rails")
    for wire in wires:
        layer, width, shape, x1, y1, x2, y2 = wire
        if shape == "FOLLOWPIN" and layer == routing[0]:
            continue
        resistance = ohms_per_um(layer, width)
        if shape == "FOLLOWPIN":
            resistance = 1 / (1 / resistance + 1 / ohms_per_um(routing[0], width))
        grid.add_wire(layer, x1, y1, x2, y2, width, resistance, "rail" if shape == "FOLLOWPIN" else "strap")

    # block pins
    pin_wires = {}
    for name, (cell, x, y, orientation) in components.items():
        if cell not in blocks:
            continue
        block = blocks[cell]
        width, height = block["size"]
        for layer, bx1, by1, bx2, by2 in block["pins"][net]:
            ax, ay = place(bx1, by1, orientation, width, height)
            bx, by = place(bx2, by2, orientation, width, height)
            ax, bx = sorted((ax, bx))
            ay, by = sorted((ay, by))
            thick = min(bx - ax, by - ay)
            middle = [round((ax + bx) / 2 * units) + x, round((ay + by) / 2 * units) + y]
            if bx - ax >= by - ay:
                ends = (round(ax * units) + x, middle[1], round(bx * units) + x, middle[1])
            else:
                ends = (middle[0], round(ay * units) + y, middle[0], round(by * units) + y)
            grid.add_wire(layer, *ends, round(thick * units), ohms_per_um(layer, thick * units), "pin")
            pin_wires.setdefault(name, []).append(len(grid.wires) - 1)
    grid.index()
    grid.join_overlaps()

    # vias
    # An end on no wire still joins any other via end at the same place,
    # as in a stack whose middle layer is only the vias' own pads, so such
    # ends are counted apart from the ends that touch nothing.
    ends, bare = {}, []
    for name, x, y in placed:
        bottom, cut, top, count, _ = vias[name]
        if bottom == routing[0]:
            continue
        if cut not in per_cut:
            fail(f"no via resistance for {cut}")
        for layer in (bottom, top):
            ends[(layer, x, y)] = ends.get((layer, x, y), 0) + 1
            if grid.land(layer, x, y) is None:
                bare.append((layer, x, y))
        grid.resistor(grid.point(bottom, x, y), grid.point(top, x, y), per_cut[cut] / count)
    stacked = sum(1 for key in bare if ends[key] > 1)

    # bumps
    sources = []
    for layer, x, y in args.sources[net]:
        node = grid.land(layer, round(x * units), round(y * units))
        if node is None:
            fail(f"bump ({x}, {y}) on {layer} is on no {net} wire")
        sources.append(node)

    # loads
    load_nodes, load_amps, load_names, engine_loads = [], [], [], {}
    rail_numbers = np.array([n for n, w in enumerate(grid.wires) if w[7] == "rail"], dtype=np.int64)
    rail_x1 = np.array([grid.wires[n][1] for n in rail_numbers])
    rail_x2 = np.array([grid.wires[n][3] for n in rail_numbers])
    rail_y = np.array([grid.wires[n][2] for n in rail_numbers])
    for name, (cell, x, y, orientation) in components.items():
        amps = watts[name] / args.supply
        if cell in blocks:
            block = blocks[cell]
            width, height = block["size"]
            engine_loads[name] = []
            layer = block["pins"][net][0][0]
            if args.lump_blocks:
                centre = x + round(width * units / 2)
                lump = grid.point(layer, centre, y + round(height * units / 2))
                for wire in pin_wires[name]:
                    level = grid.wires[wire][2]
                    node = grid.point(layer, centre, level)
                    grid.attach.append((wire, node, centre, level))
                    grid.resistor(lump, node, 1e-3)
                engine_loads[name].append(len(load_nodes))
                load_nodes.append(lump)
                load_amps.append(amps)
                load_names.append(name)
                continue
            for (bx, by), share in block["shares"][net].items():
                px, py = place(bx, by, orientation, width, height)
                px, py = round(px * units) + x, round(py * units) + y
                node = grid.point(layer, px, py)
                holders = [w for w in grid.containing(layer, px, py) if w in pin_wires[name]]
                if not holders:
                    fail(f"{name} draws current at ({px / units}, {py / units}) off its {net} pins")
                for wire in grid.containing(layer, px, py):
                    grid.attach.append((wire, node, px, py))
                engine_loads[name].append(len(load_nodes))
                load_nodes.append(node)
                load_amps.append(amps * share)
                load_names.append(name)
            continue
        if amps == 0:
            continue
        if cell not in sizes:
            fail(f"no size for cell {cell}")
        width, height = sizes[cell]
        centre = x + round(width * units / 2)
        under = (rail_x1 <= centre) & (centre <= rail_x2) & (rail_y >= y) & (rail_y <= y + round(height * units))
        if not under.any():
            fail(f"{name} ({cell}) at ({x / units}, {y / units}) sits on no {net} rail")
        for wire in rail_numbers[under]:
            level = grid.wires[wire][2]
            node = grid.point(routing[1], centre, level)
            grid.attach.append((wire, node, centre, level))
            load_nodes.append(node)
            load_amps.append(amps / under.sum())
            load_names.append(name)
    grid.wire_resistors(units)

    load_nodes = np.array(load_nodes, dtype=np.int64)
    load_amps = np.array(load_amps)
    drop, delivered = analyse(grid, np.array(sources), load_nodes, load_amps)
    where = {node: key for key, node in grid.keys.items()}
    load_drop = drop[load_nodes]
    worst = int(np.argmax(load_drop)) if len(load_drop) else None
    result = {"net": net, "kind": kind, "points": len(grid.keys),
              "resistors": int(sum(len(e[0]) for e in grid.edges)), "bare_via_ends": len(bare),
              "stacked_via_ends": stacked,
              "amps": float(load_amps.sum()), "delivered": float(delivered)}
    if worst is not None:
        layer, x, y = where[int(load_nodes[worst])]
        result["top_pct"] = 100 * float(load_drop[worst]) / args.supply
        result["worst"] = (load_names[worst], layer, x / units, y / units)
    else:
        result["top_pct"], result["worst"] = 0.0, None
    if args.drops:
        with open(f"{args.drops}.{net}.csv", "w") as handle:
            handle.write("instance,layer,x,y,amps,drop_mv\n")
            for name, node, amps, value in zip(load_names, load_nodes, load_amps, load_drop):
                layer, x, y = where[int(node)]
                handle.write(f"{name},{layer},{x / units},{y / units},{amps:.4e},{value * 1000:.4f}\n")
    result["engines"] = {}
    for name, members in engine_loads.items():
        local = load_drop[members]
        best = members[int(np.argmax(local))]
        layer, x, y = where[int(load_nodes[best])]
        result["engines"][name] = (100 * float(local.max()) / args.supply, x / units, y / units,
                                   float(load_amps[members].sum()))
    return result


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--run", required=True, help="sign-off run folder of the level")
    parser.add_argument("--limits", required=True, help="limits file of the level")
    parser.add_argument("--block", action="append", default=[],
                        help="CELL=LEF,RUN,LIMITS of a hardened block placed in the level")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--resistance", action="append", default=[], help="LAYER=OHMS, per square or per cut")
    parser.add_argument("--lump-blocks", action="store_true",
                        help="draw each block's current at one point tied to its pins at the block's centre")
    parser.add_argument("--drops", help="CSV of the drop at every load")
    args = parser.parse_args(argv)
    started = time.time()

    try:
        args.supply, libraries, corner = run_supply(args.run)
        sheet, per_cut, origin, routing, cuts = kit_resistance(args.platform, args.resistance)
        config = tomllib.loads(read_text(args.config))
        nets = args.nets.split(",")
        args.sources = config.get("power", {}).get("sources", {})
        for net in nets:
            if not args.sources.get(net):
                fail(f"{args.config} lists no [power] sources for {net}")
        top_limit = tomllib.loads(read_text(args.limits))["limits"]["ir_drop_pct"]

        blocks = {}
        for item in args.block:
            cell, paths = item.split("=")
            lef, run, limits = paths.split(",")
            supply = run_supply(run)[0]
            if supply != args.supply:
                fail(f"{run} is at {supply} V and {args.run} at {args.supply} V")
            lef_text = read_text(lef)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", lef_text, re.M)
            block = {"size": (float(size.group(1)), float(size.group(2))), "pins": {}, "shares": {}, "own": {},
                     "limit": tomllib.loads(read_text(limits))["limits"]["ir_drop_pct"]}
            for net in nets:
                kind, block["pins"][net] = block_pins(lef_text, net)
                layer = block["pins"][net][0][0]
                block["shares"][net], block["own"][net], block["report"] = block_run(run, net, layer, kind, args.supply)
            reported = block["report"].get("ir_drop_pct")
            if reported is None or abs(max(block["own"].values()) - reported) > 0.01:
                fail(f"{run}: its voltage files give {max(block['own'].values()):.3f}% and its report {reported}")
            blocks[cell] = block

        watts, cells, total_watts = run_power(args.run, set(blocks))
        text = read_text(args.def_file)
        vias = read_vias(text, {layer: None for layer in routing}, cuts)
        components = read_components(text, {name for name, w in watts.items() if w > 0 or cells[name] in blocks})
        platform_lefs = sorted(Path(args.platform, "lef").glob("*.lef")) + [Path(p) for p in args.cell_lef]
        sizes = cell_sizes(platform_lefs)

        print("resistance: " + ", ".join(f"{layer} {sheet[layer]:.3f} ohm/sq ({origin[layer]})"
                                          for layer in routing if layer in sheet and layer.startswith("M")))
        print("            " + ", ".join(f"{layer} {per_cut[layer]:.1f} ohm/cut" for layer in cuts if layer in per_cut))
        print(f"power: {total_watts * 1000:.3f} mW in all, supply {args.supply} V, the nom_voltage of the "
              f"{libraries} Liberty files of the run's power step" + (f" (corner {corner})" if corner else ""))
        for name, (cell, x, y, orientation) in sorted(components.items()):
            if cell in blocks:
                scale = watts[name] / (blocks[cell]["report"]["power_mw"] / 1000)
                blocks[cell].setdefault("scale", {})[name] = scale
                print(f"  {name} {cell} {orientation}: {watts[name] * 1000:.3f} mW "
                      f"({scale:.3f} of its own run's)")

        failed = False
        for net in nets:
            result = check_net(args, text, net, sheet, per_cut, routing, vias, components, sizes, blocks, watts)
            print(f"{net}: {result['points']} points, {result['resistors']} resistors, "
                  f"{len(args.sources[net])} bumps, {result['amps']:.4f} A drawn, {result['delivered']:.4f} A "
                  f"delivered, {result['bare_via_ends']} via ends on no wire "
                  f"({result['stacked_via_ends']} on another via's end, "
                  f"{result['bare_via_ends'] - result['stacked_via_ends']} alone)")
            if result["worst"]:
                name, layer, x, y = result["worst"]
                print(f"  top     {result['top_pct']:.3f} % (at most {top_limit}) worst at {name} "
                      f"{layer} ({x:.3f}, {y:.3f})")
            if result["top_pct"] > top_limit:
                failed = True
                print(f"  FAIL {net}: top drop over {top_limit} %")
            for name, (pct, x, y, amps) in sorted(result["engines"].items()):
                cell = components[name][0]
                block = blocks[cell]
                own = block["own"][net] * block["scale"][name]
                limit = top_limit + block["limit"]
                total = pct + own
                print(f"  {name:10s} top {pct:.3f} % at ({x:.3f}, {y:.3f}), {amps:.4f} A; "
                      f"own {own:.3f} % (at most {block['limit']}); sum {total:.3f} % (at most {limit})")
                if own > block["limit"] or total > limit:
                    failed = True
                    print(f"  FAIL {net}: {name} over its limit")
        print(f"time: {time.time() - started:.0f} s")
        if failed:
            print("IR FAIL")
            return 1
        print("IR PASS")
        return 0
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"IR ERROR: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
