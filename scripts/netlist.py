"""Reader for the gate-level Verilog that synthesis and the router write."""

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<const>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=])
""", re.X)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """The bits of a declared net or port, most significant first."""
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def constant_bits(text):
    size, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(f"{int(d, 16):04b}" if d.lower() not in "xz" else d * 4 for d in digits)
    else:
        bits = f"{int(digits):b}"
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{b.lower()}" for b in bits]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self, wanted=None):
        if self.at >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        kind, value = self.items[self.at]
        if wanted is not None and value != wanted:
            raise NetlistError(f"expected '{wanted}', found '{value}' at token {self.at}")
        self.at += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        """Bits of a connection, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.at]
        self.at += 1
        if kind == "const":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if width:
                        module.widths[name] = width
                    if word != "wire":
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    right = right[-len(left):] if len(right) > len(left) else ["1'b0"] * (len(left) - len(right)) + right
                module.assigns += list(zip(left, right))
            else:
                instance = Instance(word, self.take())
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    instance.pins[pin] = bits
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(instance)

    def modules(self):
        found = {}
        while self.at < len(self.items):
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found


def read(paths):
    """Every module of the given netlists, by name."""
    found = {}
    for path in paths:
        found.update(Parser(open(path).read()).modules())
    return found


def pin_bits(instance, pin, width):
    """Bits of an instance's bus pin, index 0 first."""
    bits = instance.pins.get(pin, [])
    if len(bits) != width:
        raise NetlistError(f"{instance.name}: pin {pin} has {len(bits)} bits, not {width}")
    return list(reversed(bits))


def flavour(cell):
    """Threshold flavour of a kit cell (L, R or SL), or None."""
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
    return match.group(1) if match else None


def block_mismatches(paths, top, block):
    """Ports of BLOCK whose width differs from what the top's instances connect."""
    modules = read(paths)
    if top not in modules or block not in modules:
        raise NetlistError(f"no module {top} or {block} in {' '.join(paths)}")
    ports = {port: len(modules[block].bits(port)) for port in modules[block].ports}
    found = []
    copies = 0
    for instance in modules[top].instances:
        if instance.cell != block:
            continue
        copies += 1
        for port, width in ports.items():
            given = len(instance.pins.get(port, []))
            if given != width:
                found.append(f"{instance.name}.{port} has {given} of {width} bits")
    return copies, found
