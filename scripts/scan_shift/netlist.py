import re

TOKEN = re.compile(r"""
    \s+
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=])
  | (?P<other>\S)
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []             # port names in header order
        self.directions = {}        # port name to input, output or inout
        self.ranges = {}            # port or wire name to (msb, lsb)
        self.instances = []         # (cell, instance name, {pin: [net bits, lsb first]})
        self.assigns = []           # (left bit, right bit) pairs

    def bits(self, name):
        """Every bit of a declared net, lsb first."""
        if name.startswith("\\") or name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = 1 if msb >= lsb else -1
        return [f"{name}[{index}]" for index in range(lsb, msb + step, step)]


def tokens(text):
    text = COMMENT.sub(" ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r} at offset {match.start()}")
        value = match.group()
        yield kind, value


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} (token {self.position})")
        self.position += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"expected a name, found {value!r} (token {self.position})")
        return value

    def modules(self):
        found = {}
        while self.position < len(self.items):
            kind, value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
            elif value == "endmodule":
                raise NetlistError("endmodule without module")
        return found

    def range_spec(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"unexpected {value!r} in module {module.name}")

    def declaration(self, module):
        direction = self.take()[1]
        if self.peek()[1] == "wire":
            self.take()
        width = self.range_spec() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if width is not None:
                module.ranges[name] = width
            if direction != "wire":
                module.directions[name] = direction
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        """A net reference as a list of bits, lsb first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            parts = []
            while True:
                parts.append(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                break
            bits = []
            for part in reversed(parts):
                bits.extend(part)
            return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = 1 if msb >= lsb else -1
                return [f"{name}[{index}]" for index in range(lsb, msb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            raise NetlistError(f"parameterized instance of {cell} is not expected in a netlist")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        value = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        digits = format(value, "b")
    width = int(size) if size else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in reversed(digits)]


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules
