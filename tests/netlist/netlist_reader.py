# Structural netlist reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise NetlistError(f"line {line}: unexpected character {value!r}")
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")


class Parser:
    def __init__(self, text):
        self.stream = tokens(text)
        self.line = 0
        self.advance()

    def advance(self):
        self.kind, self.value, self.line = next(self.stream, (None, None, self.line))

    def expect(self, value):
        if self.value != value:
            raise NetlistError(f"line {self.line}: expected {value!r}, found {self.value!r}")
        self.advance()

    def identifier(self):
        if self.kind not in ("name", "escaped"):
            raise NetlistError(f"line {self.line}: expected a name, found {self.value!r}")
        value = self.value
        self.advance()
        return value

    def integer(self):
        if self.kind != "number":
            raise NetlistError(f"line {self.line}: expected a number, found {self.value!r}")
        value = int(self.value)
        self.advance()
        return value

    def range(self):
        self.expect("[")
        high = self.integer()
        self.expect(":")
        low = self.integer()
        self.expect("]")
        return high, low


def bus_bits(name, bounds):
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_expression(parser, netlist):
    # Return the bits of a connection, most significant first
    if parser.value == "{":
        parser.advance()
        bits = []
        while True:
            bits += read_expression(parser, netlist)
            if parser.value == "}":
                parser.advance()
                return bits
            parser.expect(",")
    if parser.kind == "constant":
        value = parser.value
        parser.advance()
        width, digits = value.split("'")
        if width not in ("", "1"):
            raise NetlistError(f"line {parser.line}: constant {value} wider than one bit")
        return ["const:" + digits[-1].lower()]
    name = parser.identifier()
    if parser.value == "[":
        parser.advance()
        index = parser.integer()
        if parser.value == ":":
            raise NetlistError(f"line {parser.line}: part select of {name} not supported")
        parser.expect("]")
        return [f"{name}[{index}]"]
    if name in netlist.buses:
        return bus_bits(name, netlist.buses[name])
    return [name]


def read_netlist(path, top=None):
    with open(path) as handle:
        text = handle.read()
    parser = Parser(text)
    netlist = None

    # Read every module and keep the top one
    while parser.kind is not None:
        if parser.value != "module":
            raise NetlistError(f"line {parser.line}: expected module, found {parser.value!r}")
        parser.advance()
        name = parser.identifier()
        current = Netlist()
        current.module = name
        read_module(parser, current)
        if top is None or name == top:
            netlist = current
    if netlist is None:
        raise NetlistError(f"no module {top} in {path}")
    return netlist


def read_module(parser, netlist):
    # Port list by name only
    parser.expect("(")
    while parser.value != ")":
        parser.identifier()
        if parser.value == ",":
            parser.advance()
    parser.advance()
    parser.expect(";")

    while parser.value != "endmodule":
        if parser.kind is None:
            raise NetlistError("end of file inside a module")
        start = parser.line
        if parser.value in DECLARATIONS:
            kind = parser.value
            parser.advance()
            bounds = parser.range() if parser.value == "[" else None
            while True:
                name = parser.identifier()
                if bounds:
                    netlist.buses[name] = bounds
                if kind in ("input", "output", "inout"):
                    netlist.ports[name] = kind
                if parser.value == ";":
                    break
                parser.expect(",")
            parser.advance()
        elif parser.value == "assign":
            parser.advance()
            target = read_expression(parser, netlist)
            parser.expect("=")
            source = read_expression(parser, netlist)
            parser.expect(";")
            if len(target) != len(source):
                raise NetlistError(f"line {start}: assign of unequal widths")
            netlist.assigns += list(zip(target, source))
        elif parser.kind in ("name", "escaped"):
            master = parser.identifier()
            if parser.value == "#":
                raise NetlistError(f"line {start}: parameterized instance of {master} not supported")
            instance = Instance(master, parser.identifier(), start)
            parser.expect("(")
            while parser.value != ")":
                parser.expect(".")
                pin = parser.identifier()
                parser.expect("(")
                bits = [] if parser.value == ")" else read_expression(parser, netlist)
                parser.expect(")")
                instance.pins[pin] = bits
                if parser.value == ",":
                    parser.advance()
            parser.advance()
            parser.expect(";")
            netlist.instances.append(instance)
        else:
            raise NetlistError(f"line {start}: unparsed statement starting with {parser.value!r}")
    parser.advance()


def read_directions(paths):
    # Pin directions of every cell model, by module and pin
    directions = {}
    declaration = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.MULTILINE)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for block in re.split(r"^\s*module\s+", text, flags=re.MULTILINE)[1:]:
            name = re.match(r"[A-Za-z0-9_]+", block).group()
            pins = directions.setdefault(name, {})
            for kind, rest in declaration.findall(block.split("endmodule")[0]):
                rest = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic|signed)\b", " ", rest)
                for pin in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", rest):
                    pins[pin] = kind
    return directions


def connectivity(netlist, directions):
    # Map each net bit to its driver
    drivers = {}
    for port, kind in netlist.ports.items():
        bits = bus_bits(port, netlist.buses[port]) if port in netlist.buses else [port]
        for bit in bits:
            if kind == "input":
                drivers[bit] = ("port", port, bit)
    for target, source in netlist.assigns:
        if target in drivers:
            raise NetlistError(f"net {target} has two drivers")
        drivers[target] = ("assign", source, None)
    for instance in netlist.instances:
        pins = directions.get(instance.master)
        if pins is None:
            raise NetlistError(f"line {instance.line}: no cell model for {instance.master}")
        for pin, bits in instance.pins.items():
            if pin not in pins:
                raise NetlistError(f"line {instance.line}: {instance.master} has no pin {pin}")
            if pins[pin] != "output":
                continue
            for bit in bits:
                if bit in drivers:
                    raise NetlistError(f"net {bit} has two drivers ({instance.name})")
                drivers[bit] = ("cell", instance, pin)
    return drivers
