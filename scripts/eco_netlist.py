#!/usr/bin/env python3
"""Functional ECO from a new synthesized netlist onto the frozen final netlist.

Usage: eco_netlist.py --old FINAL.v --new NETLIST.v --liberty DIR --chains CHAINS.json --def FINAL.def
                      --edits EDITS.tcl --report-out CHAINS_OUT.json [--summary FILE]

Registers are matched by name, with the suffix that synthesis appends
($_DFF_P_ and the like) left out. A register is new if only the new netlist
has it, and changed if its next-state cone reaches a new register or if
random simulation of both netlists, with the cut points as shared inputs,
gives its D input another value. The cones of new and changed registers are
copied from the new netlist and cut at register outputs, input ports,
macro outputs and clock gates, and at nets that equal a net of the old
netlist (the lane hashes, for one), which the copy then reads. The edit
script creates the copy in the database, moves the
changed registers' D pins onto it and removes the old cells that no
longer reach a load. It lists the new scan flops by chain, to be appended
to the chains' ends once they are placed.

Before the script is written, the same edits are applied to a model of
the old netlist, and every register, clock gate, macro input and output
port is compared with the new netlist by random simulation. Any
difference stops the script with exit status 1.
"""
import argparse
import gzip
import json
import pathlib
import random
import re
import sys

PHYSICAL_CELL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
# Spare cells are no part of the function: the edits neither read nor
# remove them.
SPARE_CELL = re.compile(r"^\\?spare_")
FLOP_CELL = re.compile(r"^(DFF|SDF)\w*_ASAP7")
LATCH_CELL = re.compile(r"^D[HL]Lx\w*_ASAP7")
CLOCK_GATE_CELL = re.compile(r"^ICG\w*_ASAP7")
BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER_CELL = re.compile(r"^(INV|CKINV)\w*_ASAP7")
MACRO_CELL = re.compile(r"^fakeram")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")
PIN = re.compile(r"\.([\w$]+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
MAX_CHAIN = 2000
WIDTH = 2048


# netlist reading

class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = {}
        self.read(path, library)
        self.index()

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            nets = []
            for part in expression.strip("{}").split(","):
                nets.extend(self.expand(part))
            return nets
        if expression.startswith("\\"):
            return [expression.split()[0]]
        name = re.sub(r"\s+", "", expression)
        if "[" not in name:
            return self.bits(name)
        return [name]

    def read(self, path, library):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
        inside = False
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                break
            if not statement:
                continue
            if statement.startswith("module "):
                inside = True
                continue
            if not inside:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                for name in re.split(r"\s*,\s*", names.strip()):
                    name = name.split()[0] if name.startswith("\\") else name.strip()
                    if high is not None:
                        self.ranges[name] = (int(high), int(low))
                    if kind == "input":
                        self.inputs += self.bits(name)
                    elif kind == "output":
                        self.outputs += self.bits(name)
                continue
            if statement.startswith("assign "):
                sys.exit(f"eco_netlist: {path}: assign statements are not handled")
            header = re.match(r"^(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)$", statement, re.S)
            if not header:
                sys.exit(f"eco_netlist: {path}: cannot read {statement[:80]!r}")
            cell, name, body = header.groups()
            if PHYSICAL_CELL.match(cell) or SPARE_CELL.match(name):
                continue
            pins = {}
            for pin, expression in PIN.findall(body):
                nets = self.expand(expression)
                if pin in library.buses.get(cell, {}):
                    names = library.buses[cell][pin]
                    if len(names) != len(nets):
                        sys.exit(f"eco_netlist: {name}.{pin}: {len(nets)} nets for {len(names)} bits")
                    pins.update(zip(names, nets))
                elif len(nets) == 1:
                    pins[pin] = nets[0]
            self.instances[name] = Instance(cell, name, pins)

    def index(self):
        self.driver = {}
        self.loads = {}
        for bit in self.inputs:
            self.driver[bit] = ("port", bit)
        for instance in self.instances.values():
            outputs = self.library_outputs(instance)
            for pin, net in instance.pins.items():
                if pin in outputs:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.registers = {}
        for instance in self.instances.values():
            if FLOP_CELL.match(instance.cell) or LATCH_CELL.match(instance.cell):
                self.registers[register_name(instance.name)] = instance

    def library_outputs(self, instance):
        return LIBRARY.outputs.get(instance.cell, ())


def register_name(name):
    return REGISTER_SUFFIX.sub("", name.lstrip("\\").rstrip())


def database_name(name):
    """Name in the database of a Verilog instance or net name."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


# cell functions

class Library:
    def __init__(self, folder):
        self.functions = {}
        self.outputs = {}
        self.buses = {}
        self.inputs = {}
        paths = sorted(pathlib.Path(folder).glob("asap7sc7p5t_*_TT_nldm_*.lib*"))
        paths = [path for path in paths if re.search(r"_(LVT|SLVT)_", path.name)]
        paths += sorted(pathlib.Path(folder).glob("fakeram*.lib"))
        if not paths:
            sys.exit(f"eco_netlist: no Liberty files in {folder}")
        for path in paths:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                self.read(handle.read())

    def read(self, text):
        cell = None
        group = None
        bus_types = {}
        for match in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)",
                                 text, re.S):
            bus_types[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        for line in text.splitlines():
            line = line.strip()
            found = re.match(r"^cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                self.outputs.setdefault(cell, set())
                self.inputs.setdefault(cell, [])
                continue
            if cell is None:
                continue
            found = re.match(r"^(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                group = [found.group(1), found.group(2), None]
                continue
            found = re.match(r"^bus_type\s*:\s*\"?(\w+)\"?", line)
            if found and group and group[0] == "bus":
                start, end = bus_types[found.group(1)]
                step = 1 if end >= start else -1
                high, low = max(start, end), min(start, end)
                self.buses.setdefault(cell, {})[group[1]] = [f"{group[1]}[{bit}]" for bit in range(high, low - 1, -1)]
                group[2] = "bus"
                continue
            found = re.match(r"^direction\s*:\s*(\w+)", line)
            if found and group:
                if found.group(1) == "output":
                    if group[0] == "bus":
                        self.outputs[cell].update(self.buses[cell][group[1]])
                    else:
                        self.outputs[cell].add(group[1])
                elif group[0] == "pin":
                    self.inputs[cell].append(group[1])
                continue
            found = re.match(r"^function\s*:\s*\"(.*)\"", line)
            if found and group and group[0] == "pin":
                self.functions.setdefault(cell, {})[group[1]] = found.group(1)

    def evaluator(self, cell, pin):
        text = self.functions.get(cell, {}).get(pin)
        if text is None:
            return None
        if text.strip() in ("0", "1"):
            constant = int(text.strip())
            return (), (lambda: MASK if constant else 0)
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\s+", " ", expression)
        function = eval(f"lambda {', '.join(names)}: ({expression}) & MASK", {"MASK": MASK})
        return tuple(names), function


MASK = (1 << WIDTH) - 1
LIBRARY = None


# cones and simulation

def is_cut(netlist, net):
    """Key of the cut point that drives a net, or None for a gate."""
    driver = netlist.driver.get(net)
    if driver is None:
        return "undriven:" + net
    instance, pin = driver
    if instance == "port":
        return "input:" + pin
    cell = instance.cell
    if FLOP_CELL.match(cell) or LATCH_CELL.match(cell):
        return f"register:{register_name(instance.name)}:{pin}"
    if CLOCK_GATE_CELL.match(cell):
        return f"gate:{instance.name}:{pin}"
    if MACRO_CELL.match(cell):
        return f"macro:{instance.name}:{pin}"
    if LIBRARY.evaluator(cell, pin) is None:
        sys.exit(f"eco_netlist: {netlist.path}: no function for {cell} pin {pin}")
    return None


def sinks(netlist):
    """Every checked input: register D, clock gate enables, macro inputs, output ports."""
    found = {}
    for name, instance in netlist.registers.items():
        found[f"register:{name}:D"] = instance.pins.get("D")
    for instance in netlist.instances.values():
        if CLOCK_GATE_CELL.match(instance.cell):
            for pin in ("ENA", "SE"):
                found[f"gate:{instance.name}:{pin}"] = instance.pins.get(pin)
        elif MACRO_CELL.match(instance.cell):
            for pin, net in instance.pins.items():
                if pin not in LIBRARY.outputs.get(instance.cell, ()) and pin != "clk":
                    found[f"macro:{instance.name}:{pin}"] = net
    for bit in netlist.outputs:
        if not bit.startswith("scan_out["):
            found["output:" + bit] = bit
    return {key: net for key, net in found.items() if net is not None}


def cone(netlist, nets, shared=None):
    """Gates in the fan-in of the nets, up to the cut points, and the cut keys reached.

    With shared (a function of a net), a net for which it gives an old net
    is a cut point too.
    """
    gates = {}
    cuts = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        key = is_cut(netlist, net)
        if key is not None:
            cuts.add(key)
            continue
        if shared is not None and shared(net) is not None:
            cuts.add("shared:" + net)
            continue
        instance, _ = netlist.driver[net]
        if instance.name in gates:
            continue
        gates[instance.name] = instance
        for pin, source in instance.pins.items():
            if pin not in LIBRARY.outputs.get(instance.cell, ()):
                stack.append(source)
    return gates, cuts


def forward(netlist, nets):
    """Nets that the given nets reach through gates, without passing a cut point."""
    reached = set(nets)
    stack = list(nets)
    while stack:
        net = stack.pop()
        for instance, _ in netlist.loads.get(net, []):
            for pin, output in instance.pins.items():
                if pin in LIBRARY.outputs.get(instance.cell, ()) and output not in reached \
                        and is_cut(netlist, output) is None:
                    reached.add(output)
                    stack.append(output)
    return reached


class Simulator:
    def __init__(self, netlist, seed):
        self.netlist = netlist
        self.seed = seed
        self.values = {}

    def cut_value(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(WIDTH)

    def value(self, net):
        stack = [net]
        values = self.values
        netlist = self.netlist
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = is_cut(netlist, current)
            if key is not None:
                values[current] = self.cut_value(key)
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            names, function = LIBRARY.evaluator(instance.cell, pin)
            missing = [instance.pins[name] for name in names if instance.pins[name] not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = function(*[values[instance.pins[name]] for name in names])
            stack.pop()
        return values[net]


def differing(old, new, keys, seeds):
    old_sinks = sinks(old)
    new_sinks = sinks(new)
    found = set()
    for seed in seeds:
        old_sim = Simulator(old, seed)
        new_sim = Simulator(new, seed)
        for key in keys:
            if old_sim.value(old_sinks[key]) != new_sim.value(new_sinks[key]):
                found.add(key)
    return found


class Matcher:
    """Old nets that equal nets of the new netlist, to be read instead of copying their cones.

    Nets are matched on their values under two sets of random patterns and
    on the cut points of their cones. Constant nets and nets of the clock
    trees are never matched. Among equal old nets, one that a gate other
    than a buffer drives is taken, so that hold buffers stay on their paths.
    """

    def __init__(self, old, new):
        self.old = old
        self.new = new
        self.old_sims = [Simulator(old, seed) for seed in (11, 12)]
        self.new_sims = [Simulator(new, seed) for seed in (11, 12)]
        self.table = {}
        for net, (instance, pin) in old.driver.items():
            if instance == "port" or is_cut(old, net) is not None or net.startswith("clknet"):
                continue
            value = self.old_sims[0].value(net)
            if value in (0, MASK):
                continue
            self.table.setdefault(value, []).append(net)
        for nets in self.table.values():
            nets.sort(key=lambda net: bool(BUFFER_CELL.match(old.driver[net][0].cell)))
        self.found = {}
        self.support = {}

    def cuts(self, netlist, net):
        key = (id(netlist), net)
        if key not in self.support:
            self.support[key] = cone(netlist, [net])[1]
        return self.support[key]

    def __call__(self, net):
        if net in self.found:
            return self.found[net]
        match = None
        candidates = self.table.get(self.new_sims[0].value(net), [])
        for candidate in candidates[:4]:
            if self.new_sims[1].value(net) != self.old_sims[1].value(candidate):
                continue
            if self.cuts(self.new, net) != self.cuts(self.old, candidate):
                continue
            match = candidate
            break
        self.found[net] = match
        return match


# old netlist helpers

def input_buffer_net(old, port):
    """The net that the port's input buffer drives, or the port net itself."""
    loads = old.loads.get(port, [])
    if len(loads) == 1 and BUFFER_CELL.match(loads[0][0].cell):
        return ("pin", loads[0][0].name, "Y")
    return ("port", port)


def clock_root(netlist, net):
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "port":
            return "port:" + pin
        if CLOCK_GATE_CELL.match(instance.cell):
            return "gate:" + instance.name
        if BUFFER_CELL.match(instance.cell) or INVERTER_CELL.match(instance.cell):
            net = instance.pins["A"]
            continue
        return None
    return None


def trace_chain_end(old, port):
    """Last flop of the chain behind a scan output, and the pin where the path to the port leaves the other loads.

    Buffers whose output serves only the path to the port are passed; the
    first net with other loads (repair's buffers may drive functional
    loads too) fixes the pin that the new segment takes over.
    """
    hop = ("port", port)
    net = port
    fixed = False
    outputs = set(old.outputs)
    for _ in range(256):
        driver = old.driver.get(net)
        if driver is None:
            sys.exit(f"eco_netlist: {port} is undriven")
        instance, pin = driver
        if instance == "port":
            sys.exit(f"eco_netlist: {port} is driven by an input port")
        if FLOP_CELL.match(instance.cell):
            return instance, net, hop
        if BUFFER_CELL.match(instance.cell) or INVERTER_CELL.match(instance.cell):
            if len(old.loads.get(net, [])) + (net in outputs) != 1:
                fixed = True
            if not fixed:
                hop = ("pin", instance.name, "A")
            net = instance.pins["A"]
            continue
        sys.exit(f"eco_netlist: {port} is reached from {instance.cell} {instance.name}")
    sys.exit(f"eco_netlist: {port}: chain end not found")


# the edit plan

def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_places(path):
    """Lower-left corners of the placed cells of a DEF, by Verilog-style name."""
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                found = pattern.match(line)
                if found:
                    name = found.group(1).replace("\\[", "[").replace("\\]", "]")
                    if re.search(r"[^A-Za-z0-9_]", name):
                        name = "\\" + name
                    places[name] = (int(found.group(2)), int(found.group(3)))
    return places


def plan(old, new, chains, places):
    new_registers = sorted(set(new.registers) - set(old.registers), key=natural_key)
    gone = sorted(set(old.registers) - set(new.registers))
    if gone:
        sys.exit(f"eco_netlist: registers only in the old netlist: {gone[:10]}")

    # changed registers and other inputs
    new_sinks = sinks(new)
    old_sinks = sinks(old)
    shared = sorted(set(new_sinks) & set(old_sinks))
    only_new = sorted(set(new_sinks) - set(old_sinks) - {f"register:{name}:D" for name in new_registers})
    if only_new:
        sys.exit(f"eco_netlist: inputs only in the new netlist: {only_new[:10]}")
    reached = forward(new, [new.registers[name].pins["QN"] for name in new_registers
                            if "QN" in new.registers[name].pins])
    reaching = {key for key in shared if new_sinks[key] in reached}
    simulated = differing(old, new, shared, seeds=(1, 2))
    changed = sorted(reaching | simulated, key=natural_key)
    other = [key for key in changed if not key.startswith("register:")]
    if other:
        sys.exit(f"eco_netlist: changed inputs other than registers are not handled: {other[:10]}")

    # cones to copy
    targets = [new_sinks[f"register:{name}:D"] for name in new_registers]
    targets += [new_sinks[key] for key in changed]
    matcher = Matcher(old, new)
    gates, cuts = cone(new, targets, matcher)
    for key in cuts:
        if key.startswith("undriven:"):
            sys.exit(f"eco_netlist: undriven net in a copied cone: {key}")

    # nets of the copy: cut points and shared nets map onto the database
    net_source = {}
    for net in set(targets) | {net for gate in gates.values() for net in gate.pins.values()}:
        key = is_cut(new, net)
        if key is None and matcher(net) is not None:
            driver, pin = old.driver[matcher(net)]
            net_source[net] = ("pin", driver.name, pin)
            continue
        if key is None:
            net_source[net] = ("new", "eco_" + database_name(net).lstrip("_"))
            continue
        kind, name, pin = (key.split(":", 2) + [None])[:3]
        if kind == "input":
            net_source[net] = input_buffer_net(old, name)
        elif kind == "register" and name in old.registers:
            net_source[net] = ("pin", old.registers[name].name, pin)
        elif kind == "register":
            net_source[net] = ("new", "eco_" + database_name(net).lstrip("_"))
        elif kind in ("gate", "macro"):
            if name not in old.instances:
                sys.exit(f"eco_netlist: {name} is not in the old netlist")
            net_source[net] = ("pin", name, pin)
    for name in new_registers:
        net = new.registers[name].pins.get("QN")
        if net is not None and net not in net_source:
            net_source[net] = ("new", "eco_" + database_name(net).lstrip("_"))

    # dead cells of the old cones
    changed_registers = [key.split(":")[1] for key in changed]
    loads = {net: list(pins) for net, pins in old.loads.items()}
    for name in changed_registers:
        instance = old.registers[name]
        net = instance.pins["D"]
        loads[net] = [(inst, pin) for inst, pin in loads[net] if inst is not instance]
    for source in net_source.values():
        if source[0] == "pin":
            loads.setdefault(old.instances[source[1]].pins[source[2]], []).append((None, "copy"))
    old_cone, _ = cone(old, [old.registers[name].pins["D"] for name in changed_registers])
    dead = set()
    progress = True
    while progress:
        progress = False
        for name, instance in old_cone.items():
            if name in dead:
                continue
            outputs = [net for pin, net in instance.pins.items() if pin in LIBRARY.outputs.get(instance.cell, ())]
            if any(net in old.outputs for net in outputs):
                continue
            if all(not loads.get(net) for net in outputs):
                dead.add(name)
                progress = True
                for pin, net in instance.pins.items():
                    if pin not in LIBRARY.outputs.get(instance.cell, ()):
                        loads[net] = [(inst, load) for inst, load in loads.get(net, []) if inst is not instance]

    # clocks of the new flops
    leaves = {}
    for instance in old.registers.values():
        net = instance.pins.get("CLK")
        root = clock_root(old, net)
        if root is not None:
            leaves.setdefault(root, set()).add(net)
    flop_clock = {}
    for name in new_registers:
        root = clock_root(new, new.registers[name].pins["CLK"])
        if root not in leaves:
            sys.exit(f"eco_netlist: new register {name} is clocked from {root}, which has no tree")
        flop_clock[name] = root

    # scan segments
    # Each clock's new flops go to the chains whose output lies nearest the
    # flops' old neighbours, filled up to the chain limit one after the
    # other, since the path from a segment's end to its scan output is timed
    # in functional mode too.
    segments = []
    report = [dict(record) for record in chains]
    neighbours = {}
    for name in new_registers:
        _, reached = cone(new, [new.registers[name].pins["D"]], matcher)
        for key in reached:
            if key.startswith("register:") and key.split(":")[1] in old.registers:
                neighbours.setdefault(name, []).append(old.registers[key.split(":")[1]].name)
            elif key.startswith("shared:"):
                neighbours.setdefault(name, []).append(old.driver[matcher(key[7:])][0].name)
    by_clock = {}
    for name in new_registers:
        port = flop_clock[name]
        while port.startswith("gate:"):
            port = clock_root(old, old.instances[port[5:]].pins["CLK"])
        by_clock.setdefault(port[5:], []).append(name)
    for clock, names in sorted(by_clock.items()):
        points = [places[instance] for name in names for instance in neighbours.get(name, [])
                  if instance in places]
        if not points:
            sys.exit(f"eco_netlist: the new {clock} flops have no placed neighbours")
        home = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        candidates = []
        for index, record in enumerate(report):
            if record["clocks"] != [clock]:
                continue
            chain = int(record["name"].split("_")[1])
            last, _, hop = trace_chain_end(old, f"scan_out[{chain}]")
            x, y = places[hop[1]] if hop[0] == "pin" else places[last.name]
            candidates.append((abs(x - home[0]) + abs(y - home[1]), index))
        candidates.sort()
        while names:
            if not candidates:
                sys.exit(f"eco_netlist: no room on the {clock} chains for {len(names)} flops")
            _, index = candidates.pop(0)
            room = MAX_CHAIN - report[index]["length"]
            part, names = names[:room], names[room:]
            if not part:
                continue
            chain = int(report[index]["name"].split("_")[1])
            last, last_net, hop = trace_chain_end(old, f"scan_out[{chain}]")
            segments.append({"chain": chain, "flops": part, "last": last.name, "hop": hop,
                             "enable": ("pin", last.name, "SE")})
            report[index]["length"] += len(part)
    return {
        "new_registers": new_registers, "changed": changed_registers, "gates": gates,
        "net_source": net_source, "dead": sorted(dead, key=natural_key), "flop_clock": flop_clock,
        "leaves": leaves, "segments": segments, "report": report, "targets": targets,
        "reaching": reaching, "simulated": simulated,
        "shared": sum(1 for net in net_source if matcher.found.get(net)),
    }


# the check of the plan on a model of the old netlist

def apply_to_model(old, new, edit):
    """The old netlist with the edits applied, as a new Netlist-like object."""
    model = Netlist.__new__(Netlist)
    model.path = "edited " + old.path
    model.inputs = list(old.inputs)
    model.outputs = list(old.outputs)
    model.ranges = dict(old.ranges)
    model.instances = {}

    def mapped(net):
        source = edit["net_source"][net]
        if source[0] == "new":
            return "model:" + source[1]
        if source[0] == "port":
            return source[1]
        return old.instances[source[1]].pins[source[2]]

    for name, instance in old.instances.items():
        if name in edit["dead"]:
            continue
        model.instances[name] = Instance(instance.cell, name, dict(instance.pins))
    for name in edit["changed"]:
        instance = model.instances[old.registers[name].name]
        instance.pins["D"] = mapped(new.registers[name].pins["D"])
    for name, gate in edit["gates"].items():
        pins = {}
        for pin, net in gate.pins.items():
            if pin in LIBRARY.outputs.get(gate.cell, ()) and edit["net_source"][net][0] != "new":
                pins[pin] = f"model:open:{name}:{pin}"
            else:
                pins[pin] = mapped(net)
        model.instances["model:" + name] = Instance(gate.cell, "model:" + name, pins)
    for name in edit["new_registers"]:
        register = new.registers[name]
        pins = {"D": mapped(register.pins["D"]), "CLK": register.pins["CLK"]}
        if "QN" in register.pins:
            pins["QN"] = mapped(register.pins["QN"])
        model.instances[register.name] = Instance(SCAN_FLOP, register.name, pins)
    model.index()
    return model


# the edit script

def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def write_edits(path, old, new, edit, sources):
    lines = [f"# Written by scripts/eco_netlist.py from {sources[0]} and {sources[1]}; do not edit.", ""]
    lines += [
        "set eco_block [ord::get_db_block]",
        "set eco_new_insts {}",
        "set eco_new_flops {}",
        "set eco_touched_nets {}",
        "",
        "proc eco_touch {net} {",
        "  if {$net ne \"NULL\"} { lappend ::eco_touched_nets [$net getName] }",
        "}",
        "",
        "proc eco_inst {name} {",
        "  set inst [$::eco_block findInst $name]",
        "  if {$inst eq \"NULL\"} { error \"eco: no instance $name\" }",
        "  return $inst",
        "}",
        "",
        "proc eco_iterm {inst_name pin} {",
        "  set iterm [[eco_inst $inst_name] findITerm $pin]",
        "  if {$iterm eq \"NULL\"} { error \"eco: no pin $pin on $inst_name\" }",
        "  return $iterm",
        "}",
        "",
        "# net on an existing pin, made if the pin has none",
        "proc eco_pin_net {inst_name pin} {",
        "  set iterm [eco_iterm $inst_name $pin]",
        "  set net [$iterm getNet]",
        "  if {$net eq \"NULL\"} {",
        "    set net [odb::dbNet_create $::eco_block \"eco_${inst_name}_$pin\"]",
        "    $iterm connect $net",
        "  }",
        "  return $net",
        "}",
        "",
        "proc eco_port_net {port} {",
        "  set bterm [$::eco_block findBTerm $port]",
        "  if {$bterm eq \"NULL\"} { error \"eco: no port $port\" }",
        "  return [$bterm getNet]",
        "}",
        "",
        "proc eco_connect {inst_name pin net} {",
        "  set iterm [eco_iterm $inst_name $pin]",
        "  eco_touch [$iterm getNet]",
        "  if {[$iterm getNet] ne \"NULL\"} { $iterm disconnect }",
        "  $iterm connect $net",
        "  eco_touch $net",
        "}",
        "",
    ]

    lines.append("# dead cells of the old cones")
    lines.append("foreach name [list " + tcl_list(database_name(name) for name in edit["dead"]) + "] {")
    lines += [
        "  set inst [eco_inst $name]",
        "  set outputs {}",
        "  foreach iterm [$inst getITerms] {",
        "    set net [$iterm getNet]",
        "    if {$net eq \"NULL\" || [$net getSigType] ne \"SIGNAL\"} continue",
        "    if {[$iterm isOutputSignal]} { lappend outputs $net } else { eco_touch $net }",
        "  }",
        "  odb::dbInst_destroy $inst",
        "  foreach net $outputs {",
        "    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }",
        "  }",
        "}",
        "",
    ]

    lines.append("# cells of the new cones")
    lines.append("set cells {")
    for name in sorted(edit["gates"], key=natural_key):
        gate = edit["gates"][name]
        lines.append(f"  {{eco_{database_name(name).lstrip('_')}}} {gate.cell}")
    lines += [
        "}",
        "foreach {name master} $cells {",
        "  set inst [odb::dbInst_create $eco_block [[ord::get_db] findMaster $master] $name]",
        "  if {$inst eq \"NULL\"} { error \"eco: cannot make $name\" }",
        "  lappend eco_new_insts $inst",
        "}",
        "",
        "# new scan flops",
        "set flops {",
    ]
    for name in edit["new_registers"]:
        register = new.registers[name]
        lines.append(f"  {{{database_name(register.name)}}} {{{edit['flop_clock'][name]}}}")
    lines += [
        "}",
        "foreach {name clock} $flops {",
        f"  set inst [odb::dbInst_create $eco_block [[ord::get_db] findMaster {SCAN_FLOP}] $name]",
        "  if {$inst eq \"NULL\"} { error \"eco: cannot make $name\" }",
        "  lappend eco_new_insts $inst",
        "  lappend eco_new_flops $inst $clock",
        "}",
        "",
        "# nets of the copy",
    ]
    new_nets = sorted({source[1] for source in edit["net_source"].values() if source[0] == "new"}, key=natural_key)
    lines.append("foreach name [list " + tcl_list(new_nets) + "] {")
    lines += ["  set eco_net($name) [odb::dbNet_create $eco_block $name]", "}", ""]

    def net_ref(net):
        source = edit["net_source"][net]
        if source[0] == "new":
            return f"$eco_net({source[1]})"
        if source[0] == "port":
            return f"[eco_port_net {{{source[1]}}}]"
        return f"[eco_pin_net {{{database_name(source[1])}}} {source[2]}]"

    lines.append("# pins of the copy")
    for name in sorted(edit["gates"], key=natural_key):
        gate = edit["gates"][name]
        for pin, net in sorted(gate.pins.items()):
            # A second output (a full adder's carry, say) whose net the
            # old netlist already drives stays open.
            if pin in LIBRARY.outputs.get(gate.cell, ()) and edit["net_source"][net][0] != "new":
                continue
            lines.append(f"eco_connect {{eco_{database_name(name).lstrip('_')}}} {pin} {net_ref(net)}")
    for name in edit["new_registers"]:
        register = new.registers[name]
        for pin in ("D", "QN"):
            if pin in register.pins:
                lines.append(f"eco_connect {{{database_name(register.name)}}} {pin} {net_ref(register.pins[pin])}")
    lines.append("")

    lines.append("# changed registers take the new next state")
    for name in edit["changed"]:
        lines.append(f"eco_connect {{{database_name(old.registers[name].name)}}} D "
                     f"{net_ref(new.registers[name].pins['D'])}")
    lines.append("")

    lines.append("# scan segments: chain, its last flop, the pin or port after it, new flops")
    lines.append("set eco_segments {}")
    for segment in edit["segments"]:
        hop = segment["hop"]
        after = f"pin {{{database_name(hop[1])}}} {hop[2]}" if hop[0] == "pin" else f"port {{{hop[1]}}} {{}}"
        flops = tcl_list(database_name(new.registers[name].name) for name in segment["flops"])
        lines.append(f"lappend eco_segments [list {segment['chain']} {{{database_name(segment['last'])}}} "
                     f"{after} [list {flops}]]")
    lines.append("")

    lines.append("# leaf nets of each clock tree")
    for root in sorted({edit["flop_clock"][name] for name in edit["new_registers"]}):
        nets = sorted(database_name(net) for net in edit["leaves"][root])
        lines.append(f"array set eco_clock_leaves [list {{{root}}} [list {tcl_list(nets)}]]")
    lines.append("")
    lines.append("set eco_touched_nets [lsort -unique $eco_touched_nets]")
    lines.append(f"puts \"eco: [llength $eco_new_insts] cells added, {len(edit['dead'])} removed, "
                 f"{len(edit['changed'])} registers changed\"")
    pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    global LIBRARY
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the old netlist's placed DEF")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report-out", required=True)
    parser.add_argument("--summary")
    args = parser.parse_args()
    sys.setrecursionlimit(10000)

    LIBRARY = Library(args.liberty)
    old = Netlist(args.old, LIBRARY)
    new = Netlist(args.new, LIBRARY)
    chains = json.loads(pathlib.Path(args.chains).read_text())
    edit = plan(old, new, chains, read_places(args.def_file))

    # the edited old netlist must equal the new one at every input
    model = apply_to_model(old, new, edit)
    keys = sorted(set(sinks(new)) & set(sinks(model)))
    missing = sorted(set(sinks(new)) - set(sinks(model)))
    wrong = differing(model, new, keys, seeds=(3, 4))
    summary = [
        f"registers: {len(old.registers)} old, {len(new.registers)} new",
        f"new registers: {len(edit['new_registers'])}",
        f"changed registers: {len(edit['changed'])} ({len(edit['reaching'])} reach a new register, "
        f"{len(edit['simulated'])} differ in simulation)",
        f"cells copied: {len(edit['gates'])}, cells removed: {len(edit['dead'])}, "
        f"old nets read by the copy: {edit['shared']}",
        f"checked inputs: {len(keys)}, differing after the edits: {len(wrong)}, missing: {len(missing)}",
    ]
    for segment in edit["segments"]:
        summary.append(f"scan_{segment['chain']}: {len(segment['flops'])} flops appended")
    summary.append("changed: " + " ".join(edit["changed"]))
    groups = {}
    for name in edit["changed"]:
        groups.setdefault(re.sub(r"\[\d+\]", "[*]", name), 0)
        groups[re.sub(r"\[\d+\]", "[*]", name)] += 1
    summary.append("changed groups: " + ", ".join(f"{name} ({count})" for name, count in sorted(groups.items())))
    print("\n".join(summary))
    if args.summary:
        pathlib.Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.summary).write_text("\n".join(summary) + "\n")
    if wrong or missing:
        for key in sorted(wrong | set(missing), key=natural_key)[:20]:
            print(f"eco_netlist: {key} differs after the edits", file=sys.stderr)
        sys.exit(1)

    write_edits(args.edits, old, new, edit, (args.old, args.new))
    pathlib.Path(args.report_out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.report_out).write_text(
        "[\n  " + ",\n  ".join(json.dumps(record) for record in edit["report"]) + "\n]\n")


if __name__ == "__main__":
    main()
