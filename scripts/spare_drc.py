#!/usr/bin/env python3
"""One rule of the kit's DRC deck on every spare group of a layout."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DECK = "/opt/orfs/flow/platforms/asap7/drc/asap7.lydrc"
MARGIN_UM = 3.0
# Markers this close to a clip's edge come from the cut, not the layout.
EDGE_UM = 1.0


def spare_groups(def_file):
    """Box of each spare group in um, from the placed components of the DEF."""
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    groups = {}
    pattern = r"^\s*-\s+spare_(\d+)_\S+\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for group, x, y in re.findall(pattern, text, re.MULTILINE):
        x = float(x) / units
        y = float(y) / units
        low_x, low_y, high_x, high_y = groups.get(group, (x, y, x, y))
        groups[group] = (min(low_x, x), min(low_y, y), max(high_x, x), max(high_y, y))
    return {int(group): box for group, box in groups.items()}


def clip_groups(gds, groups, folder):
    """One GDS for each group, cut from the layout around it."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    files = {}
    for group, (low_x, low_y, high_x, high_y) in groups.items():
        box = db.DBox(low_x - MARGIN_UM, low_y - MARGIN_UM, high_x + 2 * MARGIN_UM, high_y + 2 * MARGIN_UM)
        clip = layout.cell(layout.clip(top.cell_index(), box.to_itype(layout.dbu)))
        clip.name = f"spare_{group}"
        options = db.SaveLayoutOptions()
        options.select_cell(clip.cell_index())
        path = os.path.join(folder, f"spare_{group}.gds")
        layout.write(path, options)
        files[group] = (path, box)
    return files


def run_deck(deck, path):
    report = path.replace(".gds", ".lyrdb")
    log = path.replace(".gds", ".log")
    with open(log, "w") as stream:
        result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={path}", "-rd", f"report_file={report}"],
                                stdout=stream, stderr=subprocess.STDOUT, timeout=900)
    if result.returncode or not os.path.exists(report):
        raise RuntimeError(f"the deck stopped on {path} (see {log})")
    return report


def markers(report, rule, box, clip_name):
    """Markers of one rule inside the clip, away from its edges."""
    found = []
    root = ElementTree.parse(report).getroot()
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        if category != rule:
            continue
        # The deck works by hierarchy, and gives a marker inside a cell in the
        # cell's own coordinates, which lie inside the clip.
        cell = item.findtext("cell", "")
        if cell != clip_name:
            found.append((float("nan"), float("nan"), cell))
            continue
        values = item.findtext("values/value", "")
        numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", values)]
        if len(numbers) < 2:
            raise ValueError(f"{report}: marker without a place: {values}")
        x = sum(numbers[0::2]) / len(numbers[0::2])
        y = sum(numbers[1::2]) / len(numbers[1::2])
        inside = (box.left + EDGE_UM < x < box.right - EDGE_UM) and (box.bottom + EDGE_UM < y < box.top - EDGE_UM)
        if inside:
            found.append((x, y, cell))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("folder")
    parser.add_argument("--rule", default="V0.M1.AUX.3")
    parser.add_argument("--deck", default=DECK)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    # The deck opens its report relative to its own working folder, so every
    # path it gets is absolute.
    args.folder = os.path.abspath(args.folder)
    args.gds = os.path.abspath(args.gds)
    os.makedirs(args.folder, exist_ok=True)
    groups = spare_groups(args.def_file)
    if not groups:
        print(f"CHECK spare_drc FAIL no spare group in {args.def_file}")
        return 1
    files = clip_groups(args.gds, groups, args.folder)

    failed = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        reports = {group: pool.submit(run_deck, args.deck, path) for group, (path, box) in files.items()}
        for group in sorted(reports):
            try:
                found = markers(reports[group].result(), args.rule, files[group][1], f"spare_{group}")
            except (RuntimeError, ValueError, ElementTree.ParseError, subprocess.TimeoutExpired) as error:
                print(f"CHECK spare_drc FAIL group {group}: {error}")
                return 1
            places = " ".join(f"in {cell}" if x != x else f"at ({x:.2f}, {y:.2f})" for x, y, cell in found)
            print(f"spare_{group}: {len(found)} {args.rule} {places}".rstrip())
            if found:
                failed.append(group)

    if failed:
        print(f"CHECK spare_drc FAIL {args.rule} in {len(failed)} of {len(groups)} spare groups")
        return 1
    print(f"CHECK spare_drc PASS no {args.rule} in {len(groups)} spare groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
