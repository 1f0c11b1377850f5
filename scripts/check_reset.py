#!/usr/bin/env python3
"""Four-state reset check of the control outputs, and of the unit after power-up and an APB reset."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

OUTPUTS = ["opa_ready", "opb_ready", "res_valid", "apb_pready", "apb_pslverr", "apb_prdata"]
FLOPS = ["SDFH*", "DFFHQN*"]
CONE_DEPTH = 4
POWERUP_CHECKS = 15
W1C_TRIES = {"a": 37, "b": 40, "c": 40, "d": 19}
W1C_CHECKS_PER_TRY = 10
W1C_LINES = [
    r"w1c: case (\w), (\d+) tries, (\d+) lost, (\d+) checks failed, [\d.]+ us",
    r"w1c: FAIL .*",
    r"w1c: (\d+) checks, (\d+) failed",
    r"w1c: \d+ rows, \d+ A and \d+ B beats",
    r"w1c: row \d+ reads .*",
]


def judge(args):
    try:
        text = open(args.log).read()
    except OSError as error:
        print(f"CHECK reset_{args.name} FAIL no simulation log: {error}")
        return 1
    samples = re.search(r"^reset: (\d+) clk and (\d+) pclk samples", text, re.M)
    total = re.search(r"^reset: (\d+) outputs unknown", text, re.M)
    if not samples or not total or int(samples.group(1)) == 0 or int(samples.group(2)) == 0:
        print(f"CHECK reset_{args.name} FAIL the simulation did not finish its watch ({args.log})")
        return 1
    unknown = re.findall(r"^reset: (\w+) unknown in (\d+) samples, first at ([\d.]+) ns", text, re.M)
    if len(unknown) != int(total.group(1)):
        print(f"CHECK reset_{args.name} FAIL unreadable report in {args.log}")
        return 1
    for name, count, first in unknown:
        print(f"reset: {name} unknown in {count} samples from {first} ns")
    print(f"FIGURE reset_unknown_outputs_{args.name} {len(unknown)}")
    watched = f"{samples.group(1)} clk and {samples.group(2)} pclk samples"
    if unknown:
        names = " ".join(name for name, _, _ in unknown)
        print(f"CHECK reset_{args.name} FAIL unknown after reset: {names} ({watched})")
        return 1
    print(f"CHECK reset_{args.name} PASS {', '.join(OUTPUTS)} known in {watched}")
    return 0


def powerup(args):
    try:
        text = open(args.log).read()
    except OSError as error:
        print(f"CHECK powerup_{args.name} FAIL no simulation log: {error}")
        return 1
    runs = re.findall(r"^powerup: order .*$", text, re.M)
    failures = re.findall(r"^powerup: FAIL .*$", text, re.M)
    total = re.search(r"^powerup: (\d+) checks, (\d+) failed$", text, re.M)
    for line in runs + failures:
        print(line)
    if not runs or not total:
        print(f"CHECK powerup_{args.name} FAIL the simulation did not finish its run ({args.log})")
        return 1
    checks, failed = int(total.group(1)), int(total.group(2))
    if failures or failed:
        print(f"CHECK powerup_{args.name} FAIL {max(failed, len(failures))} of {checks} checks failed")
        return 1
    if checks < POWERUP_CHECKS:
        print(f"CHECK powerup_{args.name} FAIL {checks} checks ran, {POWERUP_CHECKS} expected")
        return 1
    print(f"CHECK powerup_{args.name} PASS {checks} checks")
    return 0


def w1c(args):
    name = f"w1c_{args.name}"
    unknown = [case for case in args.cases if case not in W1C_TRIES]
    if unknown or not args.cases:
        print(f"CHECK {name} FAIL no such case: {args.cases}")
        return 1
    try:
        text = open(args.log).read()
    except OSError as error:
        print(f"CHECK {name} FAIL no simulation log: {error}")
        return 1
    lines = re.findall(r"^w1c: .*$", text, re.M)
    unread = [line for line in lines if not any(re.fullmatch(form, line) for form in W1C_LINES)]
    cases = re.findall(f"^{W1C_LINES[0]}$", text, re.M)
    failures = re.findall(r"^w1c: FAIL .*$", text, re.M)
    total = re.search(r"^w1c: (\d+) checks, (\d+) failed$", text, re.M)
    for line in re.findall(r"^w1c: case .*$", text, re.M) + failures:
        print(line)
    if not total:
        print(f"CHECK {name} FAIL the simulation did not finish its run ({args.log})")
        return 1
    if unread:
        print(f"CHECK {name} FAIL unreadable line in {args.log}: {unread[0]}")
        return 1

    tries = {case: int(count) for case, count, _, _ in cases}
    lost = {case: int(count) for case, _, count, _ in cases}
    short = [case for case in args.cases if tries.get(case, 0) < W1C_TRIES[case]]
    if short:
        ran = ", ".join(f"{case} {tries.get(case, 0)} of {W1C_TRIES[case]}" for case in short)
        print(f"CHECK {name} FAIL cases missing or cut short: {ran} tries")
        return 1
    run = sum(tries[case] for case in args.cases)
    checks, failed = int(total.group(1)), int(total.group(2))
    print(f"FIGURE {name}_lost_clears {sum(lost.get(case, 0) for case in args.cases)}")
    summary = ", ".join(f"{case} {tries[case]}" for case in args.cases)
    if failures or failed:
        lost_text = ", ".join(f"{case} {lost.get(case, 0)} of {tries[case]}" for case in args.cases)
        print(f"CHECK {name} FAIL {max(failed, len(failures))} of {checks} checks failed, clear lost in "
              f"{lost_text} tries")
        return 1
    if checks < W1C_CHECKS_PER_TRY * run:
        print(f"CHECK {name} FAIL {checks} checks ran, at least {W1C_CHECKS_PER_TRY * run} expected")
        return 1
    print(f"CHECK {name} PASS {checks} checks, SAT cleared across the APB reset in every try (cases {summary})")
    return 0


def unreset(args):
    """Ties D to QN on every register within a few gates of the port.

    Such a register holds X for ever in a four-state run, as one without any
    reset would, so the check must then fail.
    """
    modules = netlist.read([args.netlist])
    module = modules[args.module]
    drivers = {}
    for instance in module.instances:
        for pin in ("Y", "QN", "Q", "CON", "SN"):
            bits = instance.pins.get(pin)
            if bits:
                drivers[bits[0]] = instance
    for left, right in module.assigns:
        drivers.setdefault(left, right)

    flops = {}
    frontier = [bit for bit in module.bits(args.port)]
    seen = set(frontier)
    for _ in range(CONE_DEPTH):
        following = []
        for net in frontier:
            driver = drivers.get(net)
            if driver is None:
                continue
            if isinstance(driver, str):
                inputs = [driver]
            elif any(fnmatch.fnmatchcase(driver.cell, pattern) for pattern in FLOPS):
                flops[driver.name] = driver
                continue
            else:
                inputs = [bits[0] for pin, bits in driver.pins.items() if bits and pin not in ("Y", "QN", "Q", "CON", "SN")]
            for net_in in inputs:
                if net_in not in seen:
                    seen.add(net_in)
                    following.append(net_in)
        frontier = following
    if not flops:
        print(f"unreset: no register drives {args.port}")
        return 1

    text = open(args.netlist).read()
    for name, flop in flops.items():
        escaped = re.escape(("\\" + name + " ") if re.search(r"[^\w$]", name) else name + " ")
        match = re.search(escaped + r"\s*\((.*?)\);", text, re.S)
        if not match:
            print(f"unreset: {name} not found in the text")
            return 1
        body = match.group(1)
        qn = flop.pins["QN"][0]
        qn_text = re.search(r"\.QN\(([^)]*)\)", body).group(1)
        changed = re.sub(r"\.D\([^)]*\)", f".D({qn_text})", body)
        text = text[:match.start(1)] + changed + text[match.end(1):]
        print(f"unreset: {name} takes its own QN ({qn})")
    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"unreset: {len(flops)} registers behind {args.port} in {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("judge", help="read the simulation's log")
    first.add_argument("name")
    first.add_argument("log")
    second = steps.add_parser("powerup", help="read a power-up run's log")
    second.add_argument("name")
    second.add_argument("log")
    third = steps.add_parser("unreset", help="copy a netlist whose registers behind a port never leave X")
    third.add_argument("netlist")
    third.add_argument("module")
    third.add_argument("port")
    third.add_argument("output")
    fourth = steps.add_parser("w1c", help="read the log of a run of W1C tries ahead of an APB reset")
    fourth.add_argument("name")
    fourth.add_argument("log")
    fourth.add_argument("--cases", default="".join(W1C_TRIES), help="the cases that must have run")
    args = parser.parse_args()
    return {"judge": judge, "powerup": powerup, "w1c": w1c, "unreset": unreset}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
