#!/usr/bin/env python3
"""Placed cells of a level by kind, and its repeaters and hold buffers by the units that their nets join."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# Kinds by instance name, as synthesis and the layout steps name their cells
KINDS = [
    ("spare", r"spare_"),
    ("clock tree", r"(clkbuf_|clk_)"),
    ("hold buffers", r"(operand_)?hold\d"),
    ("port buffers", r"(input|output)\d"),
    ("repeaters", r"(load_slew|rebuffer|max_length|wire|split|max_cap)\d"),
    ("tap", r"TAP_"),
]
REPEATED = ("repeaters", "hold buffers")
BUFFERS = re.compile(r"^(BUF|INV|HB)")
REGISTERS = re.compile(r"^(SDF|DFF|ICG)")
OUTPUTS = ("Y", "QN", "Q", "GCLK", "L", "H")
SEARCH_DEPTH = 12


def kind_of(instance):
    for kind, pattern in KINDS:
        if re.match(pattern, instance.name):
            return kind
    return "synthesized"


def unit_of(name):
    """The unit in a register's or tile's name: u_skid_a, gen_lane, gen_row and so on."""
    head = re.sub(r"\[\d+\]", "", name.split(".")[0])
    if head.startswith("spare_"):
        return "spares"
    return "tiles" if head == "gen_row" else head


class Graph:
    def __init__(self, module, cells):
        self.cells = cells
        self.by_name = {instance.name: instance for instance in module.instances}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        inputs = set(module.port_bits("input"))
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for bit in bits:
                    if pin in OUTPUTS or (instance.cell in cells and pin in cells[instance.cell]):
                        self.driver[bit] = instance.name
                    else:
                        self.loads[bit].append(instance.name)
        self.inputs = inputs
        self.outputs = set(module.port_bits("output"))

    def is_end(self, name):
        instance = self.by_name[name]
        return instance.cell in self.cells or bool(REGISTERS.match(instance.cell))

    def outputs_of(self, name):
        instance = self.by_name[name]
        return [bit for pin, bits in instance.pins.items() if pin in OUTPUTS for bit in bits]

    def inputs_of(self, name):
        instance = self.by_name[name]
        return [bit for pin, bits in instance.pins.items() if pin not in OUTPUTS for bit in bits]

    def ends(self, start, forward):
        """Units of the registers, tiles and ports nearest to a cell, forward or back through logic."""
        found = collections.Counter()
        seen = {start}
        todo = [start]
        for _ in range(SEARCH_DEPTH):
            following = []
            for name in todo:
                nets = self.outputs_of(name) if forward else self.inputs_of(name)
                for net in nets:
                    if forward and net in self.outputs:
                        found["port " + re.sub(r"[_\[].*", "", net)] += 1
                    if not forward and net in self.inputs:
                        found["port " + re.sub(r"[_\[].*", "", net)] += 1
                    others = self.loads.get(net, []) if forward else [self.driver[net]] if net in self.driver else []
                    for other in others:
                        if other in seen:
                            continue
                        seen.add(other)
                        if self.is_end(other):
                            found[unit_of(other)] += 1
                        else:
                            following.append(other)
            if found:
                break
            todo = following
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist of the level, without fill")
    parser.add_argument("--top", default="rodna_mxu")
    parser.add_argument("--block", action="append", default=[], help="hardened block and its output pins, as NAME:PIN,PIN")
    args = parser.parse_args()

    modules = netlist.read([args.netlist])
    if args.top not in modules:
        print(f"FAIL no module {args.top} in {args.netlist}")
        return 1
    top = modules[args.top]
    blocks = {}
    for item in args.block:
        name, _, pins = item.partition(":")
        blocks[name] = set(pins.split(",")) if pins else set()

    kinds = collections.Counter(kind_of(instance) for instance in top.instances if instance.cell not in blocks)
    total = sum(kinds.values())
    print(f"{args.top}: {total} placed cells ({sum(1 for i in top.instances if i.cell in blocks)} hardened blocks aside)")
    for kind, count in kinds.most_common():
        print(f"  {kind:<14} {count:>7}  {100.0 * count / total:5.1f}%")

    graph = Graph(top, blocks)
    for kind in REPEATED:
        classes = collections.Counter()
        for instance in top.instances:
            if kind_of(instance) != kind:
                continue
            source = graph.ends(instance.name, forward=False)
            sink = graph.ends(instance.name, forward=True)
            start = source.most_common(1)[0][0] if source else "none"
            end = sink.most_common(1)[0][0] if sink else "none"
            classes[f"{start} to {end}"] += 1
        print(f"{kind} by the units that their nets join ({sum(classes.values())}):")
        for name, count in classes.most_common():
            print(f"  {count:>7}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
