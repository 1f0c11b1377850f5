#!/usr/bin/env python3
"""Scan shift through every chain, traced in the netlist and flushed in simulation."""

import argparse
import fnmatch
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_FLOPS = ["SDFH*", "SDFL*"]
BUFFERS = ["BUF*", "HB*"]
INVERTERS = ["INV*"]
MARGIN_CYCLES = 32
MAX_HOPS = 64


def is_cell(cell, patterns):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.outputs = {}
        self.chains = {}

    def index(self, name):
        """Loads of every net, and the net on each output of interest."""
        if name in self.loads:
            return
        module = self.modules[name]
        loads = {}
        outputs = {}
        for instance in module.instances:
            sub = self.modules.get(instance.cell)
            if sub:
                for pin in ("scan_in", "scan_out"):
                    for port_bit, net in zip(sub.bits(pin), instance.pins.get(pin, [])):
                        if pin == "scan_in":
                            loads.setdefault(net, []).append((instance, port_bit))
                        else:
                            outputs[(instance.name, port_bit)] = net
                continue
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                if pin in ("QN", "Q", "Y"):
                    outputs[(instance.name, pin)] = bits[0]
                else:
                    loads.setdefault(bits[0], []).append((instance, pin))
        for left, right in module.assigns:
            loads.setdefault(right, []).append((None, left))
        self.loads[name] = loads
        self.outputs[name] = outputs

    def sinks(self, name, net):
        """Chain elements that a net reaches through buffers: (kind, object, parity)."""
        module = self.modules[name]
        loads = self.loads[name]
        outputs = self.outputs[name]
        found = []
        frontier = [(net, 0)]
        seen = {net}
        for _ in range(MAX_HOPS):
            following = []
            for current, parity in frontier:
                if current.startswith("scan_out[") and module.directions.get("scan_out") == "output":
                    found.append(("port", current, parity))
                for instance, pin in loads.get(current, []):
                    if instance is None:
                        step = [(pin, parity)]
                    elif instance.cell in self.modules and pin.startswith("scan_in["):
                        found.append(("block", (instance, pin), parity))
                        continue
                    elif is_cell(instance.cell, SCAN_FLOPS) and pin == "SI":
                        found.append(("flop", instance, parity))
                        continue
                    elif is_cell(instance.cell, BUFFERS) and pin == "A":
                        step = [(outputs.get((instance.name, "Y")), parity)]
                    elif is_cell(instance.cell, INVERTERS) and pin == "A":
                        step = [(outputs.get((instance.name, "Y")), parity ^ 1)]
                    else:
                        continue
                    for following_net, following_parity in step:
                        if following_net and following_net not in seen:
                            seen.add(following_net)
                            following.append((following_net, following_parity))
            if not following:
                break
            frontier = following
        return found

    def chain(self, name, start):
        """Length, inversions and end port of the chain from input bit START."""
        key = (name, start)
        if key in self.chains:
            return self.chains[key]
        self.index(name)
        outputs = self.outputs[name]
        net = start
        length = 0
        parity = 0
        flops = set()
        while True:
            found = self.sinks(name, net)
            if len(found) != 1:
                what = "forks" if found else "stops"
                raise netlist.NetlistError(f"{name}: chain from {start} {what} after {length} flops")
            kind, item, hop_parity = found[0]
            parity ^= hop_parity
            if kind == "port":
                result = (length, parity, item)
                break
            if kind == "flop":
                if item.name in flops:
                    raise netlist.NetlistError(f"{name}: chain from {start} meets {item.name} twice")
                flops.add(item.name)
                length += 1
                parity ^= 1
                net = outputs.get((item.name, "QN")) or outputs.get((item.name, "Q"))
                if net is None:
                    raise netlist.NetlistError(f"{name}: chain from {start} ends at {item.name}, whose output is open")
                continue
            instance, port_bit = item
            inner_length, inner_parity, inner_end = self.chain(instance.cell, port_bit)
            length += inner_length
            parity ^= inner_parity
            net = outputs.get((instance.name, inner_end))
            if net is None:
                raise netlist.NetlistError(f"{name}: {instance.name}.{inner_end} is open")
        self.chains[key] = result
        return result


def scan_flops(modules, name):
    """Scan flops in a module and the blocks below it."""
    total = 0
    for instance in modules[name].instances:
        if instance.cell in modules:
            total += scan_flops(modules, instance.cell)
        elif is_cell(instance.cell, SCAN_FLOPS):
            total += 1
    return total


def prepare(args):
    modules = netlist.read(args.netlists)
    top = modules.get(args.top)
    if top is None:
        print(f"CHECK scan_shift_{args.level} FAIL no module {args.top} in {' '.join(args.netlists)}")
        return 1
    tracer = Tracer(modules)
    chains = []
    problems = []
    for start in top.bits("scan_in"):
        try:
            length, parity, end = tracer.chain(args.top, start)
        except netlist.NetlistError as error:
            problems.append(str(error))
            continue
        index = int(re.search(r"\[(\d+)\]", start).group(1))
        if end != f"scan_out[{index}]":
            problems.append(f"{start} comes out at {end}")
        chains.append({"index": index, "length": length, "inverts": parity})
    on_chains = sum(chain["length"] for chain in chains)
    total = scan_flops(modules, args.top)
    if not problems and on_chains != total:
        problems.append(f"{on_chains} of {total} scan flops are on the chains")
    for problem in problems:
        print(f"scan: {problem}")
    if problems or not chains:
        print(f"FIGURE scan_failing_chains_{args.level} {len(problems) or len(top.bits('scan_in'))}")
        print(f"CHECK scan_shift_{args.level} FAIL chains in the netlist: {problems[0] if problems else 'no scan_in port'}")
        return 1

    count = len(top.bits("scan_in"))
    cycles = max(chain["length"] for chain in chains) + MARGIN_CYCLES
    generator = random.Random(2027)
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "pattern.txt"), "w") as stream:
        for _ in range(cycles):
            stream.write("".join(generator.choice("01") for _ in range(count)) + "\n")
    with open(os.path.join(args.work, "chains.json"), "w") as stream:
        json.dump({"level": args.level, "count": count, "cycles": cycles, "chains": chains}, stream, indent=1)
    lengths = " ".join(str(chain["length"]) for chain in sorted(chains, key=lambda chain: chain["index"]))
    print(f"scan: {args.level} has {count} chains of {lengths} flops, {cycles} shift cycles")
    return 0


def judge(args):
    def fail(reason):
        print(f"FIGURE scan_failing_chains_{args.level} {failing}")
        print(f"CHECK scan_shift_{args.level} FAIL {reason}")
        return 1

    failing = "unknown"
    try:
        setup = json.load(open(os.path.join(args.work, "chains.json")))
        pattern = [line.strip() for line in open(os.path.join(args.work, "pattern.txt"))]
        seen = [line.strip() for line in open(os.path.join(args.work, "out.txt"))]
    except OSError as error:
        return fail(f"missing input: {error}")
    count, cycles = setup["count"], setup["cycles"]
    if len(seen) != cycles or any(len(line) != count for line in seen):
        return fail(f"the simulation recorded {len(seen)} of {cycles} cycles")

    failing = 0
    notes = []
    for chain in setup["chains"]:
        column = count - 1 - chain["index"]
        outputs = [line[column] for line in seen]
        known = [c for c, value in enumerate(outputs) if value in "01"]
        first = known[0] if known else None
        wrong = 0
        for c in range(chain["length"], cycles):
            wanted = str(int(pattern[c - chain["length"]][column]) ^ chain["inverts"])
            if outputs[c] != wanted:
                wrong += 1
        if first != chain["length"] or wrong:
            failing += 1
            notes.append(f"chain {chain['index']}: first known output after {first} edges, "
                         f"{wrong} of {cycles - chain['length']} bits wrong (length {chain['length']})")
    for note in notes:
        print(f"scan: {note}")
    print(f"FIGURE scan_failing_chains_{args.level} {failing}")
    lengths = sorted(chain["length"] for chain in setup["chains"])
    summary = (f"{count} chains of {lengths[0]} to {lengths[-1]} flops, {cycles} cycles at 100 MHz, "
               f"{sum(chain['inverts'] for chain in setup['chains'])} inverting")
    if failing:
        print(f"CHECK scan_shift_{args.level} FAIL {failing} of {count} chains: {notes[0]}")
        return 1
    print(f"CHECK scan_shift_{args.level} PASS {summary}")
    return 0


def tie(args):
    """Copy of a netlist whose first scan flop has its scan enable tied low.

    The chain still traces through that flop, but in shift it takes its
    functional input, so the flush must fail.
    """
    text = open(args.netlist).read()
    flop = re.search(r"^\s*SDF\w+\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
    if not flop:
        print(f"tie: no scan flop in {args.netlist}")
        return 1
    body, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(2))
    if count != 1:
        print(f"tie: {flop.group(1)} has no scan enable")
        return 1
    with open(args.output, "w") as stream:
        stream.write(text[:flop.start(2)] + body + text[flop.end(2):])
    print(f"tie: scan enable of {flop.group(1)} held at 0 in {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare", help="trace the chains and write the shift pattern")
    first.add_argument("level")
    first.add_argument("work")
    first.add_argument("netlists", nargs="+")
    first.add_argument("--top", required=True)
    second = steps.add_parser("judge", help="compare the simulated outputs with the pattern")
    second.add_argument("level")
    second.add_argument("work")
    third = steps.add_parser("tie", help="copy a netlist with the first scan flop's enable held low")
    third.add_argument("netlist")
    third.add_argument("output")
    args = parser.parse_args()
    return {"prepare": prepare, "judge": judge, "tie": tie}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
