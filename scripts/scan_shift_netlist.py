# ----------------------------------------------------------------------------
# scan_shift_netlist.py  Gate netlist reader for the scan and X checks
# ----------------------------------------------------------------------------

import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.=#])
""", re.VERBOSE | re.DOTALL)

KEYWORDS = {"input", "output", "inout", "wire", "logic", "reg", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(1)


def cell_kind(cell):
    """Unify the threshold flavours of a kit cell name."""
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------

def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}: cannot read at offset {position}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind != "space":
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            tokens.append((kind, value, match.start(), match.end()))
        position = match.end()
    return tokens


# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------

class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        result = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                result.extend(self.bits(port))
        return result


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", -1, -1)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if value is not None and token[1] != value:
            raise NetlistError(f"{self.path}: expected {value!r} at offset {token[2]}, found {token[1]!r}")
        self.index += 1
        return token

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection, most significant first."""
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if token[0] == "number":
            self.take()
            return constant_bits(token[1])
        if token[0] in ("name", "escaped"):
            self.take()
            name = token[1]
            if self.peek()[1] == "[" and token[0] == "name":
                self.take("[")
                high = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take()[1])
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{index}]" for index in range(high, low + step, step)]
                self.take("]")
                return [f"{name}[{high}]"]
            return module.bits(name)
        raise NetlistError(f"{self.path}: unexpected {token[1]!r} at offset {token[2]}")

    def module(self):
        self.take("module")
        module = Module(self.take()[1], self.path)
        if self.peek()[1] == "(":
            self.skip_to(")")
        self.take(";")
        while True:
            token = self.peek()
            word = token[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "reg", "logic", "tri"):
                self.take()
                bus = None
                while self.peek()[1] in KEYWORDS:
                    self.take()
                if self.peek()[1] == "[":
                    bus = self.range()
                while True:
                    name = self.take()[1]
                    if bus is not None:
                        module.ranges[name] = bus
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                        if name not in module.ports:
                            module.ports.append(name)
                    if self.take()[1] == ";":
                        break
                continue
            if word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign widths differ at offset {token[2]}")
                module.assigns.extend(zip(left, right))
                continue
            if token[0] in ("name", "escaped"):
                self.take()
                if self.peek()[1] == "#":
                    raise NetlistError(f"{self.path}: parameter override at offset {token[2]}")
                instance = Instance(word, self.take()[1])
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    start = self.peek()[2]
                    bits = [] if self.peek()[1] == ")" else self.expression(module)
                    end = self.tokens[self.index - 1][3] if bits else start
                    self.take(")")
                    instance.pins[pin] = bits
                    instance.spans[pin] = (start, end)
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(instance)
                continue
            raise NetlistError(f"{self.path}: cannot read {word!r} at offset {token[2]}")


def constant_bits(text):
    if "'" not in text:
        return [f"const{int(text) & 1}"]
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "").lower()
    width = int(width) if width else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), f"0{width}b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += digit * per_digit
            else:
                bits += format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{per_digit}b")
    bits = bits[-width:].rjust(width, "0")
    return [f"const{bit}" for bit in bits]


def read_netlists(paths):
    modules = {}
    texts = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read netlist {path}: {error}")
        texts[path] = text
        try:
            parser = Parser(tokenize(text, path), path)
            while parser.peek()[0] != "end":
                if parser.peek()[1] != "module":
                    raise NetlistError(f"{path}: expected module at offset {parser.peek()[2]}")
                module = parser.module()
                if module.name in modules:
                    raise NetlistError(f"{path}: module {module.name} defined twice")
                modules[module.name] = module
        except NetlistError as error:
            fail(str(error))
    return modules, texts


# ----------------------------------------------------------------------------
# Cell pin directions
# ----------------------------------------------------------------------------

def read_cell_outputs(paths):
    """Output pins of every module in the cell and macro models."""
    outputs = {}
    declaration = re.compile(r"\boutput\b\s*(?:logic|reg|wire)?\s*(?:\[[^\]]*\])?\s*([A-Za-z_][\w\s,]*)")
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read cell models {path}: {error}")
        for body in re.split(r"\bmodule\b", text)[1:]:
            name = re.match(r"\s*(\w+)", body).group(1)
            body = body.split("endmodule")[0]
            pins = set()
            for match in declaration.finditer(body):
                for word in re.split(r"[\s,]+", match.group(1)):
                    if word and word not in KEYWORDS:
                        pins.add(word)
            outputs[cell_kind(name)] = pins
    if not outputs:
        fail("no cell models read")
    return outputs


class Design:
    """Drivers and loads of every net, one module at a time."""

    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.drivers = {}
        self.loads = {}

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin) == "output"
        kind = cell_kind(cell)
        if kind not in self.cell_outputs:
            fail(f"no model for cell {cell}")
        return pin in self.cell_outputs[kind]

    def index(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name], self.loads[module.name]
        drivers = {}
        loads = {}
        for bit in module.port_bits("input"):
            drivers[bit] = ("port", bit, None)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                output = self.is_output(instance.cell, pin)
                if instance.cell in self.modules:
                    pin_bits = self.modules[instance.cell].bits(pin)
                else:
                    pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - k}]" for k in range(len(bits))]
                if len(pin_bits) != len(bits):
                    fail(f"{module.name}: {instance.name} pin {pin} has {len(bits)} bits, port has {len(pin_bits)}")
                for net, pin_bit in zip(bits, pin_bits):
                    if output:
                        if net in drivers:
                            fail(f"{module.name}: net {net} has several drivers")
                        drivers[net] = ("cell", instance, pin_bit)
                    else:
                        loads.setdefault(net, []).append((instance, pin_bit))
        for left, right in module.assigns:
            if left in drivers:
                fail(f"{module.name}: net {left} has several drivers")
            drivers[left] = ("assign", right, None)
        self.drivers[module.name] = drivers
        self.loads[module.name] = loads
        return drivers, loads
