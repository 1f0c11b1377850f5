#!/usr/bin/env python3
"""Holds a placed DEF to its level's floorplan and scan targets.

Usage: check_floorplan.py LEVEL DEF [--lef FILE ...]

The kit's cell LEFs are read from $FLOW_HOME; --lef adds others, such as a
hardened block's abstract. Exits 1 if any target is missed.
"""

import argparse
import fnmatch
import glob
import os
import re
import sys

# Targets by level. Utilization is set at the floorplan over the synthesized
# cells, with each flop counted at its scan twin's size. Placement then adds
# the port buffers, the scan enable tree and repair buffers, so the placed
# design may lie up to 6 points above it.
TARGETS = {
    "mxu_tile": {
        "utilization_pct": 58.0,
        "utilization_below": 1.0,
        "utilization_above": 6.0,
        "aspect": 1.0,
        "edges": [("*", "INPUT", "N"), ("*", "OUTPUT", "S")],
        "clock": {"port": "clk", "edge": "N", "at": 0.5, "tolerance_um": 0.5},
        "pin_layers": ["M5"],
        "top_signal_layer": "M6",
        "top_supply_layer": "M6",
        "scan": {
            "flops": ["SDFH*"],
            "plain_flops": ["DFF*"],
            "chains": 4,
            "in": "scan_in",
            "out": "scan_out",
            "end_avoid": [],
        },
        "spares": {"groups": (12, 12), "grid": 2, "per_block": 2},
    },
}

# Spare groups: a tie cell and one of each kind, about 1% of the level's cells
SPARE_KINDS = ["AOI21", "AOI22", "BUF", "INV", "INV", "NAND2", "NOR2", "OAI21", "OAI22", "SDFH", "XOR2"]
SPARE_SHARE_PCT = (0.8, 1.3)
PHYSICAL = ["TAPCELL*", "FILLER*", "DECAP*"]

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
BUFFERS = ["BUF*", "INV*", "HB*"]


def read_lef(paths):
    """Cell sizes (um) and classes by name."""
    cells = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "class": ""}
            elif name and words[0] == "CLASS":
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


def sections(text):
    """The DEF's sections as lists of statements, each a list of words."""
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        body = match.group(1) if match else ""
        found[name] = [part.split() for part in body.split(";") if part.strip()]
    return found


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)]
    parts = sections(text)

    components = {}
    for words in parts["COMPONENTS"]:
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]) / units, int(words[at + 3]) / units)
        components[name] = {"master": master, "place": place}

    pins = {}
    for words in parts["PINS"]:
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]) / units, int(words[at + 3]) / units)
        pins[name] = {"direction": direction, "use": use, "layers": layers, "place": place}

    nets = {}
    wire_layers = set()
    for words in parts["NETS"]:
        name = words[1]
        joined = []
        for i, word in enumerate(words):
            if word == "(" and i + 2 < len(words) and words[i + 2] != ")" and not words[i + 1].lstrip("-").isdigit():
                if words[i + 1] != "*":
                    joined.append((words[i + 1], words[i + 2]))
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words) and words[i + 1] in LAYERS:
                wire_layers.add(words[i + 1])
        nets[name] = joined
    supply_layers = set()
    for words in parts["SPECIALNETS"]:
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words) and words[i + 1] in LAYERS:
                supply_layers.add(words[i + 1])
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "wire_layers": wire_layers, "supply_layers": supply_layers}


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def edge_of(place, die):
    x, y = place
    gaps = {"W": x - die[0], "S": y - die[1], "E": die[2] - x, "N": die[3] - y}
    return min(gaps, key=gaps.get)


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        if not ok:
            self.failed += 1


def check_outline(design, cells, target, report):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(abs(width / height - target["aspect"]) < 1e-3,
                 f"outline {width:.3f} x {height:.3f} um, aspect {width / height:.4f} (target {target['aspect']})")

    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows))
    row_height = sorted({round(b[1] - a[1], 4) for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:])})[0]
    core_area = (core[2] - core[0]) * (core[3] + row_height - core[1])
    area = 0.0
    missing = set()
    for component in design["components"].values():
        cell = cells.get(component["master"])
        if cell is None:
            missing.add(component["master"])
            continue
        if cell["class"].startswith("CORE SPACER") or "DECAP" in component["master"]:
            continue
        area += cell["size"][0] * cell["size"][1]
    report.check(not missing, f"every cell has a LEF size{': missing ' + ', '.join(sorted(missing)) if missing else ''}")
    utilization = 100.0 * area / core_area
    low = target["utilization_pct"] - target["utilization_below"]
    high = target["utilization_pct"] + target["utilization_above"]
    report.check(low <= utilization <= high,
                 f"utilization {utilization:.2f}% of a {core_area:.1f} um2 core (target {low:.1f} to {high:.1f}%)")


def check_pins(design, target, report):
    die = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    unplaced = [name for name, pin in pins.items() if pin["place"] is None]
    report.check(not unplaced, f"every signal pin is placed{': not ' + ' '.join(unplaced[:5]) if unplaced else ''}")

    wrong = []
    for name, pin in pins.items():
        if pin["place"] is None:
            continue
        for pattern, direction, edge in target["edges"]:
            if fnmatch.fnmatchcase(name, pattern) and direction in ("*", pin["direction"]):
                if edge_of(pin["place"], die) != edge:
                    wrong.append(f"{name} on {edge_of(pin['place'], die)}, not {edge}")
                break
    report.check(not wrong, f"pin sides{': ' + '; '.join(wrong[:5]) if wrong else ''}")

    layers = [f"{name} on {layer}" for name, pin in pins.items()
              for layer in pin["layers"] if layer not in target["pin_layers"]]
    report.check(not layers, f"signal pins on {', '.join(target['pin_layers'])}{': ' + '; '.join(layers[:5]) if layers else ''}")

    clock = target["clock"]
    pin = pins.get(clock["port"])
    if pin is None or pin["place"] is None:
        report.check(False, f"clock pin {clock['port']} is placed")
        return
    edge = edge_of(pin["place"], die)
    if edge in ("N", "S"):
        wanted = die[0] + clock["at"] * (die[2] - die[0])
        offset = pin["place"][0] - wanted
    else:
        wanted = die[1] + clock["at"] * (die[3] - die[1])
        offset = pin["place"][1] - wanted
    report.check(edge == clock["edge"] and abs(offset) <= clock["tolerance_um"],
                 f"clock pin {clock['port']} on {edge} edge, {offset:+.3f} um from its place (target {clock['edge']}, within {clock['tolerance_um']} um)")


def check_layers(design, target, report):
    top = LAYERS.index(target["top_signal_layer"])
    high = sorted(layer for layer in design["wire_layers"] if LAYERS.index(layer) > top)
    high += sorted({layer for pin in design["pins"].values() if pin["use"] == "SIGNAL"
                    for layer in pin["layers"] if LAYERS.index(layer) > top})
    report.check(not high, f"no signal wire or pin above {target['top_signal_layer']}{': ' + ' '.join(high) if high else ''}")
    top = LAYERS.index(target["top_supply_layer"])
    high = sorted(layer for layer in design["supply_layers"] if LAYERS.index(layer) > top)
    high += sorted({layer for pin in design["pins"].values() if pin["use"] != "SIGNAL"
                    for layer in pin["layers"] if LAYERS.index(layer) > top})
    report.check(not high, f"no supply wire or pin above {target['top_supply_layer']}{': ' + ' '.join(high) if high else ''}")


def check_scan(design, target, report):
    scan = target["scan"]
    components = design["components"]
    flops = {name for name, c in components.items() if matches(c["master"], scan["flops"])}
    plain = [name for name, c in components.items() if matches(c["master"], scan["plain_flops"])]
    report.check(len(flops) > 0, f"{len(flops)} scan flops")
    report.check(not plain, f"no flop without scan{': ' + ' '.join(plain[:5]) if plain else ''}")

    # Loads of each net, and the net on each component output
    loads = {}
    outputs = {}
    for net, joined in design["nets"].items():
        for component, pin in joined:
            if component == "PIN":
                loads.setdefault(net, []).append(("PIN", pin))
            elif pin in ("QN", "Q", "Y"):
                outputs[(component, pin)] = net
            else:
                loads.setdefault(net, []).append((component, pin))
    port_net = {pin: net for net, joined in design["nets"].items() for component, pin in joined if component == "PIN"}

    def next_stage(net, seen):
        """The scan input or output port that a net reaches, through buffers."""
        found = []
        for component, pin in loads.get(net, []):
            if component == "PIN":
                found.append(("PIN", pin))
            elif component in flops and pin == "SI":
                found.append((component, pin))
            elif component in components and matches(components[component]["master"], BUFFERS) and pin == "A":
                out = outputs.get((component, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    found += next_stage(out, seen)
        return found

    lengths = []
    on_chain = set()
    broken = []
    for k in range(scan["chains"]):
        start = port_net.get(f"{scan['in']}[{k}]")
        end = f"{scan['out']}[{k}]"
        if start is None:
            broken.append(f"{scan['in']}[{k}] has no net")
            continue
        net, length, last = start, 0, None
        while True:
            stages = [s for s in next_stage(net, {net}) if s[0] != "PIN" or s[1].startswith(scan["out"])]
            flop_stages = [s for s in stages if s[0] != "PIN"]
            if len(flop_stages) > 1:
                broken.append(f"chain {k} forks after {length} flops")
                break
            if flop_stages:
                flop = flop_stages[0][0]
                if flop in on_chain:
                    broken.append(f"chain {k} meets {flop} again")
                    break
                on_chain.add(flop)
                length += 1
                last = flop
                net = outputs.get((flop, "QN")) or outputs.get((flop, "Q"))
                if net is None:
                    broken.append(f"chain {k} stops at {flop}")
                    break
                continue
            if ("PIN", end) not in stages:
                broken.append(f"chain {k} does not reach {end} after {length} flops")
            elif last and matches(last, scan["end_avoid"]):
                broken.append(f"chain {k} ends on {last}")
            break
        lengths.append(length)
    report.check(not broken and len(lengths) == scan["chains"],
                 f"{scan['chains']} chains from {scan['in']} to {scan['out']}, lengths {lengths}"
                 + (": " + "; ".join(broken) if broken else ""))
    report.check(on_chain == flops, f"every scan flop on a chain ({len(on_chain)} of {len(flops)})")
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1, f"chains balanced within one flop ({min(lengths)} to {max(lengths)})")


def check_spares(design, target, report):
    """Spare groups: their count, kinds, tied inputs and spread over a grid of the core."""
    components = design["components"]
    groups = {}
    for name, component in components.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            groups.setdefault(int(match.group(1)), []).append(name)
    low, high = target["groups"]
    report.check(low <= len(groups) <= high, f"{len(groups)} spare groups (target {low} to {high})")

    incomplete = []
    for group, names in sorted(groups.items()):
        kinds = sorted(re.match(r"([A-Z]+[0-9]*)x", components[name]["master"]).group(1)
                       for name in names if not name.endswith("_tie"))
        if kinds != SPARE_KINDS or f"spare_{group}_tie" not in names:
            incomplete.append(str(group))
    report.check(not incomplete, f"every group holds a tie cell and {', '.join(SPARE_KINDS)}"
                 + (f": groups {' '.join(incomplete[:8])} differ" if incomplete else ""))

    logic = [name for name, component in components.items()
             if not matches(component["master"], PHYSICAL) and "_ASAP7_" in component["master"]]
    spares = sum(len(names) for names in groups.values())
    share = 100.0 * spares / max(len(logic), 1)
    report.check(SPARE_SHARE_PCT[0] <= share <= SPARE_SHARE_PCT[1],
                 f"{spares} spare cells, {share:.2f}% of {len(logic)} cells (target {SPARE_SHARE_PCT[0]} to {SPARE_SHARE_PCT[1]}%)")

    # Each gate's pins on its tie net alone, outputs open; the flop's D on it
    pin_nets = {}
    for net, joined in design["nets"].items():
        for component, pin in joined:
            pin_nets.setdefault(component, {})[pin] = net
    untied = []
    for group, names in groups.items():
        tie = f"spare_{group}_low"
        for name in names:
            pins = pin_nets.get(name, {})
            if name.endswith("_tie"):
                wrong = not pins or set(pins.values()) != {tie}
            elif components[name]["master"].startswith("SDFH"):
                wrong = pins.get("D") != tie
            else:
                wrong = not pins or set(pins.values()) != {tie}
            if wrong:
                untied.append(name)
    report.check(not untied, "every spare input on its group's tie net, gate outputs open"
                 + (f": {' '.join(sorted(untied)[:5])}" if untied else ""))

    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows), max(r[1] for r in rows))
    grid = target["grid"]
    counts = [[0] * grid for _ in range(grid)]
    for names in groups.values():
        place = components[names[0]]["place"]
        if place is None:
            continue
        column = min(grid - 1, max(0, int((place[0] - core[0]) / (core[2] - core[0]) * grid)))
        row = min(grid - 1, max(0, int((place[1] - core[1]) / (core[3] - core[1]) * grid)))
        counts[grid - 1 - row][column] += 1
    lowest = min(min(row) for row in counts)
    report.check(lowest >= target["per_block"],
                 f"spare groups in a {grid} by {grid} grid of the core, north row first: "
                 f"{' / '.join(' '.join(str(n) for n in row) for row in counts)} (target at least {target['per_block']} a block)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    cells = read_lef(sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_*.lef"))) + args.lef)
    design = read_def(args.def_file)
    target = TARGETS[args.level]
    report = Report()
    check_outline(design, cells, target, report)
    check_pins(design, target, report)
    check_layers(design, target, report)
    check_scan(design, target, report)
    check_spares(design, target["spares"], report)
    print(f"{args.level}: {report.failed} of the floorplan and scan targets missed" if report.failed
          else f"{args.level}: floorplan and scan targets met")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
