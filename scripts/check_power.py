#!/usr/bin/env python3
"""Idle standard-cell power against full load, from two power reports."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LIMIT_PCT = 15.0
PASS_CLKS = 72
ROWS_PER_PASS = 8


def read_power(path):
    """Total power (W) of a report, with the count of pins that the dump annotated."""
    text = open(path).read()
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    if not total:
        raise ValueError(f"{path} has no Total line")
    annotation = open(path + ".annotation").read()
    read = re.search(r"^vcd\s+(\d+)", annotation, re.M)
    missing = re.search(r"^unannotated\s+(\d+)", annotation, re.M)
    if not read or not missing:
        raise ValueError(f"{path}.annotation is unreadable")
    return float(total.group(4)), int(read.group(1)), int(missing.group(1))


def read_window(path):
    """Clock cycles, rows and beats of a simulated window."""
    match = re.search(r"^power: (\w+) window of (\d+) clk cycles, (\d+) rows and (\d+) beats in it",
                      open(path).read(), re.M)
    if not match:
        raise ValueError(f"{path} reports no finished window")
    return int(match.group(2)), int(match.group(3)), int(match.group(4))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("idle")
    parser.add_argument("full")
    parser.add_argument("--idle-log", required=True)
    parser.add_argument("--full-log", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--note", default="")
    args = parser.parse_args()

    try:
        copies, mismatches = netlist.block_mismatches([args.top_netlist, args.tile_netlist], "rodna_mxu", "mxu_tile")
    except (OSError, netlist.NetlistError) as error:
        print(f"CHECK idle_power FAIL unreadable netlist: {error}")
        return 1
    if copies != 16 or mismatches:
        print(f"CHECK idle_power FAIL {copies} tiles, {mismatches[0] if mismatches else 'in the top'}")
        return 1

    try:
        idle, idle_pins, idle_missing = read_power(args.idle)
        full, full_pins, full_missing = read_power(args.full)
        idle_window = read_window(args.idle_log)
        full_window = read_window(args.full_log)
    except (OSError, ValueError) as error:
        print(f"CHECK idle_power FAIL missing or unreadable report: {error}")
        return 1
    if not idle_pins or not full_pins or idle_missing or full_missing:
        print(f"CHECK idle_power FAIL activity of {idle_pins} and {full_pins} pins read, "
              f"{idle_missing} and {full_missing} left unannotated")
        return 1
    if idle_window[1] or idle_window[2]:
        print(f"CHECK idle_power FAIL the idle window moved {idle_window[1]} rows and {idle_window[2]} beats")
        return 1
    clks, rows, beats = full_window
    passes = clks // PASS_CLKS
    if rows < ROWS_PER_PASS * (passes - 1) or beats < 64 * (passes - 1):
        print(f"CHECK idle_power FAIL the full-load window of {clks} cycles moved only {rows} rows and {beats} beats")
        return 1
    print(f"power: full load moved {rows} rows and {beats} beats in {clks} cycles")
    if full <= 0:
        print("CHECK idle_power FAIL no full-load power")
        return 1

    share = 100.0 * idle / full
    print(f"FIGURE idle_power_mw {1000 * idle:.3f}")
    print(f"FIGURE full_power_mw {1000 * full:.3f}")
    print(f"FIGURE idle_power_pct {share:.2f}")
    note = f" ({args.note})" if args.note else ""
    summary = f"idle {1000 * idle:.3f} mW is {share:.2f}% of full load {1000 * full:.3f} mW (at most {LIMIT_PCT:.0f}%){note}"
    if share > LIMIT_PCT:
        print(f"CHECK idle_power FAIL {summary}")
        return 1
    print(f"CHECK idle_power PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
