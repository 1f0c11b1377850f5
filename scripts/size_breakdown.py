#!/usr/bin/env python3
"""Placed cells of a level by kind, its repeaters and hold buffers by the units
that their nets join, and the largest of these classes in detail."""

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
    ("hold buffers", r"((operand_)?(hold|delay)|hold_fix)\d"),
    ("port buffers", r"(input|output)\d"),
    ("repeaters", r"(load_slew|rebuffer|max_length|wire|split|max_cap)\d"),
    ("tap", r"TAP_"),
]
REPEATED = ("repeaters", "hold buffers")
BUFFERS = re.compile(r"^(BUF|INV|HB)")
REGISTERS = re.compile(r"^(SDF|DFF|ICG)")
OUTPUTS = ("Y", "QN", "Q", "GCLK", "L", "H")
SEARCH_DEPTH = 12

# Steps by instance name prefix, as the layout steps name the cells they insert
STEPS = {
    "rebuffer": "timing-driven placement and setup repair",
    "load_slew": "design repair, slew at the loads",
    "max_length": "design repair, wire length",
    "max_cap": "design repair, capacitance",
    "wire": "design repair, slew along a wire",
    "split": "design repair, fanout",
    "hold": "hold repair",
    "hold_fix": "final stage, endpoints that sign-off read short",
    "operand_hold": "planned buffer of the operand inputs",
    "operand_delay": "planned delay cell of the operand inputs",
}

# Routing in the DEF
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
NET_PROPERTIES = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT")
WIRING = ("ROUTED", "FIXED", "COVER")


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


class DefError(Exception):
    pass


def step_of(name):
    return re.match(r"\D+", name).group()


def drive_of(cell):
    """Drive strength in a kit cell's name: 2 for BUFx2, 0.67 for HB1xp67."""
    match = re.search(r"x(\d*)(?:p(\d+))?", cell.split("_")[0])
    return float(f"{match.group(1) or 0}.{match.group(2) or 0}") if match else 0.0


def classify(graph, top, kind):
    """Instances of a kind by the units that their nets join."""
    classes = collections.defaultdict(list)
    for instance in top.instances:
        if kind_of(instance) != kind:
            continue
        source = graph.ends(instance.name, forward=False)
        sink = graph.ends(instance.name, forward=True)
        start = source.most_common(1)[0][0] if source else "none"
        end = sink.most_common(1)[0][0] if sink else "none"
        classes[f"{start} to {end}"].append(instance)
    return classes


def root_net(graph, name):
    """Net that the chain of inserted buffers through a cell starts from."""
    seen = set()
    while name not in seen:
        seen.add(name)
        nets = graph.inputs_of(name)
        if len(nets) != 1:
            raise netlist.NetlistError(f"{name} has {len(nets)} inputs, not a buffer")
        net = nets[0]
        driver = graph.driver.get(net)
        if driver is None or kind_of(graph.by_name[driver]) not in REPEATED:
            return net
        name = driver
    raise netlist.NetlistError(f"buffers in a loop through {name}")


def chains_of(graph, instances):
    """Nets of each chain of a class, by the chain's root net."""
    chains = collections.defaultdict(lambda: {"cells": 0, "nets": set()})
    for instance in instances:
        chain = chains[root_net(graph, instance.name)]
        chain["cells"] += 1
        chain["nets"].update(graph.inputs_of(instance.name) + graph.outputs_of(instance.name))
    return chains


def read_connections(words):
    at = 0
    while at < len(words):
        if words[at] == "(" and words[at + 3] == ")":
            at += 4
        elif words[at] == "+" and words[at + 1] in NET_PROPERTIES:
            at += 3
        else:
            raise ValueError(f"unexpected '{words[at]}'")


def read_wire(words):
    """Layer and length of one routing statement, in DEF units."""
    layer = words[0]
    at = 2 if words[1] == "TAPER" else 3 if words[1] == "TAPERRULE" else 1
    length = 0
    previous = None
    while at < len(words):
        if words[at] == "(":
            if ")" not in words[at:]:
                raise ValueError("point not closed")
            end = words.index(")", at)
            x, y, *extension = words[at + 1:end]
            if len(extension) > 1:
                raise ValueError("point of more than three values")
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                if point[0] != previous[0] and point[1] != previous[1]:
                    raise ValueError("diagonal wire")
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
            at = end + 1
        elif previous and re.fullmatch(r"RECT \( (-?\d+ ){4}\)", " ".join(words[at:at + 7])):
            at += 7
        elif previous and at == len(words) - 1:
            # A via may only end the statement, because a wire after it
            # would lie on the via's other layer.
            break
        else:
            raise ValueError(f"unexpected '{words[at]}'")
    return layer, length


def routed_lengths(path, wanted):
    """Routed wire length by layer, in microns, of the wanted nets of a DEF."""
    lengths = {}
    units = None
    declared = None
    found = 0
    net = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            try:
                if declared is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[:1] == ["NETS"]:
                        declared = int(words[1])
                    continue
                if words == ["END", "NETS"]:
                    break
                if not words:
                    continue

                closed = words[-1] == ";"
                if closed:
                    words = words[:-1]
                if words[0] == "-" and net is None:
                    net = words[1].replace("\\", "")
                    found += 1
                    if net in wanted:
                        lengths[net] = collections.Counter()
                    read_connections(words[2:])
                elif net is None:
                    raise ValueError("outside a net")
                elif words[0] == "NEW" or words[0] == "+" and words[1] in WIRING:
                    layer, length = read_wire(words[1:] if words[0] == "NEW" else words[2:])
                    if net in lengths:
                        lengths[net][layer] += length
                else:
                    read_connections(words)
                if closed:
                    net = None
            except (ValueError, IndexError) as error:
                raise DefError(f"{path} line {number}: cannot read '{line.strip()[:100]}' ({error})")
        else:
            raise DefError(f"{path}: {'no END NETS' if declared is not None else 'no NETS section'}")

    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS ahead of NETS")
    if net is not None:
        raise DefError(f"{path}: net {net} not closed at END NETS")
    if found != declared:
        raise DefError(f"{path}: {found} nets read, {declared} declared")
    missing = wanted - lengths.keys()
    if missing:
        raise DefError(f"{path}: {len(missing)} nets of the netlist missing, {sorted(missing)[0]} the first")
    return {name: {layer: length / units for layer, length in layers.items()} for name, layers in lengths.items()}


def print_detail(kind, name, instances, chains, lengths):
    print(f"{kind}: {name} ({len(instances)})")
    print("  by step")
    steps = collections.Counter(step_of(instance.name) for instance in instances)
    for step, count in steps.most_common():
        print(f"    {step:<22} {count:>7}  {STEPS.get(step, 'unknown step')}")

    cells = collections.Counter(instance.cell for instance in instances)
    strong = sum(count for cell, count in cells.items() if drive_of(cell) >= 4)
    print(f"  by cell, {len(cells)} types, drive x4 or more {100.0 * strong / len(instances):.1f}%")
    for cell, count in cells.most_common(5):
        print(f"    {cell:<22} {count:>7}")

    per_chain = [chain["cells"] for chain in chains.values()]
    print(f"  nets {len(chains)}, {kind} per chain mean {sum(per_chain) / len(chains):.1f} max {max(per_chain)}")
    if lengths is None:
        return

    layers = collections.Counter()
    wires = []
    unrouted = sum(1 for chain in chains.values() for net in chain["nets"] if not lengths[net])
    for chain in chains.values():
        for net in chain["nets"]:
            layers.update(lengths[net])
        wires.append(sum(sum(lengths[net].values()) for net in chain["nets"]))
    total = sum(wires)
    print(f"  wire {total:,.0f} um, per chain mean {total / len(wires):.1f} max {max(wires):.1f} um"
          + (f", {unrouted} nets without wire" if unrouted else ""))
    if not total:
        print("  layers none, no routed wire")
        return
    shares = [f"{layer} {100.0 * layers[layer] / total:.1f}%" for layer in LAYERS + sorted(layers.keys() - set(LAYERS))]
    print("  layers " + "  ".join(shares))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist of the level, without fill")
    parser.add_argument("--top", default="rodna_mxu")
    parser.add_argument("--block", action="append", default=[], help="hardened block and its output pins, as NAME:PIN,PIN")
    parser.add_argument("--detail", type=int, default=0, metavar="N",
                        help="steps, cells, nets and wire of the N largest classes of each kind")
    parser.add_argument("--def", dest="layout", metavar="FILE",
                        help="routed DEF of the same layout, for the wire of the classes")
    args = parser.parse_args()
    if args.layout and not args.detail:
        parser.error("--def needs --detail")

    for path in [args.netlist] + ([args.layout] if args.layout else []):
        if not os.path.isfile(path):
            print(f"FAIL no file {path}")
            return 1
    try:
        modules = netlist.read([args.netlist])
    except netlist.NetlistError as error:
        print(f"FAIL {args.netlist}: {error}")
        return 1
    if args.top not in modules:
        print(f"FAIL no module {args.top} in {args.netlist}")
        return 1
    top = modules[args.top]
    blocks = {}
    for item in args.block:
        name, _, pins = item.partition(":")
        blocks[name] = set(pins.split(",")) if pins else set()
    for name in blocks:
        if not any(instance.cell == name for instance in top.instances):
            print(f"FAIL no instance of {name} in {args.top}")
            return 1

    kinds = collections.Counter(kind_of(instance) for instance in top.instances if instance.cell not in blocks)
    total = sum(kinds.values())
    print(f"{args.top}: {total} placed cells ({sum(1 for i in top.instances if i.cell in blocks)} hardened blocks aside)")
    for kind, count in kinds.most_common():
        print(f"  {kind:<14} {count:>7}  {100.0 * count / total:5.1f}%")

    graph = Graph(top, blocks)
    largest = []
    for kind in REPEATED:
        classes = classify(graph, top, kind)
        ranked = sorted(classes.items(), key=lambda item: -len(item[1]))
        print(f"{kind} by the units that their nets join ({sum(len(members) for members in classes.values())}):")
        for name, members in ranked:
            print(f"  {len(members):>7}  {name}")
        largest += [(kind, name, members) for name, members in ranked[:args.detail]]
    if not args.detail:
        return 0

    try:
        details = [(kind, name, members, chains_of(graph, members)) for kind, name, members in largest]
    except netlist.NetlistError as error:
        print(f"FAIL {args.netlist}: {error}")
        return 1
    lengths = None
    if args.layout:
        wanted = {net for *_, chains in details for chain in chains.values() for net in chain["nets"]}
        try:
            lengths = routed_lengths(args.layout, wanted)
        except DefError as error:
            print(f"FAIL {error}")
            return 1
    print()
    source = f", with the wire of {args.layout}" if args.layout else ""
    print(f"The {args.detail} largest classes of each kind{source}")
    for kind, name, members, chains in details:
        print_detail(kind, name, members, chains, lengths)
    return 0


if __name__ == "__main__":
    sys.exit(main())
