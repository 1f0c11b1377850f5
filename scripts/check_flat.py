#!/usr/bin/env python3
"""Flat timing and clock arrival of the top with its 16 tiles, from the sessions' reports."""

import argparse
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

INSERTION_PS = 595.0
# The cluster balances its own tree to 595 ps at the macro's clock pin. We
# allow 30 ps either way, the window that sign-off gives port registers on ASAP7.
INSERTION_TOLERANCE_PS = 30.0
SPREAD_PS = 100.0
TILE_MARK = "u_tile/"


def read_summary(folder):
    values = {}
    with open(os.path.join(folder, "summary.txt")) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"{folder}/summary.txt: unreadable line '{line.strip()}'")
            values[words[0]] = words[1]
    return values


def levels_problem(args):
    """Why the two netlists can't be linked into one, or None."""
    try:
        copies, mismatches = netlist.block_mismatches([args.top_netlist, args.tile_netlist], "rodna_mxu", "mxu_tile")
    except (OSError, netlist.NetlistError) as error:
        return f"unreadable netlist: {error}"
    if copies != 16:
        return f"{copies} tiles in {args.top_netlist}"
    if mismatches:
        return f"the tile netlist differs from the top's instances, {mismatches[0]}"
    return None


def session_problem(folder):
    """Why a session's results can't be trusted, or None."""
    log = folder.rstrip("/") + ".log"
    if not os.path.exists(log):
        return f"no log {log}"
    summary = read_summary(folder)
    if summary.get("tiles") != "16":
        return f"{summary.get('tiles')} tiles linked"
    return None


def timing(args):
    corners = {"ss": args.ss, "ff": args.ff}
    figures = {}
    problem = levels_problem(args)
    if problem:
        print(f"CHECK flat_timing FAIL {problem}")
        return 1
    try:
        for corner, folder in corners.items():
            problem = session_problem(folder)
            if problem:
                print(f"CHECK flat_timing FAIL {corner}: {problem}")
                return 1
            summary = read_summary(folder)
            for key in ("setup_wns_ps", "hold_wns_ps", "setup_failing_ends", "hold_failing_ends"):
                figures[f"{key}_{corner}"] = float(summary[key])
    except (OSError, KeyError, ValueError) as error:
        print(f"CHECK flat_timing FAIL missing or unreadable result: {error}")
        return 1

    for corner in corners:
        print(f"FIGURE flat_setup_wns_ps_{corner} {figures[f'setup_wns_ps_{corner}']:.1f}")
        print(f"FIGURE flat_hold_wns_ps_{corner} {figures[f'hold_wns_ps_{corner}']:.1f}")
    missed = [f"{kind} at {corner.upper()} {figures[f'{kind}_wns_ps_{corner}']:.1f} ps "
              f"({figures[f'{kind}_failing_ends_{corner}']:.0f} endpoints)"
              for corner in corners for kind in ("setup", "hold")
              if figures[f"{kind}_wns_ps_{corner}"] < 0]
    note = f" ({args.note})" if args.note else ""
    if missed:
        print(f"CHECK flat_timing FAIL {', '.join(missed)}{note}")
        return 1
    print(f"CHECK flat_timing PASS setup and hold met at SS and FF{note}")
    return 0


def read_arrivals(folder):
    arrivals = {}
    unclocked = []
    with open(os.path.join(folder, "arrivals.tsv")) as stream:
        header = stream.readline().split("\t")
        if header[0] != "pin":
            raise ValueError(f"{folder}/arrivals.tsv has no header")
        for line in stream:
            pin, early, late = line.rstrip("\n").split("\t")
            if early == "-":
                unclocked.append(pin)
            else:
                arrivals[pin] = (float(early) + float(late)) / 2
    return arrivals, unclocked


def clock(args):
    results = {}
    problem = levels_problem(args)
    if problem:
        print(f"CHECK clock_tree FAIL {problem}")
        return 1
    try:
        for corner, folder in (("ss", args.ss), ("ff", args.ff)):
            problem = session_problem(folder)
            if problem:
                print(f"CHECK clock_tree FAIL {corner}: {problem}")
                return 1
            results[corner] = read_arrivals(folder)
    except (OSError, ValueError) as error:
        print(f"CHECK clock_tree FAIL missing or unreadable arrivals: {error}")
        return 1

    figures = {}
    for corner, (arrivals, unclocked) in results.items():
        if not arrivals:
            print(f"CHECK clock_tree FAIL no register has a clock arrival at {corner.upper()}")
            return 1
        times = list(arrivals.values())
        tiles = [time for pin, time in arrivals.items() if TILE_MARK in pin]
        figures[corner] = {
            "mean": statistics.fmean(times), "low": min(times), "high": max(times),
            "registers": len(times), "tile_registers": len(tiles), "unclocked": len(unclocked)}
        print(f"FIGURE clock_insertion_ps_{corner} {figures[corner]['mean']:.1f}")
        print(f"FIGURE clock_spread_ps_{corner} {figures[corner]['high'] - figures[corner]['low']:.1f}")
        own = [time for pin, time in arrivals.items() if TILE_MARK not in pin]
        print(f"clock: {corner.upper()} {len(times)} registers, arrival {figures[corner]['low']:.1f} to "
              f"{figures[corner]['high']:.1f} ps, mean {statistics.fmean(own):.1f} ps over the top's {len(own)} and "
              f"{statistics.fmean(tiles) if tiles else 0:.1f} ps over the tiles' {len(tiles)}, {len(unclocked)} without a clock")

    slow = figures["ss"]
    missed = []
    if abs(slow["mean"] - INSERTION_PS) > INSERTION_TOLERANCE_PS:
        missed.append(f"mean insertion {slow['mean']:.1f} ps at SS (target {INSERTION_PS:.0f} "
                      f"within {INSERTION_TOLERANCE_PS:.0f})")
    if slow["high"] - slow["low"] > SPREAD_PS:
        missed.append(f"spread {slow['high'] - slow['low']:.1f} ps at SS (at most {SPREAD_PS:.0f})")
    if any(figure["unclocked"] for figure in figures.values()):
        missed.append(f"{slow['unclocked']} registers without a clock")
    if slow["tile_registers"] == 0:
        missed.append("no tile register in the session")
    note = f" ({args.note})" if args.note else ""
    if missed:
        print(f"CHECK clock_tree FAIL {', '.join(missed)}{note}")
        return 1
    print(f"CHECK clock_tree PASS mean {slow['mean']:.1f} ps, spread {slow['high'] - slow['low']:.1f} ps "
          f"over {slow['registers']} registers at SS{note}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("kind", choices=["timing", "clock"])
    parser.add_argument("ss")
    parser.add_argument("ff")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--note", default="")
    args = parser.parse_args()
    return timing(args) if args.kind == "timing" else clock(args)


if __name__ == "__main__":
    sys.exit(main())
