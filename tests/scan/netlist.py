import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>.)
""", re.X | re.S)

DIRECTIONS = ("input", "output", "inout")
DECLARATIONS = DIRECTIONS + ("wire", "reg", "logic", "tri", "supply0", "supply1")
IGNORED_WORDS = {"reg", "wire", "logic", "signed"}


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group()


def bit(name, index=None):
    return name if index is None else f"{name}[{index}]"


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict            # pin name -> list of net bits, most significant first


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)   # port name -> input, output
    ranges: dict = field(default_factory=dict)       # net or port name -> (msb, lsb)
    instances: list = field(default_factory=list)

    # the bits of a port or net, most significant first
    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [bit(name, index) for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise SyntaxError("unexpected end of the netlist")
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, read {value!r} at token {self.position}")
        self.position += 1
        return value

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def identifier(self):
        kind, value = self.peek()
        if kind not in ("name", "escaped"):
            raise SyntaxError(f"expected a name, read {value!r} at token {self.position}")
        self.position += 1
        return value


def constant_bits(text):
    width, _, value = text.partition("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    else:
        number = int(digits, {"d": 10, "h": 16, "o": 8}[base])
        bits = format(number, "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"'{b}" for b in bits]


def expression_bits(reader, module):
    kind, value = reader.peek()
    if value == "{":
        reader.take("{")
        bits = []
        while True:
            bits += expression_bits(reader, module)
            if reader.take() == "}":
                return bits
    if kind == "number":
        reader.take()
        return constant_bits(value)
    name = reader.identifier()
    if reader.peek()[1] == "[":
        reader.take("[")
        first = int(reader.take())
        if reader.peek()[1] == ":":
            reader.take(":")
            last = int(reader.take())
            reader.take("]")
            step = -1 if first >= last else 1
            return [bit(name, index) for index in range(first, last + step, step)]
        reader.take("]")
        return [bit(name, first)]
    return module.bits(name)


def read_module(reader):
    reader.take("module")
    module = Module(reader.identifier())
    if reader.peek()[1] == "(":
        reader.take("(")
        while reader.peek()[1] != ")":
            value = reader.take()
            if value != ",":
                module.ports.append(value)
        reader.take(")")
    reader.take(";")

    while True:
        kind, value = reader.peek()
        if value == "endmodule":
            reader.take()
            return module
        if value in DECLARATIONS:
            reader.take()
            while reader.peek()[1] in IGNORED_WORDS:
                reader.take()
            width = reader.range() if reader.peek()[1] == "[" else None
            while True:
                name = reader.identifier()
                if width is not None:
                    module.ranges[name] = width
                if value in DIRECTIONS:
                    module.directions[name] = value
                if reader.take() == ";":
                    break
            continue
        if value == "assign":
            raise SyntaxError(f"module {module.name}: assign statements are not read")
        if kind in ("name", "escaped"):
            cell = reader.take()
            if reader.peek()[1] == "#":
                raise SyntaxError(f"module {module.name}: parameters of {cell} are not read")
            name = reader.identifier()
            pins = {}
            reader.take("(")
            while reader.peek()[1] != ")":
                if reader.take() == ",":
                    continue
                pin = reader.identifier()
                reader.take("(")
                pins[pin] = [] if reader.peek()[1] == ")" else expression_bits(reader, module)
                reader.take(")")
            reader.take(")")
            reader.take(";")
            module.instances.append(Instance(cell, name, pins))
            continue
        raise SyntaxError(f"module {module.name}: unexpected {value!r}")


def read_netlist(path):
    reader = Reader(open(path).read())
    modules = {}
    while reader.peek()[0] is not None:
        if reader.peek()[1] == "module":
            module = read_module(reader)
            modules[module.name] = module
        else:
            reader.take()
    return modules


# Pin directions of library cells and macro models, from their Verilog. Only
# the port declarations are read.
def read_directions(path):
    directions = {}
    current = None
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if "primitive" in words:
            current = None
            continue
        if "module" in words:
            start = words.index("module")
            if start + 1 < len(words):
                current = re.match(r"[A-Za-z0-9_$]+", words[start + 1]).group()
                directions[current] = {}
            continue
        if current is None:
            continue
        match = re.match(r"\s*(input|output|inout)\b(.*)", statement, re.S)
        if match:
            names = re.sub(r"\[[^\]]*\]", " ", match.group(2))
            for name in names.replace(",", " ").split():
                if name not in IGNORED_WORDS:
                    directions[current][name] = match.group(1)
    return directions
