import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor"}


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    master: str
    name: str
    pins: dict  # pin name -> list of bit keys, most significant first


@dataclass
class Module:
    name: str
    port_order: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)  # net or port name -> (msb, lsb)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)  # (target bit, source bit)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, i) for i in range(msb, lsb + step, step)]


def tokens(text):
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        escaped, word, based, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", "\\" + escaped)
        elif word is not None:
            yield ("id", word)
        elif based is not None:
            yield ("const", based)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("eof", "")

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "eof":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{item[1]}' (token {self.position})")
        self.position += 1
        return item

    def name(self):
        kind, value = self.take()
        if kind != "id":
            raise NetlistError(f"{self.path}: expected a name, found '{value}' (token {self.position})")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "num":
            raise NetlistError(f"{self.path}: expected a number, found '{value}'")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def modules(self):
        found = {}
        while self.peek()[0] != "eof":
            _, value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.port_order.append(self.name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        pending = []
        while True:
            value = self.peek()[1]
            if value == "endmodule":
                self.take()
                break
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                self.take()
                while True:
                    target = self.expression()
                    self.take("=")
                    source = self.expression()
                    pending.append(("assign", target, source))
                    if self.take()[1] == ";":
                        break
            else:
                pending.append(("instance", self.instance()))
        for entry in pending:
            if entry[0] == "assign":
                targets = expand(module, entry[1])
                sources = expand(module, entry[2])
                if len(targets) != len(sources):
                    raise NetlistError(f"{self.path}: assign of {len(sources)} bits to {len(targets)} in {module.name}")
                module.assigns.extend(zip(targets, sources))
            else:
                master, name, connections = entry[1]
                pins = {pin: expand(module, tree) for pin, tree in connections}
                module.instances.append(Instance(master, name, pins))
        return module

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        span = self.range()
        while True:
            name = self.name()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if span is not None:
                module.ranges[name] = span
            if self.take()[1] == ";":
                break

    def instance(self):
        master = self.name()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        name = self.name()
        self.take("(")
        connections = []
        while self.peek()[1] != ")":
            if self.take()[1] != ".":
                raise NetlistError(f"{self.path}: connection by position in {master} {name}")
            pin = self.name()
            self.take("(")
            tree = None if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if tree is not None:
                connections.append((pin, tree))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return master, name, connections

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "const":
            self.take()
            return ("const", value)
        name = self.name()
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            span = (high, low)
        return ("ref", name, span)


def expand(module, tree):
    if tree[0] == "concat":
        return [bit for part in tree[1] for bit in expand(module, part)]
    if tree[0] == "const":
        width, _, digits = tree[1].partition("'")
        base = digits.lstrip("sS")[0].lower()
        value = digits.lstrip("sS")[1:].replace("_", "")
        if base != "b":
            raise NetlistError(f"constant {tree[1]} is not binary")
        value = value.rjust(int(width) if width else len(value), value[0] if value[0] in "xXzZ" else "0")
        return [("const", c.lower()) for c in value]
    _, name, span = tree
    if span is None:
        return module.bits(name)
    high, low = span
    step = -1 if high >= low else 1
    return [(name, i) for i in range(high, low + step, step)]


def read_modules(path):
    with open(path) as handle:
        return Parser(handle.read(), path).modules()


CELL_HEADER = re.compile(r"^\s*module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
CELL_DIRECTION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
ANSI_PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)")


def read_cell_pins(path):
    """Pin directions and ranges of the modules in a model file, in either port style."""
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    cells = {}
    for match in CELL_HEADER.finditer(text):
        name, _, header, body = match.groups()
        pins = {}
        if header and re.search(r"\b(input|output|inout)\b", header):
            for direction, msb, lsb, pin in ANSI_PORT.findall(header):
                pins[pin] = (direction, (int(msb), int(lsb)) if msb else None)
        else:
            for direction, names in CELL_DIRECTION.findall(body):
                span = re.match(r"\s*(?:wire|logic|reg)?\s*\[(\d+):(\d+)\]", names)
                names = re.sub(r"^\s*(?:wire|logic|reg)?\s*(\[\d+:\d+\])?", "", names)
                for pin in names.split(","):
                    pins[pin.strip()] = (direction, (int(span.group(1)), int(span.group(2))) if span else None)
        cells[name] = pins
    return cells
