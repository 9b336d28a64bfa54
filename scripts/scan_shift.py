#!/usr/bin/env python3
"""Chains as a netlist holds them, and the file list for the scan shift simulation of that netlist."""

import argparse
import json
import os
import re
import sys

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
PROJECT_MODELS = [
    "tb/models/fakeram7_256x32.sv",
    "tb/models/fakeram_256x128.sv",
    "tb/models/ICGx2_ASAP7_75t_L.sv",
]
FLOP_MODELS = "tb/models/asap7_flops.sv"
CLOCK_PORTS = ["core_clk", "ring_clk"]

PHYSICAL_CELL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+$")
BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER_CELL = re.compile(r"^(INV|CKINV)\w*_ASAP7")
CLOCK_GATE_CELL = re.compile(r"^ICG\w*_ASAP7")
SCAN_FLOP_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7")
LATCH_CELL = re.compile(r"^D[HL]Lx\d+_ASAP7")
PIN = re.compile(r"\.([\w$]+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
MAX_BUFFER_DEPTH = 256


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.ranges = {}
        self.instances = []
        self.loads = {}
        self.drivers = {}
        self.chains = {}
        self.flop_count = 0
        self.text = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def expand(module, expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        nets = []
        for part in expression.strip("{}").split(","):
            nets.extend(expand(module, part))
        return nets
    name = net_name(expression)
    if "[" not in name and not name.startswith("\\"):
        return module.bits(name)
    return [name]


def parse_netlist(path):
    modules = {}
    module = None
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
        if not statement:
            continue
        if statement.startswith("module "):
            name = statement.split()[1].split("(")[0]
            module = modules[name] = Module(name)
            module.text.append(statement + ";")
            continue
        if module is None:
            sys.exit(f"scan_shift: {path}: statement outside a module: {statement[:80]!r}")

        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                name = net_name(name)
                if high is not None:
                    module.ranges[name] = (int(high), int(low))
                if kind == "input":
                    module.inputs.update(module.bits(name))
                elif kind == "output":
                    module.outputs.update(module.bits(name))
            module.text.append(statement + ";")
            continue

        if statement.startswith("assign "):
            target, source = statement[len("assign "):].split("=", 1)
            instance = Instance("assign", f"assign {target.strip()}", {"A": source, "Y": target})
        else:
            header = re.match(r"^(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)$", statement, re.S)
            if not header:
                sys.exit(f"scan_shift: {path}: cannot read {statement[:80]!r}")
            cell, name, body = header.groups()
            if PHYSICAL_CELL.match(cell):
                continue
            instance = Instance(cell, name, dict(PIN.findall(body)))
        module.instances.append(instance)
        module.text.append(statement + ";")
    return modules


def connect(module, modules):
    for instance in module.instances:
        block = modules.get(instance.cell)
        pins = {}
        for pin, expression in instance.pins.items():
            nets = expand(module, expression)
            if block is not None:
                names = block.bits(pin)
                if len(names) != len(nets):
                    sys.exit(f"scan_shift: {instance.name}.{pin} has {len(nets)} nets for {len(names)} bits")
                pins.update(zip(names, nets))
            elif len(nets) == 1:
                pins[pin] = nets[0]
        instance.pins = pins
        for pin, net in pins.items():
            module.loads.setdefault(net, []).append((instance, pin))
        if instance.pins.get("Y") and (BUFFER_CELL.match(instance.cell) or INVERTER_CELL.match(instance.cell)
                                       or instance.cell == "assign"):
            module.drivers[instance.pins["Y"]] = instance
        elif instance.pins.get("GCLK") and CLOCK_GATE_CELL.match(instance.cell):
            module.drivers[instance.pins["GCLK"]] = instance


# The chain's next stop behind a net: a scan flop, a lockup latch, a
# block's scan input or a scan output port, through buffers and inverters
# that repair may have put in. Each comes with the inversions on the way.
def next_stops(module, modules, net, inversions=0, depth=0):
    stops = []
    if net in module.outputs and net.startswith("scan_out["):
        stops.append(("port", net, None, inversions))
    for instance, pin in module.loads.get(net, []):
        cell = instance.cell
        if pin == "SI" and SCAN_FLOP_CELL.match(cell):
            stops.append(("flop", instance, instance.pins.get("QN"), inversions))
        elif pin == "D" and LATCH_CELL.match(cell):
            stops.append(("latch", instance, instance.pins.get("Q"), inversions))
        elif cell in modules and pin.startswith("scan_in["):
            stops.append(("block", instance, pin, inversions))
        elif pin == "A" and depth < MAX_BUFFER_DEPTH and instance.pins.get("Y"):
            if BUFFER_CELL.match(cell) or cell == "assign":
                stops.extend(next_stops(module, modules, instance.pins["Y"], inversions, depth + 1))
            elif INVERTER_CELL.match(cell):
                stops.extend(next_stops(module, modules, instance.pins["Y"], inversions + 1, depth + 1))
    return stops


# The port behind a clock pin, through the clock tree and clock gates.
# Returns the port and whether it arrives inverted.
def clock_root(module, net):
    inverted = False
    for _ in range(64):
        if net in module.inputs:
            return net, inverted
        driver = module.drivers.get(net)
        if driver is None:
            return None, inverted
        if INVERTER_CELL.match(driver.cell):
            inverted = not inverted
        net = driver.pins.get("CLK") if CLOCK_GATE_CELL.match(driver.cell) else driver.pins.get("A")
    return None, inverted


def trace_chain(module, modules, start):
    chain = {"length": 0, "inversions": 0, "clocks": set(), "flops": [], "blocks": [], "end": None}
    net = start
    seen = set()
    while True:
        stops = next_stops(module, modules, net)
        if len(stops) != 1:
            where = ", ".join(describe(stop) for stop in stops) if stops else "nothing"
            raise ChainError(f"{start}: net {net} reaches {where}")
        kind, item, following, inversions = stops[0]
        chain["inversions"] += inversions
        if kind == "port":
            chain["end"] = item
            return chain
        if id(item) in seen:
            raise ChainError(f"{start}: loops at {item.name}")
        seen.add(id(item))
        if kind == "flop":
            root, inverted = clock_root(module, item.pins.get("CLK"))
            if root is None or inverted:
                raise ChainError(f"{start}: clock of {item.name} comes from no port, or inverted")
            chain["clocks"].add(root)
            chain["length"] += 1
            chain["inversions"] += 1
            chain["flops"].append(item.name)
        elif kind == "block":
            inner = modules[item.cell].chains.get(following)
            if inner is None:
                raise ChainError(f"{start}: {item.name}.{following} starts no chain")
            for port in inner["clocks"]:
                root, inverted = clock_root(module, item.pins.get(port))
                if root is None or inverted:
                    raise ChainError(f"{start}: {item.name}.{port} comes from no clock port, or inverted")
                chain["clocks"].add(root)
            chain["length"] += inner["length"]
            chain["inversions"] += inner["inversions"]
            chain["flops"].extend(f"{item.name}.{name}" for name in inner["flops"])
            chain["blocks"].append(f"{item.name}.{following}")
            following = item.pins.get(inner["end"])
        if not following:
            raise ChainError(f"{start}: {item.name} drives no net")
        net = following


def describe(stop):
    kind, item = stop[0], stop[1]
    return item if kind == "port" else f"{kind} {item.name}"


class ChainError(Exception):
    pass


def trace_module(module, modules):
    problems = []
    inputs = sorted((net for net in module.inputs if net.startswith("scan_in[")), key=bit_index)
    for net in inputs:
        try:
            module.chains[net] = trace_chain(module, modules, net)
        except ChainError as error:
            problems.append(f"{module.name}: {error}")
            continue
        chain = module.chains[net]
        expected = "scan_out" + net[len("scan_in"):]
        if chain["end"] != expected:
            problems.append(f"{module.name}: {net} ends at {chain['end']}, not {expected}")
        if chain["length"] == 0:
            problems.append(f"{module.name}: {net} holds no flops")
        if len(chain["clocks"]) != 1:
            problems.append(f"{module.name}: {net} runs on clocks {sorted(chain['clocks'])}")

    # Spare flops stay off the chains by design, with every input tied.
    spares = [instance for instance in module.instances
              if SCAN_FLOP_CELL.match(instance.cell) and instance.name.lstrip("\\").startswith("spare_")]
    own = sum(1 for instance in module.instances if SCAN_FLOP_CELL.match(instance.cell)) - len(spares)
    chained = sum(chain["length"] for chain in module.chains.values())
    blocks = sum(modules[instance.cell].flop_count for instance in module.instances if instance.cell in modules)
    module.flop_count = own + blocks
    if spares:
        print(f"scan_shift: {module.name}: {len(spares)} spare flops off the chains")
    if not problems and chained != own + blocks:
        problems.append(f"{module.name}: {chained} flops on chains, {own + blocks} scan flops in the netlist")
    return problems


def bit_index(net):
    return int(re.search(r"\[(\d+)\]$", net).group(1))


# The stitch's report names each chain by its scan port index.
def check_report(module, path):
    problems = []
    for record in json.load(open(path)):
        numbers = re.findall(r"\d+", str(record["name"]))
        if not numbers:
            sys.exit(f"scan_shift: no chain index in {record['name']!r} of {path}")
        index = int(numbers[-1])
        chain = module.chains.get(f"scan_in[{index}]")
        if chain is None:
            problems.append(f"{module.name}: chain {index} of {path} is missing")
            continue
        if chain["length"] != int(record["length"]):
            problems.append(f"{module.name}: chain {index} holds {chain['length']} flops, {path} says {record['length']}")
        if "clocks" in record and set(record["clocks"]) != chain["clocks"]:
            problems.append(f"{module.name}: chain {index} runs on {sorted(chain['clocks'])}, "
                            f"{path} says {record['clocks']}")
    return problems


# The kit has RVT models only. Its cells behave alike at every threshold,
# so the models are copied under the names of the thresholds in use.
# The flops and latches come from the project's own models instead. The
# kit's are built on primitives, which Verilator updates at once, so a
# flop behind a deeper branch of the clock tree took the new value.
def write_models(netlist_texts, model_dir, flop_models, out_dir):
    suffixes = set()
    for text in netlist_texts:
        suffixes.update(re.findall(r"_ASAP7_75t_(R|L|SL)\b", text))
    suffixes = sorted(suffixes)
    paths = []
    for suffix in suffixes:
        sources = [os.path.join(model_dir, name) for name in MODEL_FILES] + [flop_models]
        for source in sources:
            text = open(source).read()
            if suffix != suffixes[0]:
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            path = os.path.join(out_dir, f"{suffix}_{os.path.basename(source)}")
            with open(path, "w") as handle:
                handle.write(text)
            paths.append(path)
    return paths


def write_package(chains, path):
    indexes = sorted(chains)
    lengths = ", ".join(str(chains[index]["length"]) for index in indexes)
    inverted = ", ".join(str(chains[index]["inversions"] % 2) for index in indexes)
    clocks = ", ".join(str(CLOCK_PORTS.index(next(iter(chains[index]["clocks"])))) for index in indexes)
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py from the netlist's chains\n")
        handle.write("package scan_shift_chains;\n")
        handle.write(f"  localparam int CHAINS = {len(indexes)};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")
        handle.write(f"  localparam bit RING [CHAINS] = '{{{clocks}}};\n")
        handle.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--report", help="the level's chain report (JSON), compared with the netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a block the level instantiates")
    parser.add_argument("--block-report", action="append", default=[], help="chain report of each --block")
    parser.add_argument("--chains", type=int, required=True, help="scan_in ports of the level")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.block_report and len(args.block_report) != len(args.block):
        sys.exit("scan_shift: one --block-report for every --block")

    # netlists, the blocks first
    cell_dir = os.path.join(args.out, "cells")
    os.makedirs(cell_dir, exist_ok=True)
    modules = {}
    problems = []
    netlist_paths = []
    for index, path in enumerate(args.block + [args.netlist]):
        found = parse_netlist(path)
        if len(found) != 1:
            sys.exit(f"scan_shift: {path} holds {len(found)} modules, expected one")
        module = next(iter(found.values()))
        connect(module, modules)
        modules[module.name] = module
        problems += trace_module(module, modules)
        if index < len(args.block) and args.block_report:
            problems += check_report(module, args.block_report[index])
        elif index == len(args.block) and args.report:
            problems += check_report(module, args.report)

        # physical cells left out, to save compile time
        copy = os.path.join(args.out, f"{module.name}.v")
        with open(copy, "w") as handle:
            handle.write(f"// {path} without its fill and tap cells\n")
            handle.write("\n".join(module.text))
            handle.write("\nendmodule\n")
        module.text = []
        netlist_paths.append(copy)

    top = module
    chains = {bit_index(net): chain for net, chain in top.chains.items()}
    if not problems and sorted(chains) != list(range(args.chains)):
        problems.append(f"{top.name}: chains {sorted(chains)}, expected 0 to {args.chains - 1}")
    for index, chain in sorted(chains.items()):
        if not chain["clocks"] <= set(CLOCK_PORTS):
            problems.append(f"{top.name}: chain {index} runs on {sorted(chain['clocks'])}, not one of {CLOCK_PORTS}")
    for problem in problems:
        print(f"scan_shift: {problem}", file=sys.stderr)
    if problems:
        return 1

    # cell models, chain package and file list
    model_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    texts = [open(path).read() for path in netlist_paths]
    models = write_models(texts, model_dir, FLOP_MODELS, cell_dir)
    package = os.path.join(args.out, "scan_shift_chains.sv")
    write_package(chains, package)
    bench_dir = os.path.dirname(args.bench)
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in models + PROJECT_MODELS:
            handle.write(f"-v {path}\n")
        sources = ["rtl/dedup_pkg.sv", package] + netlist_paths
        sources += [os.path.join(bench_dir, "scan_shift_check.sv"), args.bench]
        for path in sources:
            handle.write(f"{path}\n")

    record = {
        str(index): {
            "length": chain["length"],
            "inverted": chain["inversions"] % 2,
            "clock": next(iter(chain["clocks"])),
            "first": chain["flops"][0],
            "last": chain["flops"][-1],
            "blocks": chain["blocks"],
        }
        for index, chain in sorted(chains.items())
    }
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    with open(os.path.join(args.out, "chain_order.txt"), "w") as handle:
        handle.write("# chain, position from scan_in, flop\n")
        for index, chain in sorted(chains.items()):
            for position, name in enumerate(chain["flops"]):
                handle.write(f"{index} {position} {name}\n")

    lengths = [chain["length"] for chain in chains.values()]
    inverted = sum(chain["inversions"] % 2 for chain in chains.values())
    print(f"scan_shift: {top.name}: {len(chains)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} "
          f"a chain, {inverted} inverting")
    return 0


if __name__ == "__main__":
    sys.exit(main())
