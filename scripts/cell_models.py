#!/usr/bin/env python3
"""Writes simulation models of the kit's cells for every threshold flavour."""

import argparse
import glob
import os
import re
import sys

FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
PHYSICAL = ["TAPCELL_ASAP7_75t", "FILLER_ASAP7_75t", "FILLERxp5_ASAP7_75t",
            "DECAPx1_ASAP7_75t", "DECAPx2_ASAP7_75t", "DECAPx4_ASAP7_75t",
            "DECAPx6_ASAP7_75t", "DECAPx10_ASAP7_75t"]


def strip_timing(module):
    """The module without its specify block, its delayed inputs tied to the pins.

    The models drive the delayed_* copies of the inputs from $setuphold, so
    once the specify block is gone they must be assigned, or every flop and
    clock gate sees a floating input.
    """
    module = re.sub(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", "", module, flags=re.S | re.M)
    inputs = {pin for group in re.findall(r"^\s*input\s+([^;]*);", module, re.M)
              for pin in re.split(r"[\s,]+", group) if pin}
    delayed = sorted(pin for pin in set(re.findall(r"\bdelayed_(\w+)\b", module)) if pin in inputs)
    ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
    return re.sub(r"(^\s*endmodule\b)", ties.replace("\\", "\\\\") + r"\1", module, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.kit, "verilog", "stdcell", "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(sources) < 5:
        print(f"cell_models: only {len(sources)} model files under {args.kit}", file=sys.stderr)
        return 1

    primitives = {}
    modules = []
    for path in sources:
        text = open(path).read()
        for body, name in re.findall(r"^(primitive\s+(\w+).*?^endprimitive\b)", text, re.S | re.M):
            primitives.setdefault(name, body)
        modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule\b", text, re.S | re.M)

    count = 0
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/1ps\n\n")
        for body in primitives.values():
            out.write(body + "\n\n")
        for module in modules:
            module = strip_timing(module)
            for suffix in FLAVOURS.values():
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", module, count=1) + "\n\n")
                count += 1
        for stem in PHYSICAL:
            for suffix in FLAVOURS.values():
                out.write(f"module {stem}_{suffix};\nendmodule\n\n")
    print(f"cell_models: {count} cell models from {len(sources)} files in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
