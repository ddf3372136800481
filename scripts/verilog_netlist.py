# ---------------------------------------------------------------------------
# verilog_netlist.py  structural Verilog reader for the sign-off scripts
# ---------------------------------------------------------------------------

import bisect
import re
from dataclasses import dataclass, field


class NetlistError(Exception):
    pass


# A bit is (name, index), index None for a scalar, and ("'", value) for a constant.
CONSTANT = "'"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#-])
""", re.X)

DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor")


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict
    line: int


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def bits_of(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [(name, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        bits = []
        for port in self.ports:
            if direction is None or self.directions.get(port) == direction:
                bits += self.bits_of(port)
        return bits


def bit_text(bit):
    name, index = bit
    if name == CONSTANT:
        return f"1'b{index}"
    return name if index is None else f"{name}[{index}]"


# ---------------------------------------------------------------- tokens
def strip_comments(text):
    # Comments, attributes and compiler directives go; newlines stay so that line numbers hold.
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    text = re.sub(r"/\*.*?\*/", blank, text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", blank, text, flags=re.S)
    text = re.sub(r"^[ \t]*`[^\n]*", "", text, flags=re.M)
    return text


def tokenize(text, source):
    text = strip_comments(text)
    newlines = [position for position, char in enumerate(text) if char == "\n"]
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = bisect.bisect_right(newlines, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind != "space":
            value = match.group(0)
            if kind == "escaped":
                value = value[1:]
            line = bisect.bisect_right(newlines, position) + 1
            tokens.append((kind, value, line))
        position = match.end()
    return tokens


class Reader:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.source = source
        self.at = 0

    def peek(self, ahead=0):
        index = self.at + ahead
        return self.tokens[index] if index < len(self.tokens) else ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and token[1] != expected:
            self.fail(f"expected {expected!r}, found {token[1]!r}")
        self.at += 1
        return token

    def take_name(self):
        token = self.take()
        if token[0] not in ("name", "escaped"):
            self.fail(f"expected a name, found {token[1]!r}", token)
        return token[1]

    def take_int(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            self.fail(f"expected an integer, found {token[1]!r}", token)
        return int(token[1])

    def fail(self, message, token=None):
        token = token or self.peek()
        raise NetlistError(f"{self.source}:{token[2]}: {message}")

    def skip_balanced(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)


# ---------------------------------------------------------------- expressions
def constant_bits(text, reader):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        if text.isdigit():
            value = int(text)
            return [(CONSTANT, str((value >> shift) & 1)) for shift in range(31, -1, -1)]
        reader.fail(f"bad constant {text!r}")
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 1, "o": 3, "h": 4}.get(match.group(2).lower())
    digits = match.group(3).replace("_", "").lower()
    if base is None:
        value = int(digits)
        bits = [str((value >> shift) & 1) for shift in range(width - 1, -1, -1)]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x" if digit == "x" else "z"] * base
            else:
                bits += list(format(int(digit, 16), f"0{base}b"))
        fill = bits[0] if bits and bits[0] in "xz" else "0"
        bits = ([fill] * width + bits)[-width:]
    return [(CONSTANT, bit) for bit in bits]


def read_expression(reader, module):
    token = reader.peek()
    if token[1] == "{":
        reader.take("{")
        if reader.peek()[0] == "number" and reader.peek(1)[1] == "{":
            count = reader.take_int()
            reader.take("{")
            inner = read_expression_list(reader, module, "}")
            reader.take("}")
            return inner * count
        bits = read_expression_list(reader, module, "}")
        reader.take("}")
        return bits
    if token[0] == "number":
        reader.take()
        return constant_bits(token[1], reader)
    name = reader.take_name()
    if reader.peek()[1] == "[":
        reader.take("[")
        high = reader.take_int()
        low = high
        if reader.peek()[1] == ":":
            reader.take(":")
            low = reader.take_int()
        reader.take("]")
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]
    if name not in module.ranges:
        # An undeclared name is an implicit scalar wire.
        module.ranges[name] = None
    return module.bits_of(name)


def read_expression_list(reader, module, closing):
    bits = read_expression(reader, module)
    while reader.peek()[1] == ",":
        reader.take(",")
        bits += read_expression(reader, module)
    if reader.peek()[1] != closing:
        reader.fail(f"expected {closing!r}")
    return bits


def read_range(reader):
    if reader.peek()[1] != "[":
        return None
    reader.take("[")
    msb = reader.take_int()
    reader.take(":")
    lsb = reader.take_int()
    reader.take("]")
    return (msb, lsb)


# ---------------------------------------------------------------- statements
def read_declaration(reader, module, direction):
    if reader.peek()[1] in NET_KINDS:
        reader.take()
    if reader.peek()[1] == "signed":
        reader.take()
    span = read_range(reader)
    names = []
    while True:
        name = reader.take_name()
        names.append(name)
        module.ranges[name] = span
        if direction:
            module.directions[name] = direction
        if reader.peek()[1] == "=":
            reader.fail("declarations with values are not read")
        if reader.peek()[1] != ",":
            break
        reader.take(",")
        if reader.peek()[1] in DIRECTIONS:
            break
    return names


def read_header(reader, module):
    if reader.peek()[1] == "#":
        reader.take("#")
        reader.skip_balanced()
    if reader.peek()[1] == ";":
        reader.take(";")
        return
    reader.take("(")
    if reader.peek()[1] == ")":
        reader.take(")")
        reader.take(";")
        return
    if reader.peek()[1] in DIRECTIONS:
        while True:
            direction = reader.take()[1]
            module.ports += read_declaration(reader, module, direction)
            if reader.peek()[1] == ")":
                break
            if reader.peek()[1] not in DIRECTIONS:
                reader.fail("ANSI port list without a direction")
    else:
        module.ports.append(reader.take_name())
        while reader.peek()[1] == ",":
            reader.take(",")
            module.ports.append(reader.take_name())
    reader.take(")")
    reader.take(";")


def read_instance(reader, module, cell):
    if reader.peek()[1] == "#":
        reader.take("#")
        reader.skip_balanced()
    name_token = reader.peek()
    name = reader.take_name()
    if reader.peek()[1] == "[":
        reader.fail("instance arrays are not read")
    reader.take("(")
    pins = {}
    position = 0
    while reader.peek()[1] != ")":
        if reader.peek()[1] == ".":
            reader.take(".")
            pin = reader.take_name()
            reader.take("(")
            pins[pin] = [] if reader.peek()[1] == ")" else read_expression(reader, module)
            reader.take(")")
        else:
            pins[position] = read_expression(reader, module)
        position += 1
        if reader.peek()[1] == ",":
            reader.take(",")
        elif reader.peek()[1] != ")":
            reader.fail("expected ',' or ')' in a connection list")
    reader.take(")")
    reader.take(";")
    module.instances.append(Instance(cell, name, pins, name_token[2]))


def read_module(reader):
    module = Module(reader.take_name())
    read_header(reader, module)
    while True:
        token = reader.peek()
        word = token[1]
        if token[0] == "end":
            reader.fail(f"module {module.name} has no endmodule")
        if word == "endmodule":
            reader.take()
            return module
        if word in DIRECTIONS:
            reader.take()
            read_declaration(reader, module, word)
            reader.take(";")
        elif word in NET_KINDS:
            reader.take()
            read_declaration(reader, module, None)
            reader.take(";")
        elif word == "assign":
            reader.take()
            while True:
                target = read_expression(reader, module)
                reader.take("=")
                value = read_expression(reader, module)
                if len(target) != len(value):
                    value = ([(CONSTANT, "0")] * len(target) + value)[-len(target):]
                module.assigns.append((target, value))
                if reader.peek()[1] != ",":
                    break
                reader.take(",")
            reader.take(";")
        elif token[0] in ("name", "escaped") and (
                reader.peek(1)[0] in ("name", "escaped") or reader.peek(1)[1] == "#"):
            reader.take()
            read_instance(reader, module, word)
        else:
            reader.fail(f"statement not read in module {module.name}: {word!r}")


def read_netlist(path):
    """Modules of a structural Verilog file, by name."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    reader = Reader(tokenize(text, path), path)
    modules = {}
    while reader.peek()[0] != "end":
        token = reader.take()
        if token[1] not in ("module", "macromodule"):
            reader.fail(f"expected module, found {token[1]!r}", token)
        module = read_module(reader)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# ---------------------------------------------------------------- flattening
def flatten(modules, top, leaves=()):
    """Leaf instances of top, with hierarchical names, and the aliases of their nets.

    A module defined in the file is expanded unless its name is in leaves.
    Returns (instances, aliases); each alias is a pair of bits that are one net.
    """
    if top not in modules:
        raise NetlistError(f"no module {top}")
    instances = []
    aliases = []

    def scoped(prefix, bit):
        if bit[0] == CONSTANT:
            return bit
        return (prefix + bit[0], bit[1])

    def walk(module, prefix, depth):
        if depth > 64:
            raise NetlistError(f"hierarchy deeper than 64 under {prefix}")
        for target, value in module.assigns:
            for left, right in zip(target, value):
                aliases.append((scoped(prefix, left), scoped(prefix, right)))
        for instance in module.instances:
            pins = {pin: [scoped(prefix, bit) for bit in bits] for pin, bits in instance.pins.items()}
            child = modules.get(instance.cell)
            if child is None or instance.cell in leaves:
                instances.append(Instance(instance.cell, prefix + instance.name, pins, instance.line))
                continue
            inner = prefix + instance.name + "."
            for position, (pin, bits) in enumerate(pins.items()):
                port = pin if isinstance(pin, str) else child.ports[pin]
                if port not in child.directions:
                    raise NetlistError(f"{instance.name}: {child.name} has no port {port}")
                ports = [scoped(inner, bit) for bit in child.bits_of(port)]
                if bits and len(bits) != len(ports):
                    raise NetlistError(f"{instance.name}.{port}: {len(bits)} bits on a port of {len(ports)}")
                aliases.extend(zip(ports, bits))
            walk(child, inner, depth + 1)

    walk(modules[top], "", 0)
    return instances, aliases


class Nets:
    """Union of bits joined by assignments or ports."""

    def __init__(self, aliases=()):
        self.parent = {}
        for left, right in aliases:
            self.join(left, right)

    def find(self, bit):
        parent = self.parent
        root = bit
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(bit, bit) != root:
            parent[bit], bit = root, parent[bit]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # Constants stay the root, so that a tied net is seen as one.
            if right[0] == CONSTANT:
                left, right = right, left
            self.parent[right] = left


# ---------------------------------------------------------------- pin directions
def lef_pins(path, macro):
    """Pin bits of a LEF macro and their directions."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    found = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.M | re.S)
    if not found:
        raise NetlistError(f"{path}: no MACRO {macro}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", found.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1).upper() in ("POWER", "GROUND"):
            continue
        if not direction:
            raise NetlistError(f"{path}: pin {name} of {macro} has no direction")
        bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
        key = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        pins[key] = direction.group(1).lower()
    if not pins:
        raise NetlistError(f"{path}: MACRO {macro} has no signal pin")
    return pins


def module_pins(module):
    return {bit: module.directions[bit[0]] for bit in module.port_bits()}


def pin_directions(path, macro):
    """Pin bits and directions of a cell, from a LEF or a Verilog file that defines it."""
    if path.endswith(".lef"):
        return lef_pins(path, macro)
    modules = read_netlist(path)
    if macro not in modules:
        raise NetlistError(f"{path}: no module {macro}")
    return module_pins(modules[macro])


def connected_bits(instance, pins):
    """(pin bit, net bit) pairs of an instance whose bus pins are known from pins."""
    widths = {}
    for name, index in pins:
        widths.setdefault(name, []).append(index)
    pairs = []
    for pin, bits in instance.pins.items():
        if not isinstance(pin, str):
            raise NetlistError(f"line {instance.line}: {instance.name} is connected by position")
        if pin not in widths:
            raise NetlistError(f"line {instance.line}: {instance.cell} has no pin {pin}")
        indices = widths[pin]
        if indices == [None]:
            order = [None]
        else:
            order = sorted(indices, reverse=True)
        if bits and len(bits) != len(order):
            raise NetlistError(f"line {instance.line}: {instance.name}.{pin} has {len(bits)} bits, the cell {len(order)}")
        pairs += [((pin, index), bit) for index, bit in zip(order, bits)]
    return pairs
