"""Structural Verilog as written by the layout tools: modules, ports, instances and their connections."""

import re

TOKEN = re.compile(r"""
    \s*(?:
      (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<constant>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<symbol>[^\s])
    )""", re.VERBOSE)

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []

    def port_bits(self, name):
        """The bit names of a port or wire, most significant first."""
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def tokens(text):
    text = COMMENTS.sub(" ", text)
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


class Reader:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.index = 0
        self.source = source

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self):
        item = self.peek()
        self.index += 1
        return item

    def expect(self, value):
        kind, found = self.take()
        if found != value:
            raise NetlistError(f"{self.source}: expected '{value}', found '{found}' at token {self.index}")

    def skip_statement(self):
        while True:
            kind, value = self.take()
            if value is None or (kind == "symbol" and value == ";"):
                return

    def range(self):
        """[msb:lsb] after a declaration keyword, or None."""
        if self.peek() != ("symbol", "["):
            return None
        self.take()
        msb = int(self.take()[1])
        self.expect(":")
        lsb = int(self.take()[1])
        self.expect("]")
        return msb, lsb

    def reference(self, module):
        """A net, a bit of a net, a constant or a concatenation, as a list of bit names."""
        kind, value = self.take()
        if kind == "symbol" and value == "{":
            bits = []
            while True:
                bits.extend(self.reference(module))
                kind, value = self.take()
                if value == "}":
                    return bits
                if value != ",":
                    raise NetlistError(f"{self.source}: bad concatenation near token {self.index}")
        if kind == "constant":
            return [f"'{value.replace(' ', '')}"]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.source}: bad reference '{value}' near token {self.index}")
        if self.peek() == ("symbol", "["):
            self.take()
            bit = self.take()[1]
            self.expect("]")
            return [f"{value}[{bit}]"]
        return module.port_bits(value)


def parse(path):
    """{module name: Module} of one netlist file."""
    with open(path) as stream:
        reader = Reader(stream.read(), path)
    modules = {}
    while True:
        kind, value = reader.take()
        if value is None:
            return modules
        if value != "module":
            raise NetlistError(f"{path}: expected 'module', found '{value}'")
        module = Module(reader.take()[1])
        if reader.peek() == ("symbol", "("):
            reader.take()
            while True:
                kind, value = reader.take()
                if value == ")":
                    break
                if value != ",":
                    module.port_order.append(value)
        reader.expect(";")
        while True:
            kind, value = reader.take()
            if value is None:
                raise NetlistError(f"{path}: module {module.name} has no end")
            if value == "endmodule":
                modules[module.name] = module
                break
            if value in ("input", "output", "inout", "wire"):
                width = reader.range()
                while True:
                    name = reader.take()[1]
                    if width:
                        module.widths[name] = width
                    if value != "wire":
                        module.ports[name] = value
                    kind, separator = reader.take()
                    if separator == ";":
                        break
            elif value == "assign":
                left = reader.reference(module)
                reader.expect("=")
                right = reader.reference(module)
                reader.expect(";")
                module.aliases.extend(zip(left, right))
            elif kind in ("name", "escaped"):
                master = value
                if reader.peek() == ("symbol", "#"):
                    raise NetlistError(f"{path}: parameters on {master} are not read")
                name = reader.take()[1]
                reader.expect("(")
                pins = {}
                while True:
                    kind, value = reader.take()
                    if value == ")":
                        break
                    if value == ",":
                        continue
                    if value != ".":
                        raise NetlistError(f"{path}: {name} connects by order, which is not read")
                    pin = reader.take()[1]
                    reader.expect("(")
                    if reader.peek() == ("symbol", ")"):
                        reader.take()
                        continue
                    pins[pin] = reader.reference(module)
                    reader.expect(")")
                reader.expect(";")
                module.instances.append(Instance(master, name, pins))
            else:
                reader.skip_statement()


MODULE_HEADER = re.compile(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bendmodule", re.DOTALL)
DECLARATION = re.compile(r"\b(input|output|inout)\b([^;]*);")


def pin_directions(path):
    """{module: {pin: direction}} from the headers of behavioural or cell models."""
    with open(path) as stream:
        text = COMMENTS.sub(" ", stream.read())
    found = {}
    for name, header, body in MODULE_HEADER.findall(text):
        pins = {}
        if re.search(r"\b(input|output|inout)\b", header):
            direction = None
            for part in header.split(","):
                declared = re.search(r"\b(input|output|inout)\b", part)
                if declared:
                    direction = declared.group(1)
                words = re.findall(r"\w+", re.sub(r"\[[^\]]*\]", " ", part))
                if words and direction:
                    pins[words[-1]] = direction
        else:
            for direction, names in DECLARATION.findall(body):
                names = re.sub(r"\[[^\]]*\]", " ", names)
                for pin in re.findall(r"\w+", names):
                    if pin not in ("wire", "reg", "logic", "signed"):
                        pins[pin] = direction
        found[name] = pins
    return found


class Nets:
    """Union of the nets that assign statements join, named by one member."""

    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            self.join(left, right)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[right] = left
