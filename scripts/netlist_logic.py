# ---------------------------------------------------------------------------
# netlist_logic.py  random-pattern logic of a flat gate netlist
# ---------------------------------------------------------------------------

import glob
import gzip
import hashlib
import os
import fnmatch
import re

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------- liberty
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    """Cells as {name: {"inputs": [...], "outputs": {pin: function or None}, "state": kind}}."""
    cells = {}
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "state": None}
            if re.search(r"\b(ff|ff_bank)\s*\(", body):
                cell["state"] = "flop"
            elif re.search(r"\blatch\s*\(", body) or re.search(r"\bclock_gating_integrated_cell\b", body):
                cell["state"] = "latch"
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) in ("output", "inout"):
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = group_body(body, bus.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", bus_body)
                kind = direction.group(1) if direction else "input"
                cell.setdefault("buses", {})[bus.group(1)] = kind
            cells.setdefault(name, cell)
    return cells


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise NetlistError("unbalanced braces in a Liberty file")


def kit_liberty(flow_home, corner="SS"):
    folder = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            found = glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
            if not found:
                raise NetlistError(f"no {group} {vt} {corner} Liberty in {folder}")
            paths.extend(found)
    paths.append(os.path.join(folder, "fakeram_256x64.lib"))
    return paths


def compile_function(function, inputs):
    if function.strip() in ("1", "1'b1"):
        return lambda v: MASK
    if function.strip() in ("0", "1'b0"):
        return lambda v: 0
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\)\s*\(", ") & (", expression)
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"\b{re.escape(pin)}\b", f"v['{pin}']", expression)
    expression = expression.replace("1'b1", "MASK").replace("1'b0", "0")
    if re.search(r"\b(?!v\b|MASK\b)[A-Za-z_]\w*", re.sub(r"v\['\w+'\]", "", expression)):
        raise NetlistError(f"function '{function}' names a pin that is not an input")
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


# ----------------------------------------------------------------- netlist
class Netlist:
    """One flat module: instances with their pin nets, ports, and the
    drivers and loads of each net."""

    def __init__(self, path, cells, top=None):
        self.path = path
        self.cells = cells
        with open(path) as stream:
            text = stream.read()
        modules = list(re.finditer(r"^\s*module\s+(\\?\S+)\s*\(", text, re.M))
        if not modules:
            raise NetlistError(f"{path}: no module")
        chosen = None
        for index, match in enumerate(modules):
            if top is None or match.group(1) == top:
                end = modules[index + 1].start() if index + 1 < len(modules) else len(text)
                chosen = text[match.start():end]
                if top is not None:
                    break
        if chosen is None:
            raise NetlistError(f"{path}: no module {top}")
        self.inputs, self.outputs = [], []
        for direction, body in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", chosen, re.M):
            for name in self.expand_declaration(body):
                (self.inputs if direction == "input" else self.outputs).append(name)
        self.assigns = []
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", chosen, re.M):
            self.assigns.append((self.net_name(left), self.net_name(right.strip())))
        self.instances = {}
        for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", chosen, re.M | re.S):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
                if net.startswith("{"):
                    parts = [part for part in net.strip("{} \n").split(",") if part.strip()]
                    for bit, part in enumerate(reversed(parts)):
                        pins[f"{pin}[{bit}]"] = self.net_name(part)
                elif net:
                    pins[pin] = self.net_name(net)
            self.instances[self.instance_name(name)] = (cell, pins)
        self.drivers, self.loads = {}, {}
        for name, (cell, pins) in self.instances.items():
            info = self.cells.get(cell)
            if info is None:
                raise NetlistError(f"{path}: cell {cell} of {name} is in no Liberty file")
            for pin, net in pins.items():
                if self.is_output(info, pin):
                    if net in self.drivers:
                        raise NetlistError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:].split()[0] + (text.split()[1] if len(text.split()) > 1 and text.split()[1].startswith("[") else "")
        return text.replace(" ", "")

    @staticmethod
    def instance_name(text):
        return text[1:] if text.startswith("\\") else text

    @staticmethod
    def expand_declaration(body):
        names = []
        match = re.match(r"\s*(?:wire\s+)?\[(\d+):(\d+)\]\s*(.*)", body)
        if match:
            high, low, rest = int(match.group(1)), int(match.group(2)), match.group(3)
            for name in rest.split(","):
                name = Netlist.net_name(name)
                for bit in range(min(high, low), max(high, low) + 1):
                    names.append(f"{name}[{bit}]")
        else:
            names = [Netlist.net_name(name) for name in body.replace("wire", "").split(",") if name.strip()]
        return names

    @staticmethod
    def is_output(info, pin):
        if pin in info["outputs"]:
            return True
        base = re.sub(r"\[\d+\]$", "", pin)
        return info.get("buses", {}).get(base) == "output"


def register_name(instance):
    """The register an instance holds, without the suffix that synthesis adds."""
    return re.sub(r"\$_\w+_$", "", instance)


# ----------------------------------------------------------------- simulation
def random_word(name, salt):
    state = int.from_bytes(hashlib.sha256(f"{salt}:{name}".encode()).digest(), "little")
    value = 0
    for filled in range(0, PATTERNS, 256):
        state = int.from_bytes(hashlib.sha256(state.to_bytes(40, "little")).digest(), "little")
        value |= state << filled
    return value & MASK


# The patterns come in four quarters: every cut point even, every one mostly
# 0, every one mostly 1, and each point one of the three by its name. The
# biased quarters reach decodes of wide buses, which even patterns miss.
QUARTER = PATTERNS // 4
QUARTERS = [((1 << QUARTER) - 1) << (QUARTER * index) for index in range(4)]


WEIGHTS = {
    1 / 16: lambda a, b, c, d: a & b & c & d,
    1 / 8:  lambda a, b, c, d: a & b & c,
    1 / 4:  lambda a, b, c, d: a & b,
    1 / 2:  lambda a, b, c, d: a,
    3 / 4:  lambda a, b, c, d: a | b,
    7 / 8:  lambda a, b, c, d: a | b | c,
    15 / 16: lambda a, b, c, d: a | b | c | d,
}


def seeded(name, salt="", weight=None):
    """Patterns of one cut point. With a weight (a key of WEIGHTS), each
    pattern is 1 with that probability."""
    words = [random_word(name, f"{salt}:{index}") for index in range(4)]
    if weight is not None:
        if weight not in WEIGHTS:
            raise NetlistError(f"weight {weight} of {name} is not one of {sorted(WEIGHTS)}")
        return WEIGHTS[weight](*words) & MASK
    even = words[0]
    sparse = words[0] & words[1] & words[2] & words[3]
    dense = words[0] | words[1] | words[2] | words[3]
    mixed = (even, sparse, dense)[words[1] % 3]
    return ((even & QUARTERS[0]) | (sparse & QUARTERS[1]) | (dense & QUARTERS[2]) | (mixed & QUARTERS[3])) & MASK


class Simulation:
    """Values of every net for one random assignment of the cut points:
    input ports, register outputs and macro outputs. Cut points draw their
    values from their names, so two netlists of one design see the same
    patterns. A register's value is its Q; a QN pin carries the complement."""

    def __init__(self, netlist, held=None, rename=None, salt="", weights=None):
        self.netlist = netlist
        self.weights = weights or {}
        self.held = held or {}
        self.rename = rename or {}
        self.salt = salt
        self.values = {}
        self.registers = {}
        self.evaluate()

    def cut_value(self, name):
        if name in self.held:
            return MASK if self.held[name] else 0
        if not self.weights:
            return seeded(name, self.salt)
        for pattern, weight in self.weights.items():
            if fnmatch.fnmatchcase(name, pattern):
                return seeded(name, self.salt, weight)
        return seeded(name, self.salt, 1 / 2)

    def evaluate(self):
        netlist = self.netlist
        values = self.values
        values["1'b0"] = 0
        values["1'b1"] = MASK
        for port in netlist.inputs:
            values[port] = self.cut_value(port)
        waiting = {}
        ready = []
        logic = []
        for name, (cell, pins) in netlist.instances.items():
            info = netlist.cells[cell]
            if not (info["state"] or any(not f for p, f in info["outputs"].items()) or not info["outputs"]):
                logic.append(name)
                continue
            register = register_name(name)
            clone = re.match(r"(.*)_\d+$", name)
            if clone and clone.group(1) in netlist.instances:
                register = register_name(clone.group(1))
            register = self.rename.get(register, register)
            self.registers[name] = register
            for pin, net in pins.items():
                if not Netlist.is_output(info, pin):
                    continue
                if info["state"] == "flop" and pin in ("QN",):
                    values[net] = ~self.cut_value(register) & MASK
                elif info["state"] == "flop" and pin in ("Q",):
                    values[net] = self.cut_value(register)
                else:
                    values[net] = self.cut_value(f"{register}/{pin}")
        for name in logic:
            cell, pins = netlist.instances[name]
            info = netlist.cells[cell]
            inputs = [pins.get(pin) for pin in info["inputs"]]
            count = sum(1 for net in inputs if net is not None and net not in values)
            waiting[name] = count
            if count == 0:
                ready.append(name)
        users = {}
        for name, count in waiting.items():
            cell, pins = netlist.instances[name]
            for pin in netlist.cells[cell]["inputs"]:
                net = pins.get(pin)
                if net is not None and net not in values:
                    users.setdefault(net, []).append(name)
        functions = {}
        assigned = {}
        for left, right in netlist.assigns:
            assigned.setdefault(right, []).append(left)
        pending_nets = list(values)
        while ready or pending_nets:
            while pending_nets:
                net = pending_nets.pop()
                for alias in assigned.get(net, []):
                    if alias not in values:
                        values[alias] = values[net]
                        pending_nets.append(alias)
                        for user in users.get(alias, []):
                            waiting[user] -= 1
                            if waiting[user] == 0:
                                ready.append(user)
            if not ready:
                break
            name = ready.pop()
            cell, pins = netlist.instances[name]
            info = netlist.cells[cell]
            inputs = {pin: values.get(pins.get(pin), 0) if pins.get(pin) else 0 for pin in info["inputs"]}
            for pin, function in info["outputs"].items():
                net = pins.get(pin)
                if net is None:
                    continue
                key = (cell, pin)
                if key not in functions:
                    functions[key] = compile_function(function, info["inputs"])
                values[net] = functions[key](inputs)
                pending_nets.append(net)
                for user in users.get(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        stuck = [name for name, count in waiting.items() if count > 0]
        if stuck:
            raise NetlistError(f"{netlist.path}: {len(stuck)} cells are on a combinational loop or an "
                               f"undriven net, such as {stuck[0]}")

    def value(self, net):
        if net not in self.values:
            raise NetlistError(f"{self.netlist.path}: net {net} has no value")
        return self.values[net]

    def next_state(self, instance):
        """The value a register takes at the next edge: SI with SE high, else D."""
        cell, pins = self.netlist.instances[instance]
        value = self.values.get(pins.get("D"), 0)
        if "SE" in pins and "SI" in pins:
            enable = self.values.get(pins["SE"], 0)
            value = (enable & self.values.get(pins["SI"], 0)) | (~enable & value)
        return value & MASK
