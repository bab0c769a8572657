import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d+)
  | (?P<mark>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"}


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        yield kind, match.group(kind)


class Parser:
    # structural Verilog only: declarations, instances and plain assigns

    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.at]
        if expected is not None and value != expected:
            raise ValueError(f"expected '{expected}', found '{value}'")
        self.at += 1
        return value

    def modules(self):
        found = {}
        while self.at < len(self.items):
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take()
        self.take(";")
        while self.peek() != "endmodule":
            word = self.take()
            if word in DECLARATIONS:
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                module.instances.append(Instance("assign", f"assign{len(module.instances)}",
                                                 {"Y": left, "A": right}))
                self.take(";")
            else:
                self.instance(module, word)
        self.take()
        return module

    def declaration(self, module, word):
        direction = word if word in ("input", "output", "inout") else None
        bounds = None
        while self.peek() in DECLARATIONS:
            self.take()
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if direction:
                module.directions[name] = direction
            if self.take() == ";":
                break

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                value = self.take()
                depth += value == "("
                depth -= value == ")"
                if value == ")" and depth == 0:
                    break
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in value:
            width = int(value.split("'")[0])
            return [value] * width
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)


def read_modules(paths):
    found = {}
    for path in paths:
        found.update(Parser(open(path).read()).modules())
    return found


MODEL_MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
MODEL_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(\[([^:\]]*):([^\]]*)\])?([^;]*);")


def model_directions(paths):
    # behavioural models: only their port declarations are read
    found = {}
    for path in paths:
        for match in MODEL_MODULE.finditer(open(path).read()):
            module = Module(match.group(1))
            for port in MODEL_PORT.finditer(match.group(2)):
                for name in port.group(5).split(","):
                    name = name.strip().split("=")[0].strip()
                    if not re.fullmatch(r"[A-Za-z_]\w*", name):
                        continue
                    module.directions[name] = port.group(1)
                    bounds = (port.group(3) or "").strip(), (port.group(4) or "").strip()
                    if all(bound.isdigit() for bound in bounds):
                        module.ranges[name] = tuple(map(int, bounds))
            found[module.name] = module
    return found


def pin_bits(cell, pin, count):
    if cell is not None and pin in cell.ranges:
        return cell.bits(pin)
    if count == 1:
        return [pin]
    return [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]


def drivers(module, library):
    # ('port', bit) for a module input, else (instance, pin bit)
    driven = {}
    for port in module.ports:
        if module.directions.get(port) == "input":
            for bit in module.bits(port):
                driven[bit] = ("port", bit)
    for instance in module.instances:
        cell = library.get(instance.cell)
        for pin, nets in instance.pins.items():
            if instance.cell == "assign":
                direction = "output" if pin == "Y" else "input"
            elif cell is None or pin not in cell.directions:
                continue
            else:
                direction = cell.directions[pin]
            if direction != "output":
                continue
            for bit, net in zip(pin_bits(cell, pin, len(nets)), nets):
                driven[net] = (instance, bit)
    return driven
