import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)     # pin bit -> net


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)     # name -> (direction, msb, lsb)
    port_order: list = field(default_factory=list)
    ranges: dict = field(default_factory=dict)    # bus name -> (msb, lsb)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)   # (left bits, right bits)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    if position != len(text):
        raise NetlistError(f"unreadable text at offset {position}")


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_to(")")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word not in (",", "input", "output", "inout", "wire", "reg"):
                    module.port_order.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif word in ("parameter", "localparam", "specify", "initial", "always", "defparam"):
                raise NetlistError(f"{module.name}: '{word}' is not structural")
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        msb = lsb = None
        if self.peek() in ("wire", "reg"):
            self.take()
        if self.peek() == "[":
            msb, lsb = self.range()
        while True:
            name = self.take()
            if msb is not None:
                module.ranges[name] = (msb, lsb)
            if kind in ("input", "output", "inout"):
                module.ports[name] = (kind, msb, lsb)
            word = self.take()
            if word == ";":
                return
            if word != ",":
                raise NetlistError(f"{module.name}: unexpected {word!r} in a declaration")

    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits += self.expression(module)
                word = self.take()
                if word == "}":
                    return bits
                if word != ",":
                    raise NetlistError(f"{module.name}: unexpected {word!r} in a concatenation")
        if "'" in word:
            return constant_bits(word)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        if word in module.ranges:
            msb, lsb = module.ranges[word]
            step = -1 if msb >= lsb else 1
            return [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [word]

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
        name = self.take()
        instance = Instance(cell, name)
        self.take("(")
        while self.peek() != ")":
            word = self.take()
            if word == ",":
                continue
            if word != ".":
                raise NetlistError(f"{module.name}/{name}: connections must be by name")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def constant_bits(word):
    size, value = word.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


# Pin bit -> net. A bus pin is split by the port's width where the module is
# defined in the netlist, else by the width of its connection.
def bind_pins(modules, instance):
    bound = {}
    definition = modules.get(instance.cell)
    for pin, bits in instance.pins.items():
        if definition is not None and pin in definition.ports:
            names = definition.port_bits(pin)
        elif len(bits) == 1:
            names = [pin]
        else:
            names = [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
        if len(names) != len(bits):
            raise NetlistError(f"{instance.name}: pin {pin} has {len(names)} bits and {len(bits)} nets")
        bound.update(zip(names, bits))
    return bound
