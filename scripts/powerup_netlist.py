#!/usr/bin/env python3
"""Netlist copies for the power-up runs, with chosen registers set by name."""

import argparse
import os
import re
import sys

FORCE = re.compile(r"^\s*force\s+dut\.([\w.]+)\s*=\s*([^;]+?)\s*;", re.M)
RELEASE = re.compile(r"^\s*release\s+dut\.([\w.]+)\s*;", re.M)
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)

# The kit's flops keep their state in a UDP, which a force and release on
# the output net cannot leave behind, so each chosen flop becomes one of these.
# The state is the register's own value and QN its inverse, as synthesis keeps
# the polarity of every register. A clock that rises to X keeps the state
# only where D agrees with it, but a clock that returns from X is taken more
# loosely than in the kit's table, which matters only where a clock can be
# unknown.
MODELS = {
    "DFFHQN": """module {name} (QN, D, CLK);
  output QN;
  input D, CLK;
  reg state;

  assign QN = ~state;

  always @(posedge CLK)
    state <= CLK === 1'b1 || D === state ? D : 1'bx;
endmodule
""",
    # Set wins over reset, and an unknown set or reset keeps only the value
    # that it would give. Only a pin that leaves a known level can make the
    # state unknown, so the nets that rise from X at time 0 leave a deposit in
    # place. A pin that is low from time 0 may give no event, hence the
    # initial block.
    "DFFASRHQN": """module {name} (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;
  reg state;
  reg reset_before;
  reg set_before;

  assign QN = ~state;

  always @(RESETN or SETN) begin
    if (SETN === 1'b0) state <= 1'b1;
    else if (RESETN === 1'b0) state <= SETN === 1'b1 ? 1'b0 : 1'bx;
    else if ((RESETN !== reset_before && !$isunknown(reset_before) || SETN !== set_before && !$isunknown(set_before))
             && (SETN !== 1'b1 && state !== 1'b1 || RESETN !== 1'b1 && state !== 1'b0))
      state <= 1'bx;
    reset_before = RESETN;
    set_before = SETN;
  end

  initial begin
    wait (!$isunknown({{RESETN, SETN}}));
    if (SETN === 1'b0) state <= 1'b1;
    else if (RESETN === 1'b0) state <= 1'b0;
  end

  always @(posedge CLK)
    if (SETN === 1'b1 && RESETN === 1'b1) state <= CLK === 1'b1 || D === state ? D : 1'bx;
    else if (SETN !== 1'b0 && RESETN !== 1'b0)
      state <= D === 1'b1 && RESETN === 1'b1 || D === 1'b0 && SETN === 1'b1 ? D : 1'bx;
endmodule
""",
}
CELL = re.compile(r"^(DFFHQN|DFFASRHQN)x\d+_\w+$")


class Failure(Exception):
    pass


def top_text(text, top):
    match = re.search(rf"^module\s+{re.escape(top)}\b.*?^endmodule\b", text, re.S | re.M)
    if not match:
        raise Failure(f"no module {top}")
    return match.start(), match.end()


def bit_value(value, index, width):
    """The value of one bit of a register, from the bench's expression."""
    if value in ("'0", "'1"):
        return "1'b" + value[1]
    literal = re.fullmatch(r"(\d+)'b([01xz_]+)", value)
    if literal:
        digits = literal.group(2).replace("_", "").rjust(int(literal.group(1)), "0")
        if int(literal.group(1)) != width:
            raise Failure(f"the value {value} has {literal.group(1)} bits, the register {width}")
        return "1'b" + digits[len(digits) - 1 - index]
    cast = re.fullmatch(r"(\d+)'\((\w+)\)", value)
    if cast:
        if int(cast.group(1)) != width:
            raise Failure(f"the value {value} has {cast.group(1)} bits, the register {width}")
        return f"{cast.group(2)}[{index}]"
    if re.fullmatch(r"\w+", value):
        return f"{value}[{index}]"
    raise Failure(f"no bits can be taken from the value {value}")


def chosen_registers(bench):
    text = open(bench).read()
    forces = FORCE.findall(text)
    released = set(RELEASE.findall(text))
    if not forces:
        raise Failure(f"no force on dut in {bench}")
    for path, _ in forces:
        if path not in released:
            raise Failure(f"{path} is forced in {bench} and never released")
    paths = [path for path, _ in forces]
    repeated = sorted({path for path in paths if paths.count(path) > 1})
    if repeated:
        raise Failure(f"forced more than once in {bench}: {' '.join(repeated)}")
    return forces


def find_cells(instances, path):
    """The cells of one register, by bit, or under None for a single bit."""
    scalar = [entry for entry in instances if entry[1].startswith(path + "$")]
    bits = {}
    for entry in instances:
        match = re.match(re.escape(path) + r"\[(\d+)\]\$", entry[1])
        if match:
            bits.setdefault(int(match.group(1)), []).append(entry)
    if scalar and bits:
        raise Failure(f"{path} is found as one register and as {len(bits)} bits")
    if scalar:
        if len(scalar) > 1:
            raise Failure(f"{path} is found {len(scalar)} times: {' '.join(entry[1] for entry in scalar)}")
        return {None: scalar[0]}
    if not bits:
        raise Failure(f"{path} is not found")
    for index, entries in bits.items():
        if len(entries) > 1:
            raise Failure(f"{path}[{index}] is found {len(entries)} times")
    missing = sorted(set(range(max(bits) + 1)) - set(bits))
    if missing:
        raise Failure(f"{path} has no cell for bits {' '.join(map(str, missing))}")
    return {index: entries[0] for index, entries in bits.items()}


def read_record(path):
    """Pin and polarity of each register bit that synthesis kept."""
    record = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 5:
            raise Failure(f"unreadable line in {path}: {line.strip()}")
        record[fields[0]] = fields[1:5]
    return record


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w$]", name) else name


def prepare(args):
    registers = chosen_registers(args.bench)
    text = open(args.netlist).read()
    start, end = top_text(text, args.top)
    instances = [(match.group(1), match.group(2).lstrip("\\"), match.start(1), match.end(1))
                 for match in INSTANCE.finditer(text, start, end)]
    record = read_record(args.registers) if args.registers else None

    swaps = []
    forces = []
    releases = []
    errors = []
    for path, value in registers:
        try:
            cells = find_cells(instances, path)
        except Failure as error:
            errors.append(str(error))
            continue
        width = len(cells) if None not in cells else 1
        if record is not None and None not in cells and f"{path}[{width}]" in record:
            errors.append(f"{path}[{width}] is in the register record and not in the netlist")
            continue
        for index, (cell, name, cell_start, cell_end) in sorted(cells.items(), key=lambda item: item[0] or 0):
            bit = path if index is None else f"{path}[{index}]"
            kind = CELL.match(cell)
            if not kind:
                errors.append(f"{bit} is a {cell}, which has no state model here")
                continue
            if record is not None:
                entry = record.get(bit)
                if entry is None:
                    errors.append(f"{bit} is not in the register record")
                    continue
                fate, instance, pin, polarity = entry
                if fate != "kept" or instance != name or (pin, polarity) != ("QN", "inverted"):
                    errors.append(f"{bit} is recorded as {fate} {instance} {pin} {polarity}, "
                                  f"the state model wants {name} kept at QN inverted")
                    continue
            try:
                state = value if index is None else bit_value(value, index, width)
            except Failure as error:
                errors.append(f"{path}: {error}")
                continue
            swaps.append((cell_start, cell_end, cell))
            target = f"dut.{escaped(name)}.state"
            forces.append(f"force {target} = {state};")
            releases.append(f"release {target};")
    if errors:
        for error in dict.fromkeys(errors):
            print(f"powerup_netlist: {error} in {args.netlist}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    pieces = []
    last = 0
    for cell_start, cell_end, cell in sorted(swaps):
        pieces += [text[last:cell_start], "powerup_" + cell]
        last = cell_end
    pieces.append(text[last:])
    netlist_out = os.path.join(args.out, args.top + ".v")
    with open(netlist_out, "w") as stream:
        stream.write("".join(pieces))

    with open(os.path.join(args.out, "flops.v"), "w") as stream:
        stream.write("`timescale 1ns/1ps\n")
        for cell in sorted({cell for _, _, cell in swaps}):
            stream.write("\n" + MODELS[CELL.match(cell).group(1)].format(name="powerup_" + cell))

    with open(os.path.join(args.out, "powerup_state.svh"), "w") as stream:
        stream.write("\n".join(forces + [""] + releases) + "\n")

    basis = f"polarity from {args.registers}" if record is not None else "no register record, QN taken as inverted"
    print(f"powerup_netlist: {len(registers)} registers, {len(swaps)} flops with their state in a variable, "
          f"{basis}, in {args.out}")
    return 0


def stuck(args):
    """Holds each named register at a value, its own flop left unconnected."""
    text = open(args.netlist).read()
    start, end = top_text(text, args.top)
    instances = [(match.group(1), match.group(2).lstrip("\\"), match.start(1), match.end(1))
                 for match in INSTANCE.finditer(text, start, end)]
    ties = []
    for setting in args.settings:
        path, _, value = setting.partition("=")
        if value not in ("0", "1"):
            print(f"powerup_netlist: {setting} does not give 0 or 1")
            return 1
        try:
            cells = find_cells(instances, path)
        except Failure as error:
            print(f"powerup_netlist: {error} in {args.netlist}")
            return 1
        if None not in cells:
            print(f"powerup_netlist: {path} has {len(cells)} bits, one is expected")
            return 1
        _, name, cell_start, _ = cells[None]
        body = re.compile(r"\((.*?)\);", re.S).search(text, cell_start)
        output = re.search(r"\.QN\(\s*([^)]*?)\s*\)", body.group(1))
        if not output or not output.group(1):
            print(f"powerup_netlist: {name} has no QN net")
            return 1
        ties.append((body.start(1) + output.start(1), body.start(1) + output.end(1), output.group(1),
                     "1'b0" if value == "1" else "1'b1", name))

    pieces = []
    last = 0
    for net_start, net_end, _, _, _ in sorted(ties):
        pieces.append(text[last:net_start])
        last = net_end
    pieces.append(text[last:end - len("endmodule")])
    for _, _, net, level, name in ties:
        pieces.append(f"  assign {net} = {level};\n")
        print(f"powerup_netlist: {name} held, QN net {net} at {level}")
    pieces.append(text[end - len("endmodule"):])
    with open(args.output, "w") as stream:
        stream.write("".join(pieces))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare", help="copy the netlist with the bench's registers as state models")
    first.add_argument("bench")
    first.add_argument("netlist")
    first.add_argument("out")
    first.add_argument("--top", default="rodna_mxu")
    first.add_argument("--registers", help="the register record of synthesis, for the polarity")
    second = steps.add_parser("stuck", help="copy the netlist with registers held at a value")
    second.add_argument("netlist")
    second.add_argument("output")
    second.add_argument("settings", nargs="+", metavar="REGISTER=VALUE")
    second.add_argument("--top", default="rodna_mxu")
    args = parser.parse_args()
    try:
        return {"prepare": prepare, "stuck": stuck}[args.step](args)
    except (Failure, OSError) as error:
        print(f"powerup_netlist: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
