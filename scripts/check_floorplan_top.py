#!/usr/bin/env python3
"""Holds the placed top to its floorplan targets.

Usage: check_floorplan_top.py DEF [--lef FILE ...]

The kit's cell LEFs are read from $FLOW_HOME; --lef adds the tile's abstract.
Exits 1 if any target is missed.
"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import LAYERS, Report, check_spares, edge_of, matches, read_def, read_lef  # noqa: E402

TILE = "mxu_tile"
ASPECT = 1.1
ASPECT_TOLERANCE = 0.002
CHANNEL_MAX_UM = 12.0
EDGES = [
    ("clk", "N"), ("pclk", "N"), ("rst_n", "N"), ("preset_n", "N"), ("apb_*", "N"),
    ("opa_*", "W"), ("opb_*", "W"),
    ("res_*", "E"),
    ("scan_*", "S"),
]
CLOCK_TOLERANCE_UM = 1.0
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = ["M8", "M9"]
SPARES = {"groups": (24, 30), "grid": 4, "per_block": 1}


def orientations(path):
    """Orientation of each placed component, from the DEF."""
    text = open(path).read()
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    found = {}
    for part in body.split(";"):
        words = part.split()
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                found[words[1]] = words[words.index(status) + 5]
    return found


def check_outline(design, report):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                 f"outline {width:.3f} x {height:.3f} um, aspect {width / height:.4f} (target {ASPECT} within {ASPECT_TOLERANCE})")


def check_tiles(design, cells, orient, report):
    tiles = {name: c for name, c in design["components"].items() if c["master"] == TILE}
    report.check(len(tiles) == 16, f"{len(tiles)} tiles (target 16)")
    wrong = [f"{name} {orient.get(name)}" for name in tiles if orient.get(name) != "N"]
    report.check(not wrong, f"every tile in R0{': ' + '; '.join(wrong[:4]) if wrong else ''}")
    if len(tiles) != 16 or TILE not in cells:
        report.check(False, "tile array: no abstract or wrong count")
        return
    width, height = cells[TILE]["size"]
    xs = sorted({round(c["place"][0], 3) for c in tiles.values()})
    ys = sorted({round(c["place"][1], 3) for c in tiles.values()})
    grid = len(xs) == 4 and len(ys) == 4 and all(
        (round(c["place"][0], 3), round(c["place"][1], 3)) in {(x, y) for x in xs for y in ys}
        for c in tiles.values())
    report.check(grid, f"tiles on a 4 x 4 grid (columns {xs}, rows {ys})")
    if not grid:
        return
    gaps_x = [round(b - a - width, 3) for a, b in zip(xs, xs[1:])]
    gaps_y = [round(b - a - height, 3) for a, b in zip(ys, ys[1:])]
    report.check(all(0 < gap <= CHANNEL_MAX_UM for gap in gaps_x + gaps_y),
                 f"channels {gaps_x} x {gaps_y} um (target at most {CHANNEL_MAX_UM})")


def check_pins(design, report):
    die = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] != "POWER" and pin["use"] != "GROUND"}
    unplaced = [name for name, pin in pins.items() if pin["place"] is None]
    report.check(not unplaced, f"every signal pin is placed{': not ' + ' '.join(unplaced[:5]) if unplaced else ''}")
    wrong = []
    for name, pin in pins.items():
        if pin["place"] is None:
            continue
        for pattern, edge in EDGES:
            if matches(name, [pattern]):
                if edge_of(pin["place"], die) != edge:
                    wrong.append(f"{name} on {edge_of(pin['place'], die)}, not {edge}")
                break
        else:
            wrong.append(f"{name} has no edge")
    report.check(not wrong, f"pin sides{': ' + '; '.join(wrong[:5]) if wrong else ''}")

    clock = pins.get("clk")
    if clock is None or clock["place"] is None:
        report.check(False, "clock pin clk is placed")
        return
    offset = clock["place"][0] - (die[0] + die[2]) / 2
    report.check(edge_of(clock["place"], die) == "N" and abs(offset) <= CLOCK_TOLERANCE_UM,
                 f"clk on the north edge, {offset:+.3f} um from its middle (within {CLOCK_TOLERANCE_UM} um)")


def check_layers(design, report):
    top = LAYERS.index(TOP_SIGNAL_LAYER)
    high = sorted(layer for layer in design["wire_layers"] if LAYERS.index(layer) > top)
    high += sorted({layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                    for layer in pin["layers"] if LAYERS.index(layer) > top})
    report.check(not high, f"no signal wire or pin above {TOP_SIGNAL_LAYER}{': ' + ' '.join(high) if high else ''}")
    supply_pins = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")
                   for layer in pin["layers"]}
    report.check(bool(supply_pins) and supply_pins <= set(SUPPLY_LAYERS),
                 f"supply pins on {' and '.join(SUPPLY_LAYERS)} only (found {' '.join(sorted(supply_pins)) or 'none'})")
    report.check(set(SUPPLY_LAYERS) <= design["supply_layers"],
                 f"supply mesh on {' and '.join(SUPPLY_LAYERS)} (found {' '.join(sorted(design['supply_layers']))})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    cells = read_lef(sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_*.lef"))) + args.lef)
    design = read_def(args.def_file)
    report = Report()
    check_outline(design, report)
    check_tiles(design, cells, orientations(args.def_file), report)
    check_pins(design, report)
    check_layers(design, report)
    check_spares(design, SPARES, report)
    print(f"rodna_mxu: {report.failed} of the floorplan targets missed" if report.failed
          else "rodna_mxu: floorplan targets met")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
