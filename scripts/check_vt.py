#!/usr/bin/env python3
"""SLVT share of the cells of the whole unit, from the final netlists."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LIMIT_PCT = 32.0
# Taps, fill and decap cells have no function and are left out, as in the
# placement figures.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(module):
    """Cells by flavour in one module, and its blocks by name."""
    flavours = collections.Counter()
    blocks = collections.Counter()
    for instance in module.instances:
        flavour = netlist.flavour(instance.cell)
        if flavour is None:
            blocks[instance.cell] += 1
        elif not instance.cell.startswith(PHYSICAL):
            flavours[flavour] += 1
    return flavours, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_netlist")
    parser.add_argument("block_netlists", nargs="+")
    parser.add_argument("--top", default="rodna_mxu")
    args = parser.parse_args()

    try:
        modules = netlist.read([args.top_netlist] + args.block_netlists)
    except (OSError, netlist.NetlistError) as error:
        print(f"CHECK slvt_share FAIL unreadable netlist: {error}")
        return 1
    if args.top not in modules:
        print(f"CHECK slvt_share FAIL no module {args.top}")
        return 1

    own, blocks = count(modules[args.top])
    unknown = [name for name in blocks if name not in modules]
    if unknown or not blocks:
        print(f"CHECK slvt_share FAIL blocks without a netlist: {' '.join(unknown) or 'none found'}")
        return 1
    total = collections.Counter(own)
    for name, copies in blocks.items():
        cells, inner = count(modules[name])
        if inner:
            print(f"CHECK slvt_share FAIL {name} holds blocks of its own")
            return 1
        for flavour, number in cells.items():
            total[flavour] += copies * number
        share = 100.0 * cells["SL"] / sum(cells.values())
        print(f"FIGURE slvt_pct_{name} {share:.1f}")
        print(f"vt: {name} {sum(cells.values())} cells, {cells['L']} LVT, {cells['R']} RVT, {cells['SL']} SLVT, "
              f"{copies} copies")
    share = 100.0 * own["SL"] / sum(own.values())
    print(f"FIGURE slvt_pct_{args.top}_own {share:.1f}")
    print(f"vt: {args.top} own {sum(own.values())} cells, {own['L']} LVT, {own['R']} RVT, {own['SL']} SLVT")

    share = 100.0 * total["SL"] / sum(total.values())
    print(f"FIGURE slvt_pct {share:.1f}")
    summary = f"{total['SL']} of {sum(total.values())} cells of the unit are SLVT, {share:.1f}% (at most {LIMIT_PCT:.0f}%)"
    if share > LIMIT_PCT:
        print(f"CHECK slvt_share FAIL {summary}")
        return 1
    print(f"CHECK slvt_share PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
