"""Bit-parallel simulation of a flat gate netlist of the kit's cells.

Register outputs, macro outputs and ports are free inputs; every other
net is evaluated from the cells' Liberty functions, many random vectors
at once (one NumPy lane a vector).
"""
import collections
import gzip
import glob
import os
import re

import numpy

SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC|fakeram)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


def cell_functions():
    functions = {}
    files = glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_*_SS_nldm_*.lib*"))
    if not files:
        raise SystemExit(f"gate_sim: no Liberty in {LIBERTY}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
                if function:
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    pins[pin.group(1)] = compile(expression, match.group(1), "eval")
            functions[match.group(1)] = pins
    return functions


def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        instances[name.lstrip("\\")] = (cell, {pin: net.lstrip("\\") for pin, net in pins.items()})
    if not instances:
        raise SystemExit(f"gate_sim: no instances in {path}")
    return instances


class Netlist:
    def __init__(self, path, functions):
        self.instances = read_netlist(path)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = [name for name, (cell, _) in self.instances.items() if SEQUENTIAL.match(cell)]
        logic = [name for name, (cell, _) in self.instances.items()
                 if not SEQUENTIAL.match(cell) and functions.get(cell)]
        unknown = sorted({cell for cell, _ in self.instances.values() if not SEQUENTIAL.match(cell)
                          and cell not in functions and not re.match(r"^(TAPCELL|FILLER|DECAP)", cell)})
        if unknown:
            raise SystemExit(f"gate_sim: no function for {', '.join(unknown[:5])}")
        members = set(logic)
        waiting = {}
        users = collections.defaultdict(list)
        for name in logic:
            count = 0
            for pin, net in self.instances[name][1].items():
                source = self.driver.get(net)
                if pin not in OUTPUTS and source and source[0] in members:
                    count += 1
                    users[source[0]].append(name)
            waiting[name] = count
        queue = collections.deque(name for name in logic if waiting[name] == 0)
        self.order = []
        while queue:
            name = queue.popleft()
            self.order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    queue.append(user)
        if len(self.order) != len(logic):
            raise SystemExit("gate_sim: combinational loop")
        self.functions = functions

    def run(self, free, lanes, rng):
        values = {}

        def value(net):
            if net not in values:
                if net in free:
                    values[net] = free[net]
                elif net == "1'b0":
                    values[net] = numpy.zeros(lanes, bool)
                elif net == "1'b1":
                    values[net] = numpy.ones(lanes, bool)
                else:
                    values[net] = rng.random(lanes) < 0.5
            return values[net]

        for name in self.order:
            cell, pins = self.instances[name]
            inputs = {pin: value(net) for pin, net in pins.items() if pin not in OUTPUTS}
            for pin, code in self.functions[cell].items():
                if pin in pins:
                    if cell.startswith("TIEHI"):
                        values[pins[pin]] = numpy.ones(lanes, bool)
                    elif cell.startswith("TIELO"):
                        values[pins[pin]] = numpy.zeros(lanes, bool)
                    else:
                        values[pins[pin]] = eval(code, {}, inputs)
        return value

    def register_outputs(self, renames=None):
        """Register name (without the synthesis suffix) to (pin, net) of its output."""
        outputs = {}
        for name in self.registers:
            cell, pins = self.instances[name]
            if cell.startswith("fakeram"):
                continue
            base = (renames or {}).get(name, name.split("$")[0])
            for pin in ("QN", "Q"):
                if pin in pins:
                    outputs[base] = (pin, pins[pin])
                    break
        return outputs
