import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<directive>`[^\n]*)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    if position != len(text):
        raise NetlistError(f"cannot read the end of the file at offset {position}")


def constant_bits(number):
    """Bits of a sized constant, most significant first, as '0', '1', 'x' or 'z'."""
    size, _, rest = number.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        value = int(digits)
        bits = format(value, "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * width
            else:
                bits += format(int(digit, 16), f"0{width}b")
    size = int(size) if size else 32
    bits = bits[-size:].rjust(size, bits[0] if bits[0] in "xz" else "0")
    return ["const:" + bit for bit in bits]


class Netlist:
    """Ports, nets and cell instances of one module, every connection by bit."""

    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}        # port name -> direction
        self.port_order = []
        self.ranges = {}       # vector name -> (msb, lsb)
        self.instances = []    # (cell, name, {pin: [bit, ...]}), bits most significant first
        self.assigns = []      # (left bits, right bits)
        with open(path) as handle:
            self.stream = tokens(handle.read())
        self.count = 0
        self.ahead = next(self.stream, (None, None))
        self.parse()
        del self.stream

    # TOKEN STREAM
    def peek(self):
        return self.ahead

    def take(self, expected=None):
        kind, value = self.ahead
        if value is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {value!r} (token {self.count})")
        self.ahead = next(self.stream, (None, None))
        self.count += 1
        return value

    # STATEMENTS
    def parse(self):
        while self.peek()[1] is not None:
            if self.take() == "module":
                break
        else:
            raise NetlistError(f"{self.path}: no module")
        self.module = self.take()
        self.take("(")
        while self.peek()[1] != ")":
            value = self.take()
            if value != ",":
                self.port_order.append(value)
        self.take(")")
        self.take(";")

        while True:
            kind, value = self.peek()
            if value is None:
                raise NetlistError(f"{self.path}: no endmodule")
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration()
            elif value == "assign":
                self.assignment()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                raise NetlistError(f"{self.path}: unexpected {value!r} (token {self.count})")

    def declaration(self):
        kind = self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if bounds is not None:
                self.ranges[name] = bounds
            separator = self.take()
            if separator == ";":
                break
            if separator != ",":
                raise NetlistError(f"{self.path}: bad declaration of {name}")

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        self.assigns.append((left, right))

    def instance(self):
        cell = self.take()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameters on an instance of {cell}")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    # QUERIES
    def port_bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def cells(self):
        """Cell name -> number of instances, and the cells whose instances all have no pins."""
        counts = {}
        with_pins = set()
        for cell, _, pins in self.instances:
            counts[cell] = counts.get(cell, 0) + 1
            if pins:
                with_pins.add(cell)
        return counts, set(counts) - with_pins


def load(path):
    try:
        return Netlist(path)
    except (OSError, NetlistError, ValueError, IndexError) as error:
        sys.exit(f"netlist: {path}: {error}")
