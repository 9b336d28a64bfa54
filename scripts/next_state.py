#!/usr/bin/env python3
"""Compare the next state of every register of two netlists by random simulation.

Usage: next_state.py REFERENCE.v CANDIDATE.v [--rename INSTANCE=REGISTER ...]
                     [--lanes N] [--rounds N]

Both netlists get the same register states, macro outputs and port values
(scan_en and test_mode held at 0), and each register's next state (D, or
SI where SE is set; a clock gate's enable) must agree in every lane. Tags
of the index shard are made equal in half the lanes, so that hits occur.
Spare registers that are not renamed are left out. This is a quick check
ahead of the equivalence proof, not a proof.
"""
import argparse
import collections
import re
import sys

import numpy

import gate_sim


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--rename", action="append", default=[])
    parser.add_argument("--lanes", type=int, default=4096)
    parser.add_argument("--rounds", type=int, default=3)
    args = parser.parse_args()

    functions = gate_sim.cell_functions()
    renames = dict(pair.split("=", 1) for pair in args.rename)
    netlists = [gate_sim.Netlist(args.reference, functions), gate_sim.Netlist(args.candidate, functions)]
    registers = []
    for netlist, names in zip(netlists, ({}, renames)):
        table = {}
        for name in netlist.registers:
            cell, pins = netlist.instances[name]
            if cell.startswith("fakeram"):
                continue
            base = names.get(name, name).split("$")[0]
            if base.startswith("spare_"):
                continue
            table[base] = pins
        registers.append(table)
    missing = [name for name in renames if name not in netlists[1].instances]
    if missing:
        sys.exit(f"next_state: no instance {', '.join(missing)} in {args.candidate}")
    common = sorted(set(registers[0]) & set(registers[1]))
    only = [sorted(set(registers[0]) - set(registers[1])), sorted(set(registers[1]) - set(registers[0]))]
    print(f"next_state: {len(registers[0])} and {len(registers[1])} registers, {len(common)} in both")
    if only[0] or only[1]:
        sys.exit(f"next_state: registers of one netlist only: {only[0][:5]} {only[1][:5]}")

    differ = collections.Counter()
    for round_number in range(args.rounds):
        rng = numpy.random.default_rng(round_number)
        state = {name: rng.random(args.lanes) < 0.5 for name in common}
        for way in range(4):
            equal = rng.random(args.lanes) < 0.5
            for bit in range(96):
                read = f"u_shard.read_tag[{way * 96 + bit}]"
                if read in state:
                    state[read] = numpy.where(equal, state[f"u_shard.request_tag[{bit}]"], state[read])
        same_inputs = {}
        values = []
        for netlist, table in zip(netlists, registers):
            free = {}
            for name, pins in table.items():
                if "QN" in pins:
                    free[pins["QN"]] = ~state[name]
                elif "Q" in pins:
                    free[pins["Q"]] = state[name]
            for instance, (cell, pins) in netlist.instances.items():
                if cell.startswith("fakeram") and "rd_out" in pins:
                    for index, net in enumerate(pins["rd_out"].strip("{} ").split(",")):
                        key = (instance, index)
                        if key not in same_inputs:
                            same_inputs[key] = rng.random(args.lanes) < 0.5
                        free[net.strip().lstrip("\\")] = same_inputs[key]
            for net in netlist.loads:
                if net not in netlist.driver and net not in free and not net.startswith("1'b"):
                    if net in ("scan_en", "test_mode"):
                        free[net] = numpy.zeros(args.lanes, bool)
                    else:
                        key = ("port", net)
                        if key not in same_inputs:
                            same_inputs[key] = rng.random(args.lanes) < 0.5
                        free[net] = same_inputs[key]
            values.append(netlist.run(free, args.lanes, numpy.random.default_rng(1000 + round_number)))

        def next_state(value, pins):
            if "ENA" in pins:
                return value(pins["ENA"])
            data = value(pins["D"])
            if "SE" in pins:
                return numpy.where(value(pins["SE"]), value(pins["SI"]), data)
            return data

        for name in common:
            if not numpy.array_equal(next_state(values[0], registers[0][name]),
                                     next_state(values[1], registers[1][name])):
                differ[name] += 1
    if differ:
        groups = collections.Counter(re.sub(r"\[\d+\]", "[]", name) for name in differ)
        sys.exit(f"next_state: {len(differ)} registers differ: " +
                 ", ".join(f"{group} ({count})" for group, count in groups.most_common(10)))
    print(f"next_state: pass, {len(common)} registers agree over {args.rounds} x {args.lanes} random states")


if __name__ == "__main__":
    main()
