import re

TOKEN = re.compile(
    r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<symbol>[()\[\]{}:;,.=#])",
    re.S,
)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        return bits_of(name, self.ranges.get(name))


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections


def bits_of(name, declared):
    if declared is None:
        return [name]
    msb, lsb = declared
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [f"1'b{bit}" for bit in format(value, "032b")]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        value = format(int(digits), "b")
    else:
        value = "".join(digit * width if digit in "xz?" else format(int(digit, 16), f"0{width}b") for digit in digits)
    size = int(size) if size else len(value)
    value = value.rjust(size, value[0] if value[0] in "xz" else "0")[-size:]
    return [f"1'b{bit}" for bit in value]


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if match is None:
                raise NetlistError(f"{path}: cannot read near {text[position:position + 40]!r}")
            position = match.end()
            if match.lastgroup != "skip":
                self.tokens.append(match.group())
        self.index = 0

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
            raise NetlistError(f"{self.path}: expected a name, found {token!r}")
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise NetlistError(f"{self.path}: expected module, found {self.peek()!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in DECLARATIONS:
                self.declaration(module)
            elif keyword == "assign":
                self.assign(module)
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        kind = self.take()
        declared = self.range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if declared is not None or name not in module.ranges:
                module.ranges[name] = declared
            if self.peek() == "=":
                raise NetlistError(f"{self.path}: declaration with a value in {module.name}")
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if re.match(r"\d", token):
            return constant_bits(self.take())
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return bits_of(name, (msb, lsb))
            self.take("]")
            return [f"{name}[{msb}]"]
        return bits_of(name, module.ranges.get(name))

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                right = right[-len(left):] if len(right) > len(left) else ["1'b0"] * (len(left) - len(right)) + right
            module.assigns += list(zip(left, right))
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.identifier()
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0:
                    break
        name = self.identifier()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, connections))


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(text, path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    return modules


class Nets:
    """Bits of one module joined through assigns, with the pins on each."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.pins = {}
        for instance in module.instances:
            for pin, bits in instance.connections.items():
                for position, bit in enumerate(bits):
                    self.pins.setdefault(self.find(bit), []).append((instance, pin, position))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def loads(self, bit):
        return self.pins.get(self.find(bit), [])
