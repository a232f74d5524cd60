# ============================================================================
# netlist.py - structural Verilog and LEF pin reader
# ============================================================================

import re
import sys


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF pin directions
# ----------------------------------------------------------------------------

def read_lef_pins(paths):
    """Pin directions of every cell: {master: {pin: 'INPUT' | 'OUTPUT' | 'INOUT'}}."""
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read LEF {path}: {error}")
        master = None
        pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
                masters[master][pin] = "INPUT"
            elif words[0] == "DIRECTION" and master and pin:
                masters[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    if not masters:
        raise NetlistError("no cell found in the LEF files")
    return masters


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
      (\\\S+)                                  # escaped name
    | ([A-Za-z_][A-Za-z0-9_$]*)                # name
    | (\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)  # sized constant
    | (\d+)                                    # number
    | (\S)                                     # punctuation
""", re.VERBOSE)

KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, punct = match.groups()
        if escaped:
            yield ("name", escaped)
        elif name:
            yield ("name", name)
        elif constant:
            yield ("const", constant)
        elif number:
            yield ("number", number)
        else:
            yield ("punct", punct)


def constant_bits(text):
    """Bits of a sized constant, most significant first, as '1'b0' and '1'b1'."""
    size, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ?" else "xxxx" for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ?" else "xxx" for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + ("1" if bit == "1" else "0" if bit == "0" else "x") for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # port names in header order
        self.directions = {}     # port name -> input | output | inout
        self.ranges = {}         # bus name -> (msb, lsb)
        self.instances = []      # (name, master, {pin bit: net bit})
        self.assigns = []        # (left bit, right bit)

    def bits_of(self, name):
        """Net bits of a whole name, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        """{port bit: direction} for every port bit."""
        bits = {}
        for port in self.ports:
            for bit in self.bits_of(port):
                bits[bit] = self.directions.get(port, "inout")
        return bits


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens_of(text))
        self.position = 0

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return ("end", "")

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, value):
        kind, text = self.take()
        if text != value:
            raise NetlistError(f"expected '{value}', found '{text}' at token {self.position}")

    def skip_statement(self):
        while self.take()[1] not in (";", ""):
            pass

    def range_(self):
        self.expect("[")
        msb = int(self.take()[1])
        self.expect(":")
        lsb = int(self.take()[1])
        self.expect("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            kind, text = self.take()
            if text == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, text = self.take()
                if kind == "name" and text not in KEYWORDS:
                    module.ports.append(text)
            self.take()
        self.expect(";")
        while True:
            kind, text = self.peek()
            if kind == "end":
                raise NetlistError(f"module {module.name} has no endmodule")
            if text == "endmodule":
                self.take()
                return module
            if text in KEYWORDS:
                self.declaration(module)
            elif text == "assign":
                self.assign(module)
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"unexpected '{text}' in module {module.name}")

    def declaration(self, module):
        keyword = self.take()[1]
        span = None
        while True:
            kind, text = self.peek()
            if text == "[":
                span = self.range_()
            elif kind == "name" and text not in KEYWORDS and text not in ("reg", "logic", "signed"):
                self.take()
                if span:
                    module.ranges[text] = span
                if keyword in ("input", "output", "inout"):
                    module.directions[text] = keyword
            elif text == ";":
                self.take()
                return
            else:
                self.take()

    def expression(self, module):
        """Net bits of an expression, most significant first."""
        kind, text = self.peek()
        if text == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            self.take()
            return constant_bits(text)
        if kind == "number":
            self.take()
            return constant_bits(f"32'd{text}")
        if kind != "name":
            raise NetlistError(f"unexpected '{text}' in an expression of {module.name}")
        self.take()
        if self.peek()[1] != "[":
            return module.bits_of(text)
        self.take()
        msb = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take()
            lsb = int(self.take()[1])
            self.expect("]")
            step = -1 if msb >= lsb else 1
            return [f"{text}[{index}]" for index in range(msb, lsb + step, step)]
        self.expect("]")
        return [f"{text}[{msb}]"]

    def assign(self, module):
        self.take()
        left = self.expression(module)
        self.expect("=")
        right = self.expression(module)
        self.expect(";")
        if len(left) != len(right):
            raise NetlistError(f"assign of unequal widths in {module.name}")
        module.assigns += list(zip(left, right))

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            depth = 0
            while True:
                text = self.take()[1]
                depth += text == "("
                depth -= text == ")"
                if depth == 0 and text == ")":
                    break
        name = self.take()[1]
        self.expect("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.expect(")")
            connections[pin] = bits
        self.take()
        self.expect(";")
        module.instances.append((name, master, connections))


def read_verilog(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read netlist {path}: {error}")
    modules = Parser(text).modules()
    if not modules:
        raise NetlistError(f"no module in {path}")
    return modules


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

def pin_bits(pin, bits, width_of):
    """Pairs of (pin bit, net bit) for one connection, with bus pins as pin[i]."""
    if len(bits) == 1 and width_of(pin) is None:
        return [(pin, bits[0])]
    msb, lsb = width_of(pin) or (len(bits) - 1, 0)
    step = -1 if msb >= lsb else 1
    indices = list(range(msb, lsb + step, step))
    if len(indices) != len(bits):
        raise NetlistError(f"pin {pin} has {len(indices)} bits but {len(bits)} are connected")
    return [(f"{pin}[{index}]", bit) for index, bit in zip(indices, bits)]


class Graph:
    """Flat connectivity of one module: nets with their driver and load pins."""

    def __init__(self, module, lef_pins, submodules=None):
        self.module = module
        self.submodules = submodules or {}
        self.lef_pins = lef_pins
        self.alias = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}          # net -> [(instance index, pin bit)]
        self.drivers = {}        # net -> [(instance index, pin bit)]
        self.pins = []           # per instance: {pin bit: net}
        self.unknown = set()
        for index, (name, master, connections) in enumerate(module.instances):
            directions = self.directions_of(master, lef_pins)
            pins = {}
            for pin, bits in connections.items():
                for pin_bit, bit in pin_bits(pin, bits, lambda p: self.range_of(master, p)):
                    net = self.find(bit)
                    pins[pin_bit] = net
                    direction = directions.get(pin_bit, directions.get(pin)) if directions else None
                    if direction is None:
                        self.unknown.add(master)
                        continue
                    if direction in ("OUTPUT", "output"):
                        self.drivers.setdefault(net, []).append((index, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((index, pin_bit))
            self.pins.append(pins)
        if self.unknown:
            raise NetlistError(f"no pin directions for {sorted(self.unknown)[:8]}")

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def find(self, bit):
        root = bit
        while root in self.alias:
            root = self.alias[root]
        while bit != root:
            following = self.alias[bit]
            self.alias[bit] = root
            bit = following
        return root

    def range_of(self, master, pin):
        if master in self.submodules:
            return self.submodules[master].ranges.get(pin)
        indices = [int(name[len(pin) + 1:-1]) for name in self.lef_pins.get(master, {})
                   if name.startswith(pin + "[") and name.endswith("]")]
        if indices:
            return max(indices), min(indices)
        return None

    def directions_of(self, master, lef_pins):
        if master in self.submodules:
            return {bit: direction for bit, direction in self.submodules[master].port_bits().items()}
        return lef_pins.get(master)

    def net_of_port(self, bit):
        return self.find(bit)

    def output_port_nets(self):
        return {self.find(bit): bit for bit, direction in self.module.port_bits().items()
                if direction == "output"}

    def master(self, index):
        return self.module.instances[index][1]

    def name(self, index):
        return self.module.instances[index][0]


def fail(message):
    print(f"Error: {message}", file=sys.stderr)
    sys.exit(2)
