"""Structural Verilog reader"""

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.port_order = []
        self.ports = {}
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Every bit of a declared net or port, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name, pins, line):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.line = line


def tokens(text, source):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)
    line = 1
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "space":
            line += value.count("\n")
            continue
        if kind == "other":
            raise NetlistError(f"{source}:{line}: unexpected character {value!r}")
        if kind == "escaped":
            kind, value = "name", value[1:]
        result.append((kind, value, line))
    return result


class Parser:
    def __init__(self, text, source):
        self.source = source
        self.items = tokens(text, source)
        self.at = 0

    def peek(self):
        if self.at >= len(self.items):
            return ("end", "", self.items[-1][2] if self.items else 0)
        return self.items[self.at]

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.source}: unexpected end of file")
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            raise NetlistError(f"{self.source}:{token[2]}: expected {value or kind}, found {token[1]!r}")
        self.at += 1
        return token

    def fail(self, text):
        raise NetlistError(f"{self.source}:{self.peek()[2]}: {text}")

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail(f"expected module, found {self.peek()[1]!r}")
            found.append(self.module())
        return found

    def range(self):
        self.take("[")
        msb = int(self.take(kind="number")[1])
        self.take(":")
        lsb = int(self.take(kind="number")[1])
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name")[1], self.source)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in DIRECTIONS:
                    self.fail("ANSI port lists are not read")
                module.port_order.append(self.take(kind="name")[1])
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in DIRECTIONS or value in ("wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                module.assigns.extend(zip(left, right))
            elif kind == "name":
                self.instance(module)
            else:
                self.fail(f"unexpected {value!r} in module {module.name}")
        for port in module.port_order:
            if port not in module.directions:
                raise NetlistError(f"{self.source}: port {port} of {module.name} has no direction")
            module.ports[port] = module.bits(port)
        return module

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] == "wire":
            self.take()
        width = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take(kind="name")[1]
            if width:
                module.ranges[name] = width
            if kind in DIRECTIONS:
                module.directions[name] = kind
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.take(kind="name")[1]
        if self.peek()[1] == "#":
            self.fail("parameterized instances are not read")
        name, line = self.take(kind="name")[1:]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins, line))

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "name":
            self.take()
            if self.peek()[1] != "[":
                return module.bits(value)
            self.take("[")
            high = int(self.take(kind="number")[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take(kind="number")[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        self.fail(f"unexpected {value!r} in an expression")


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"$const{b}" for b in bits]


def read(paths):
    """Modules of every file by name; a module defined twice is an error."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in Parser(text, str(path)).modules():
            if module.name in modules:
                raise NetlistError(f"module {module.name} is defined in both {modules[module.name].source} and {path}")
            modules[module.name] = module
    return modules
