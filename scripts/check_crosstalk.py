#!/usr/bin/env python3
"""Crosstalk of the tile, the top and flat, from the sessions of crosstalk.tcl.

Each session timed one level at one corner in one mode twice on the same
extraction with coupling capacitance: with the router's coupling model and
with its crosstalk terms off, every other term equal. This script reads the
twelve sessions (tile, top and flat; SS and FF; func and shift) and prints:

- the worst setup slack at SS and hold slack at FF with and without coupling,
  and every endpoint below the floor of 0 ps with coupling;
- the delta delay by class of net: the change, from the quiet run to the
  coupled one, of each net's stage (its driver's arc and its wire), read from
  the arrivals at its loads less the arrival at the driver's input;
- the nets on which a glitch alone changes state (the clock network, the
  asynchronous resets up to their synchronizers, the synchronizers' inputs),
  each with its routing rule, its coupled share of capacitance, its strongest
  aggressor and its estimated peak glitch at FF, against the bound of the
  specification (section Signal integrity).

What the model leaves out is printed with the figures. The check fails on any
missing or unreadable session, on any endpoint below the floor, and on any
glitch-sensitive net over the bound or without its routing rule.
"""

import argparse
import collections
import math
import os
import re
import statistics
import sys

LEVELS = ("tile", "top", "flat")
CORNERS = {"SS": "setup", "FF": "hold"}
MODES = ("func", "shift")
FLOOR_PS = 0.0

# Specification, section Signal integrity: a glitch-sensitive net is routed
# at double spacing, by the layout's own rule (glitch_space) or by the clock
# tree builder's rule of the same form on the tree's upper nets, and its
# estimated peak glitch at FF stays at or under a quarter of the supply with
# every aggressor switching at once in the same direction. The estimate is the
# charge shared through each coupling while the victim's driver holds the
# net: for a ramp of duration t on the aggressor and a holding time constant
# tau on the victim, Cc/Ctotal * tau/t * (1 - exp(-t/tau)), summed over the
# aggressors. tau is the victim's slowest 10-90 edge over 2.2; t is the
# aggressor's fastest 10-90 edge over 0.8. Couplings to shapes of no net
# (the supply grid, and at the top the tiles' abstract, which stands for the
# tiles' own wires) and to nets whose driver the session does not time take
# the fastest edge of the design; constant nets do not switch.
GLITCH_RULES = ("glitch_space", "CTS_NDR_0")
GLITCH_PEAK_SHARE = 0.25

REPEATER = re.compile(r"^(BUF|INV|HB)[A-Za-z0-9]*_ASAP7")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TILE_CELL = "mxu_tile"
TILE_OUTPUTS = re.compile(r"^(out_valid|out_mant|out_lsc|out_sat)")

CLASSES = {
    "tile": ["clock", "resets and scan enable", "tile's own nets"],
    "top": ["clock", "resets and scan enable", "drain lanes", "lanes to normalize", "B columns", "A rows",
            "other top nets"],
}
CLASSES["flat"] = CLASSES["top"] + ["tile " + name for name in CLASSES["tile"]]

NOT_MODELLED = [
    "couplings from the top's wires to the tiles' own wires (the top is extracted over the tiles' abstract)",
    "glitches as waveforms: the peak is a first-order estimate from capacitances and edges, and the "
    "receivers' noise immunity is taken as a quarter of the supply",
    "couplings at the ports from the integrator's wires",
    "the TT corner, and SS hold and FF setup",
]


class CheckError(Exception):
    pass


def session_folder(root, level, corner, mode):
    return os.path.join(root, f"{level}_{corner}_{mode}")


def read_summary(folder):
    path = os.path.join(folder, "summary.txt")
    values = {}
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) != 2:
                    raise CheckError(f"{path}: unreadable line '{line.strip()}'")
                values[words[0]] = words[1]
    except OSError as error:
        raise CheckError(f"missing session result: {error}")
    if values.get("complete") != "1":
        raise CheckError(f"{path}: the session did not finish")
    return values


def read_endpoints(path):
    """Endpoints and slacks of a report_checks -format end report."""
    found = []
    try:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)", line)
                if match:
                    found.append((match.group(1), float(match.group(4))))
                elif re.match(r"^\S+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)", line):
                    words = line.split()
                    found.append((words[0], float(words[-2])))
    except OSError as error:
        raise CheckError(f"missing report: {error}")
    return found


def read_pins(folder):
    path = os.path.join(folder, "pins.tsv")
    pins = {}
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise CheckError(f"{path}: unreadable line '{line.strip()}'")
                name, net, direction, cell, clock, hierarchical = fields
                pins[name] = (net, direction, cell, clock == "1", hierarchical == "1")
    except OSError as error:
        raise CheckError(f"missing pins: {error}")
    if not pins:
        raise CheckError(f"{path} is empty")
    return pins


def read_arrivals(path):
    arrivals = {}
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    raise CheckError(f"{path}: unreadable line '{line.strip()}'")
                # An unconstrained pin has no arrival ("-" or nan).
                late = None if fields[1] in ("-", "nan", "-nan") else float(fields[1])
                early = None if fields[2] in ("-", "nan", "-nan") else float(fields[2])
                arrivals[fields[0]] = (late, early)
    except OSError as error:
        raise CheckError(f"missing arrivals: {error}")
    except ValueError as error:
        raise CheckError(f"{path}: {error}")
    return arrivals


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


class Design:
    """Nets of one session with their drivers and loads."""

    def __init__(self, pins):
        self.pins = pins
        parent = {}

        def find(name):
            while parent.get(name, name) != name:
                parent[name] = parent.get(parent[name], parent[name])
                name = parent[name]
            return name

        def union(a, b):
            ra, rb = find(a), find(b)
            if ra != rb:
                parent[rb] = ra

        nets = set(info[0] for info in pins.values() if info[0] != "-")
        # A pin of a hierarchical instance joins the net outside it to the
        # net of the same name inside it.
        for name, (net, _, _, _, hierarchical) in pins.items():
            if hierarchical and net != "-" and name in nets:
                union(net, name)
        self.find = find
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.instance_pins = collections.defaultdict(list)
        self.cell = {}
        self.clock_nets = set()
        for name, (net, direction, cell, clock, hierarchical) in pins.items():
            if hierarchical or net == "-":
                continue
            key = find(net)
            inst = instance_of(name)
            if cell == "port":
                (self.drivers if direction == "input" else self.loads)[key].append(name)
            else:
                (self.drivers if direction == "output" else self.loads)[key].append(name)
                self.instance_pins[inst].append(name)
                self.cell[inst] = cell
            if clock:
                self.clock_nets.add(key)
        self.net_of = {name: find(info[0]) for name, info in pins.items() if info[0] != "-" and not info[4]}

    def repeater(self, inst):
        return inst is not None and bool(REPEATER.match(self.cell.get(inst, "")))

    def inputs(self, inst):
        return [pin for pin in self.instance_pins[inst] if self.pins[pin][1] == "input"]

    def outputs(self, inst):
        return [pin for pin in self.instance_pins[inst] if self.pins[pin][1] == "output"]

    def clock_network(self):
        """Nets with register clock pins, and those behind them through repeaters and clock gates."""
        found = set()
        front = list(self.clock_nets)
        while front:
            net = front.pop()
            if net in found:
                continue
            found.add(net)
            for driver in self.drivers.get(net, []):
                inst = instance_of(driver)
                if inst is None or self.pins[driver][2] == "port":
                    continue
                cell = self.cell.get(inst, "")
                if cell.startswith("ICG"):
                    front += [self.net_of[p] for p in self.inputs(inst) if p.endswith("/CLK") and p in self.net_of]
                elif REPEATER.match(cell):
                    front += [self.net_of[p] for p in self.inputs(inst) if p in self.net_of]
        return found

    def origins(self, net, seen=None):
        """Pins that start a net's signal, traced back through repeaters."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for driver in self.drivers.get(net, []):
            inst = instance_of(driver)
            if self.pins[driver][2] != "port" and self.repeater(inst):
                for pin in self.inputs(inst):
                    if pin in self.net_of:
                        found += self.origins(self.net_of[pin], seen)
            else:
                found.append(driver)
        return found

    def sinks(self, net, seen=None):
        """Pins that end a net's signal, traced on through repeaters."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for load in self.loads.get(net, []):
            inst = instance_of(load)
            if self.pins[load][2] != "port" and self.repeater(inst):
                for pin in self.outputs(inst):
                    if pin in self.net_of:
                        found += self.sinks(self.net_of[pin], seen)
            else:
                found.append(load)
        return found


def pin_name(pin):
    return pin.rsplit("/", 1)[-1]


def classify_tile(design):
    clock = design.clock_network()
    classes = {}
    for net in set(design.drivers) | set(design.loads):
        if net in clock:
            classes[net] = "clock"
            continue
        origins = design.origins(net)
        if any(design.pins[pin][2] == "port" and pin in ("rst_n", "scan_en") for pin in origins):
            classes[net] = "resets and scan enable"
        else:
            classes[net] = "tile's own nets"
    return classes


def classify_top(design):
    clock = design.clock_network()
    classes = {}
    for net in set(design.drivers) | set(design.loads):
        if net in clock:
            classes[net] = "clock"
            continue
        origins = design.origins(net)
        sinks = design.sinks(net)
        sink_cells = [(design.cell.get(instance_of(pin), ""), pin_name(pin), instance_of(pin) or "") for pin in sinks]
        origin_cells = [(design.cell.get(instance_of(pin), "") if design.pins[pin][2] != "port" else "port",
                         pin_name(pin), instance_of(pin) or pin) for pin in origins]
        if (any(cell == "port" and name in ("rst_n", "preset_n", "scan_en") for cell, name, _ in origin_cells)
                or any("reset_sync" in inst for _, _, inst in origin_cells)
                or any(cell == TILE_CELL and name in ("rst_n", "scan_en") for cell, name, _ in sink_cells)
                or any(name in ("RESETN", "SETN") for _, name, _ in sink_cells)):
            classes[net] = "resets and scan enable"
        elif any(cell == TILE_CELL and TILE_OUTPUTS.match(name) for cell, name, _ in origin_cells):
            classes[net] = "drain lanes"
        elif any(cell == TILE_CELL and name.startswith("a_mant") for cell, name, _ in sink_cells):
            classes[net] = "A rows"
        elif any(cell == TILE_CELL and name.startswith("b_mant") for cell, name, _ in sink_cells):
            classes[net] = "B columns"
        elif any(inst.startswith("u_normalize") for _, _, inst in sink_cells):
            classes[net] = "lanes to normalize"
        else:
            classes[net] = "other top nets"
    return classes


def classify_flat(design, top_classes, tile_classes):
    classes = {}
    for net in set(design.drivers) | set(design.loads):
        if "/" in net:
            inside = net.split("/", 1)[1]
            classes[net] = "tile " + tile_classes.get(inside, "tile's own nets")
        else:
            classes[net] = top_classes.get(net, "other top nets")
    return classes


def stage_deltas(design, quiet, coupled):
    """Each net's change of stage delay, late (max over loads) and early (min over loads)."""
    result = {}

    def delta(pin, side):
        q, c = quiet.get(pin), coupled.get(pin)
        if q is None or c is None or q[side] is None or c[side] is None:
            return None
        value = c[side] - q[side]
        return None if math.isnan(value) else value

    for net, drivers in design.drivers.items():
        loads = design.loads.get(net, [])
        if len(drivers) != 1 or not loads:
            continue
        driver = drivers[0]
        inst = instance_of(driver)
        late_ref = early_ref = 0.0
        if design.pins[driver][2] != "port" and inst is not None:
            inputs = design.inputs(inst)
            clocks = [pin for pin in inputs if pin_name(pin) in ("CLK", "clk")]
            candidates = clocks if clocks else inputs
            timed = [pin for pin in candidates if coupled.get(pin) and coupled[pin][0] is not None]
            if not timed:
                continue
            late_pin = max(timed, key=lambda pin: coupled[pin][0])
            early_pin = min(timed, key=lambda pin: coupled[pin][1] if coupled[pin][1] is not None else 1e18)
            late_ref = delta(late_pin, 0)
            early_ref = delta(early_pin, 1)
            if late_ref is None or early_ref is None:
                continue
        late = [d - late_ref for d in (delta(pin, 0) for pin in loads) if d is not None]
        early = [d - early_ref for d in (delta(pin, 1) for pin in loads) if d is not None]
        if late and early:
            result[net] = (max(late), min(early))
    return result


def class_table(classes, deltas, names):
    rows = []
    for name in names:
        values = [deltas[net] for net, kind in classes.items() if kind == name and net in deltas]
        if not values:
            rows.append((name, 0, None, None, None))
            continue
        late = sorted(v[0] for v in values)
        early = sorted(v[1] for v in values)
        p95 = late[min(len(late) - 1, int(0.95 * len(late)))]
        rows.append((name, len(values), late[-1], p95, early[0]))
    return rows


def read_glitch(folder):
    """Glitch-sensitive nets with total and coupled capacitance and the strongest aggressor."""
    path = os.path.join(folder, "glitch.txt")
    nets = []
    current = None
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if line.startswith("GLITCH "):
                    if len(words) != 4:
                        raise CheckError(f"{path}: unreadable line '{line.strip()}'")
                    current = {"kind": words[1], "net": words[2], "rule": words[3], "pins": None, "wire": None,
                               "coupled": None, "unnamed": 0.0, "aggressor": ("-", 0.0), "aggressors": []}
                    nets.append(current)
                elif current is None:
                    continue
                elif line.startswith(" Pin capacitance:"):
                    current["pins"] = float(words[2].split("-")[0])
                elif line.startswith(" Wire capacitance:"):
                    current["wire"] = float(words[2])
                elif line.startswith("Net ") and "coupled" in line:
                    match = re.search(r"coupled ([\d.]+), unnamed ([\d.]+)", line)
                    current["coupled"] = float(match.group(1))
                    current["unnamed"] = float(match.group(2))
                elif len(words) == 2 and line.startswith("  ") and current["coupled"] is not None:
                    value = float(words[1])
                    current["aggressors"].append((words[0], value))
                    if value > current["aggressor"][1]:
                        current["aggressor"] = (words[0], value)
    except OSError as error:
        raise CheckError(f"missing glitch report: {error}")
    except ValueError as error:
        raise CheckError(f"{path}: {error}")
    for net in nets:
        if net["pins"] is None or net["wire"] is None or net["coupled"] is None:
            raise CheckError(f"{path}: no capacitance or couplings for {net['net']}")
    return nets


def read_slews(folder):
    """Each net's driver edges: slowest and fastest 10-90 slew in ps."""
    path = os.path.join(folder, "slews.tsv")
    slews = {}
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    raise CheckError(f"{path}: unreadable line '{line.strip()}'")
                slow = None if fields[1] in ("-", "nan") else float(fields[1])
                fast = None if fields[2] in ("-", "nan") else float(fields[2])
                slews[fields[0]] = (slow, fast)
    except OSError as error:
        raise CheckError(f"missing slews: {error}")
    except ValueError as error:
        raise CheckError(f"{path}: {error}")
    if not slews:
        raise CheckError(f"{path} is empty")
    return slews


def glitch_peak(net, slews, fastest):
    """Estimated peak glitch as a share of the supply, every aggressor switching together."""
    total = net["pins"] + net["wire"]
    victim = slews.get(net["net"], (None, None))[0]
    if victim is None or total <= 0:
        raise CheckError(f"no edge or capacitance for glitch-sensitive net {net['net']}")
    if victim == 0:
        # A constant net, held by its tie cell
        return 0.0
    tau = victim / 2.2
    peak = 0.0
    for name, coupling in net["aggressors"] + [("unnamed", net["unnamed"])]:
        edge = slews.get(name, (None, None))[1]
        if edge == 0:
            # A constant aggressor does not switch.
            continue
        ramp = (edge if edge is not None else fastest) / 0.8
        peak += coupling / total * tau / ramp * (1.0 - math.exp(-ramp / tau))
    return peak


def fmt(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folder", help="folder of the sessions")
    parser.add_argument("--note", default="", help="what the sessions timed")
    args = parser.parse_args()

    failures = []
    try:
        summaries = {}
        for level in LEVELS:
            for corner in CORNERS:
                for mode in MODES:
                    summaries[level, corner, mode] = read_summary(session_folder(args.folder, level, corner, mode))

        print(f"crosstalk: {args.note}")
        print("model: the router's coupling model (hook crosstalk_timing), against the same timing without it;")
        print("       every other term equal in both runs")
        print("left out: " + "; ".join(NOT_MODELLED))
        print()
        print("level  corner  mode   check   quiet ps  coupled ps  delta ps  ends below 0")
        for (level, corner, mode), summary in summaries.items():
            kind = CORNERS[corner]
            quiet = float(summary[f"quiet_{kind}_wns_ps"])
            coupled = float(summary[f"coupled_{kind}_wns_ps"])
            endpoints = read_endpoints(os.path.join(session_folder(args.folder, level, corner, mode),
                                                    f"endpoints_coupled_{kind}.txt"))
            below = [(name, slack) for name, slack in endpoints if slack < FLOOR_PS]
            failing = int(summary[f"coupled_{kind}_failing_ends"])
            if failing != len(below):
                raise CheckError(f"{level} {corner} {mode}: {failing} failing ends counted, {len(below)} listed")
            print(f"{level:6} {corner:7} {mode:6} {kind:6} {quiet:9.1f} {coupled:11.1f} {coupled - quiet:9.1f}"
                  f"  {len(below)}")
            print(f"FIGURE crosstalk_{level}_{kind}_{mode}_quiet_ps {quiet:.1f}")
            print(f"FIGURE crosstalk_{level}_{kind}_{mode}_coupled_ps {coupled:.1f}")
            for name, slack in below:
                print(f"  BELOW {level} {corner} {mode} {kind} {slack:.1f} ps {name}")
            if below:
                failures.append(f"{level} {kind} at {corner} in {mode}: {len(below)} endpoints below "
                                f"{FLOOR_PS:.0f} ps, worst {coupled:.1f} ps")

        # Delta delay by class, in the functional mode
        print()
        designs = {}
        classes = {}
        for level in LEVELS:
            designs[level] = Design(read_pins(session_folder(args.folder, level, "SS", "func")))
        classes["tile"] = classify_tile(designs["tile"])
        classes["top"] = classify_top(designs["top"])
        classes["flat"] = classify_flat(designs["flat"], classes["top"], classes["tile"])
        for level in LEVELS:
            for corner in CORNERS:
                folder = session_folder(args.folder, level, corner, "func")
                deltas = stage_deltas(designs[level],
                                      read_arrivals(os.path.join(folder, "arrivals_quiet.tsv")),
                                      read_arrivals(os.path.join(folder, "arrivals_coupled.tsv")))
                if not deltas:
                    raise CheckError(f"{folder}: no net with timed stages")
                print(f"delta delay by class, {level} at {corner} (func): nets, late max and 95th percentile, "
                      f"early min (ps)")
                for name, count, late, p95, early in class_table(classes[level], deltas, CLASSES[level]):
                    print(f"  {name:28} {count:7d}  {fmt(late):>7} {fmt(p95):>7}  {fmt(early):>7}")
                    if late is not None:
                        key = re.sub(r"[^a-z]+", "_", name.lower()).strip("_")
                        print(f"FIGURE crosstalk_delta_{level}_{corner.lower()}_{key}_late_ps {late:.1f}")
                        print(f"FIGURE crosstalk_delta_{level}_{corner.lower()}_{key}_early_ps {early:.1f}")

        # Glitch-sensitive nets, at FF, where edges are fastest
        print()
        print(f"glitch-sensitive nets at FF: routed at double spacing, estimated peak glitch at most "
              f"{GLITCH_PEAK_SHARE:.2f} of the supply with every aggressor switching together")
        for level in ("tile", "top"):
            folder = session_folder(args.folder, level, "FF", "func")
            nets = read_glitch(folder)
            slews = read_slews(folder)
            edges = [fast for _, fast in slews.values() if fast is not None and fast > 0]
            if not nets or not edges:
                raise CheckError(f"{level}: no glitch-sensitive net or no edge found")
            fastest = min(edges)
            by_kind = collections.defaultdict(list)
            for net in nets:
                total = net["pins"] + net["wire"]
                share = net["coupled"] / total
                aggressor = net["aggressor"][1] / total
                peak = glitch_peak(net, slews, fastest)
                by_kind[net["kind"]].append((share, aggressor, peak, net))
                if peak > GLITCH_PEAK_SHARE:
                    print(f"  OVER {level} {net['kind']} {net['net']}: peak {peak:.3f} of the supply, coupled "
                          f"{share:.2f} of {total:.2f} fF and {net['unnamed'] / total:.2f} to shapes of no net, "
                          f"strongest {net['aggressor'][0]} {aggressor:.3f}")
                    failures.append(f"{level} {net['kind']} net {net['net']} over the glitch bound")
                if net["rule"] not in GLITCH_RULES and net["wire"] > 0:
                    print(f"  RULE {level} {net['kind']} {net['net']}: routed with {net['rule']}, not at double spacing")
                    failures.append(f"{level} {net['kind']} net {net['net']} not at double spacing")
            for kind, rows in sorted(by_kind.items()):
                spaced = sum(1 for row in rows if row[3]["rule"] in GLITCH_RULES)
                highest = max(rows, key=lambda row: row[2])
                shared = max(rows, key=lambda row: row[0])
                strongest = max(rows, key=lambda row: row[1])
                print(f"  {level} {kind:13} {len(rows):4d} nets ({spaced} at double spacing): highest peak "
                      f"{highest[2]:.3f} ({highest[3]['net']}), highest coupled share {shared[0]:.2f} "
                      f"({shared[3]['net']}), strongest aggressor {strongest[1]:.3f} "
                      f"({strongest[3]['aggressor'][0]} on {strongest[3]['net']})")
                print(f"FIGURE glitch_{level}_{kind}_peak_share {highest[2]:.3f}")
                print(f"FIGURE glitch_{level}_{kind}_coupled_share {shared[0]:.3f}")
                print(f"FIGURE glitch_{level}_{kind}_aggressor_share {strongest[1]:.3f}")
    except (CheckError, KeyError, ValueError) as error:
        print(f"CHECK crosstalk FAIL missing or unreadable result: {error}")
        return 1

    if failures:
        # One line for each kind of miss, with its count and first instance
        kinds = collections.OrderedDict()
        for failure in failures:
            kind = re.sub(r" net \S+ ", " nets ", failure)
            kinds.setdefault(kind, []).append(failure)
        summary = [f"{len(items)} x {kind}" if len(items) > 1 else items[0] for kind, items in kinds.items()]
        print(f"CHECK crosstalk FAIL {len(failures)} misses: " + "; ".join(summary))
        return 1
    print("CHECK crosstalk PASS no endpoint below 0 ps with coupling at any level or mode, "
          "and every glitch-sensitive net within the bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
